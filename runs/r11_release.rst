.. ===========================================================================
.. r11_release.rst    Clean rebuild after the read-port and filter changes
.. ===========================================================================

========================================================
Run r11: clean rebuild after the read-port and filter changes
========================================================

1 What was run
==============

Run r11 builds the RTL of commit 5642513 from an empty build folder and signs
it off. It differs from run r10 in three changes that take the deep paths of
r10's placement and of two placed trials out of one cycle (specification
section 14.3, changes 11 to 13):

* the residual unit registers each column's base line and line difference one
  cycle ahead of the vertical step's product and sum;
* the residual unit registers a one-hot bank select with each port 1 read
  word, which the line buffer's port 1 ready and bank choice use, and the line
  buffer's SRAM address and data registers load in every cycle;
* the vertical texture pass registers the radix-4 digits of its tap
  coefficients in place of the coefficients.

The flow was run with ``make gds THREADS=8`` from an empty build folder on
commit 5642513. The stages up to the detailed route ran on that commit. The
electrical ECO pass stopped twice (section 4), and the ECO stages then ran on
the flow of commit 4a0e17b, whose changes touch only those stages. Every stage
input of the database is therefore that of commit 4a0e17b. The sign-off run,
the views and the project's own checks followed on the same database.

2 RTL changes and their checks
==============================

The bench passed every run on the new RTL (``signoff run --only
lock,design,bench,coverage,mutants``): 96,618 cycles, 96 cycles an MB, request
latency 3 and 126.69 cycles at the minimum ratio 1.5 source rate. The pair
stage adds one cycle to the residual unit's result stream, so the whole bench
takes 6 cycles more than in run r10 (96,612). The line buffer checks each port
1 bank select against the bank map of its word (``a_port1_select``). That
check was seen to fail in every bench run on a copy of the RTL whose residual
unit takes the select from the job's first column phase in place of the word's
own. In the sign-off run, 45 of 50 mutants were caught (27 of 30 of all kinds, 18
of 20 in control logic). The survivors are listed below. Four of them are run
r10's survivors, renumbered by the new RTL, and mutant 15 is in the new code.

========  ==========================================  ============================================
Mutant    Change                                      Why no test catches it
========  ==========================================  ============================================
3         ``!read_chroma_q`` stuck at 1 in the        The last luma line is 9, 11 or 15 and a
          horizontal pass's next read state           chroma line is at most 7, so the term never
                                                      decides.
6         ``read_index == 3'd5`` compares with 7 in   It delays a job's release by two cycles, and
          the tracker                                 no datasheet figure bounds that delay.
15        The case match of chroma lines 0 and 1 in   ``a_port1_select`` compares every select
          the bank map inverted, in the residual      with the bank map in RTL simulation, but
          unit's port 1 bank selects only             mutants run without assertions, and no
                                                      bench run shows the change at the ports.
                                                      The cause was not worked out.
92, 95    ``entry_loaded_q`` of the horizontal pass   An entry is freed only after both halves
                                                      have returned, and the second never returns
                                                      before the first.
========  ==========================================  ============================================

The synthesized netlist holds 23 digit registers in the vertical pass, as many
as the RTL leaves untied after elaboration, so synthesis merged none of them.
Synthesis still moves the word-rank lookup of both read ports ahead of the
request registers. The netlist has 10 registers named ``read0_address`` (as in
run r10) and now 9 named ``read1_address`` in the line buffer, and the
residual unit's ``rd1_word`` keeps 37 of its 51 bits (40 in run r10). It also merges the line buffer's port
1 valid pipeline with the residual unit's ``return_valid`` pipeline, which
hold equal values by construction. Run r10's netlist had the same merge, which
its census did not count.

``make minrate2-picture`` on the same RTL fed 135 enhancement MB rows and the
next picture's first eight at one base MB every 253 cycles and checked 823,680
prediction beats: row_mb_cycles 126.57 over row 0 and 96 over every later row,
across the picture boundary too. The longest interval was 235 cycles (234 in
run r10). ``make unit-cells`` gave 58,742 cells (59,620 in run r10), of which
the line buffer lost 920.

3 Placed timing
===============

Two trials at placement led to these changes, each built to
``6_detail_place.odb`` at 8 threads in a build folder of its own. The first
had the pair stage and registered bank selects on both read ports, carried in
``lb_word_t``. It read -191.5 ps at ideal clocks (TNS -8.86 ns). The worst
paths were the texture pass's selects, which put the bank map into that pass's
next read state (30 stages from the core reset). Next came the vertical pass's
products (-100.3 ps at 61 endpoints, with the coefficient registers driving 50
loads and the digit decode), and the residual unit's line setup (-100.0 ps).
The port 1 arbitration, -117.4 ps in run r10's trial, was better than -30 ps.
Port 0 therefore keeps its decode in the line buffer, and the vertical pass
now registers the digits (change 13).

A setup repair at placement (``repair_timing -setup``, 4 threads) was tried on
the first trial's database. It took that database from -191.5 ps to -23.1 ps
in 400 passes and about 25 minutes. It was not put into the flow, because CI
builds the placed database and would then miss its 20-minute aim.

Placed timing at SS with ideal clocks, scan flops, 5% OCV and 30 ps of
uncertainty (``scripts/check_placed.tcl`` on r11's ``6_detail_place.odb``, the
check of ``make check-placed``) gave WNS -37.2 ps and TNS -0.40 ns at 34
endpoints, against -65.3 ps and -2.75 ns at 213 in run r10::

    INFO timing_ss: clk WNS -37.2 ps TNS -397.7 ps (34 endpoints)

The ten worst endpoints are listed below::

    u_intake.beat[3]/QN                u_intake.lb_write_bank[1]/D           -37.2
    u_intake.beat[3]/QN                u_intake.lb_write_bank[2]/D           -36.1
    u_clock_reset.bist_reset_q/QN      u_line_buffer.read0_address[0]/D      -32.8
    u_clock_reset.bist_reset_q/QN      u_line_buffer.read0_address[22]/D     -26.0
    u_clock_reset.bist_reset_q/QN      u_line_buffer.read0_address[11]/D     -25.8
    u_texture_h.rd0_word[6]/QN         u_line_buffer.read1_address[23]/D     -25.7
    u_texture_h.rd0_word[6]/QN         u_line_buffer.read1_address[1]/D      -24.3
    u_texture_h.rd0_word[6]/QN         u_line_buffer.read1_address[11]/D     -20.4
    u_texture_h.rd0_word[6]/QN         u_line_buffer.read1_address[0]/D      -19.8
    u_texture_h.rd0_word[6]/QN         u_residual.load_issued[7]/D           -17.9

The residual unit's vertical step, r10's worst path, is at -3.8 ps. The
worst path is now the intake's bank computation from its beat count (16
stages). The next are the texture pass's read words, which reach the word-rank
registers of port 0 through the core reset and of port 1 through the port 1
ready. The figure meets the -50 ps goal, so the ``placed_setup_clk`` row is
removed from ``signoff/pending``, which is now empty.

4 Flow
======

Stage times (``build/flow/logs/times.txt``, 8 threads): synthesis 291 s,
global placement 559 s, clock tree 119 s, global route 272 s, detailed route
2,125 s, setup ECO 30 s, electrical pass 1,406 s (the attempt that passed),
mbist hold 46 s, shift hold 1,297 s, slew stage 28 s, finish 21 s and GDS
18 s. The routed block started the setup ECO at +18.47 ps, so that stage
changed nothing::

    worst slack max 18.47
    no setup violation: the routed block is kept as it is

The electrical pass put a tie cell beside each of 7 constant loads and added no
clock leaf buffer. Its detailed route stopped in the third iteration on a pin
that the pass had not touched, 100 um from every edit::

    [ERROR DRT-1231] Pin u_texture_h.job_q\[88\]$_DFFE_PP_/SI does not have access point

A second route in the same session (commit 65e906d) ended with the 28 spacing
violations that the first had left on the clock trunk nets, and the stage
stopped on its violation check. The ECO passes that route now list such a pin
and stop, and make runs the pass again in a new session with the listed
pins' nets unrouted first, up to four times (commits 08e82c0 and 4a0e17b).
The electrical pass then routed clean with ``u_texture_h.job_q[88]/SI``
listed. That second attempt was started by hand with the list written and the
same commands as make's loop, and the first attempt, the stopped route above,
was not run again, so the loop's retry has not yet run from make. The mbist hold pass read -10.82 ps at 181 endpoints and added 175
cells. The shift hold pass routed clean at its first attempt. The slew stage
found no net over the limit.

5 Sign-off
==========

``signoff run signoff/brayer_ilp.toml --record -j 14`` on the r11 database,
with the views of ``make views-commit`` in place (commit c333270), took 24
minutes and ended with these lines::

    PASS  slack        72 of 72 items passed, 891 s
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  constrained  33 of 33 items passed, 1357 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS brayer_ilp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run, ``signoff run signoff/brayer_ilp.toml --release -j 14`` on the
same database and views after the record was committed (26 minutes),
compared the figures with the record and ended with::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS brayer_ilp: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff-scripts`` then ran the floorplan and scan-target check on
``final.odb`` (every item passed, utilization 52.7%, SLVT 4,019 of 70,851
cells), the four-state reset check (816 edges), the scan flush through all 16
chains (642 or 643 flops each, 10,278 flops, 691 cycles, no error) and the bump
feed points against the grid.

The main figures against run r10 are listed below.

===========================  ==============  ==============
Figure                       r10             r11
===========================  ==============  ==============
Placed WNS, ideal clocks     -65.3 ps        -37.2 ps
Placed TNS, ideal clocks     -2.75 ns        -0.40 ns
Setup slack, SS              +5.4 ps         +18.5 ps
Hold slack, FF               +0.9 ps         +4.8 ps
Shift hold slack, SS         +20.0 ps        +17.7 ps
Synthesized cells            68,905          67,216
Logic cells (size check)     63,256          61,837
Cells after routing          72,372          70,851
Cell area                    9,832 um2       9,745 um2
Wire length                  416,097 um      412,960 um
Power on the workload        54.09 mW        54.00 mW
IR drop VSS / VDD            2.10% / 1.70%   2.17% / 1.77%
Flops with a tied D          0               0
Row time at minimum rate     126.7 cycles    126.69 cycles
Bench cycles                 96,612          96,618
===========================  ==============  ==============

The figures rest on the fakeram views, which have typical timing only, so
the timing, power and IR figures are estimates.

6 What limits the clock
=======================

The worst setup paths at SS are the same in func, mbist and capture
(``timing/func/SS/setup.rpt``)::

    +18.5 ps  u_residual.pair_vertical[8] -> u_residual.column_value[37]     21 stages
    +30.3 ps  u_residual.lane_index[8] -> u_residual.group_entry[13]         24 stages
    +30.6 ps  u_tracker.row_lo[1] -> u_tracker.hi_row_start[14]              19 stages
    +30.7 ps  u_texture_v digit_q (tap 1, digit 1) -> u_texture_v.pair_q[109] 25 stages
    +31.2 ps  u_texture_v digit_q (tap 1, digit 0) -> u_texture_v.pair_q[65]  27 stages

The worst shift setup path runs from ``rst_n`` to the configuration clock
gate's enable at +8,470 ps, as the shift clock is 10 ns. The worst hold paths
at FF (``timing/func/FF/hold.rpt``) are::

    +4.8 ps  base_tag[2] -> u_intake.base_tag_q[2]                            4 stages
    +4.9 ps  base_data[5] -> u_intake.base_data_q[5]                          4 stages
    +5.0 ps  u_line_buffer.bank_data[4][6] -> u_line_buffer.bank_data[4][3]/SI 2 stages
    +5.0 ps  u_texture_h.write_data[252] -> u_pingpong.u_pingpong0.u_macro    3 stages
    +5.1 ps  u_intake.info_width[4] -> u_intake.info_width[7]                 1 stage

Setup after routing is now limited by the residual unit's vertical step, the
product of the 4-bit weight and the line difference added to 16 times the base
line (21 stages). The ``pred_ready`` port, r10's limit, now has +134 ps at TT
and is not among the five worst at SS. The next step for setup margin is a
carry-save form of that product and sum, or its split over the pair stage.
Hold at FF is limited by the west input ports, whose 400 ps budget leaves
little minimum delay, and by the ping-pong SRAMs' 50 ps hold time.

The cells of ``final.odb`` by kind (``make census``) are listed below.

===========================  ========
Kind                         Cells
===========================  ========
Logic                        51,566
Flip-flops, scan             10,278
Clock tree buffers           715
Clock gates                  1
Hold buffers, SRAM inputs    975
Hold buffers, other          2,947
Repair buffers and clones    4,330
Scan port gates              32
Tie cells                    7
Tap cells and end caps       9,905
Macros                       12
Fillers                      962,191
===========================  ========

The census found no flip-flop whose D or SI input is tied to a constant
(``Flip-flops with a constant D or SI input: 0``).

7 Views
=======

``make views-commit`` wrote the GDS, the LEF abstract, the netlist, the SPEF,
the Liberty models at SS, TT and FF and the SDC of each mode from
``build/flow/final.odb`` of this run, and copied the LEF and Liberty into
``views/`` (commit c333270). The abstract check passed::

    PASS keepout: 0 of 23379 shapes inside the keep-out []
    PASS pin_sides: 536 signal pins, west 75, east 310, south 151, 0 off their edge or layer [], sides without pins []
    PASS supply_VDD: 22 M9 shapes, 189 of 189 bump feed points on them []
    PASS supply_VSS: 22 M9 shapes, 171 of 171 bump feed points on them []

The routed picture ``r11_routed.png`` was drawn by ``scripts/layout_image.py``
from ``final.odb``, and the drop maps ``r11_ir_vdd.png`` and ``r11_ir_vss.png``
by ``make ir-maps RUN=r11`` from the run's voltage tables. The worst drop of
both rails lies at (141, 104) um, in the channel between the two ping-pong
SRAMs, as in run r10.

8 Not run or open
=================

* Mutants 3, 6, 15, 92 and 95 survive (section 2). Mutant 15 is new and is
  a gap of the bench: no bench run shows a wrong port 1 bank select for
  chroma lines at the ports.
* Synthesis merges the line buffer's port 1 valid pipeline with the residual
  unit's ``return_valid`` pipeline (section 2), as it did in run r10.
* The ECO route's retry from make has not run (section 4).
* Only ``LANES`` = 4 was built; 5 and 6 were not synthesized.
* Scan fault coverage, chip-level timing and an IR drop with the chip's grid
  were not run.
