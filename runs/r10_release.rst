.. ===========================================================================
.. r10_release.rst    Clean rebuild after the placed-timing changes
.. ===========================================================================

==================================================
Run r10: clean rebuild after the placed-timing changes
==================================================

1 What was run
==============

Run r10 builds the RTL of commit 77b2c62 from an empty build folder and signs
it off. It differs from run r09 in four changes that take the deep paths of
r09's placement out of one cycle (specification section 14.3, changes 7 to 10):

* the intake works out each word's bank and bank address beside its skid
  buffer, so the line buffer's write ready is a select of registered flags;
* the line buffer counts written words from its registered write enables;
* the vertical pass registers its tap select from the sequencer's next state;
* the horizontal pass registers its line-buffer read words from its next read
  state.

The flow was run with ``make gds THREADS=8`` from an empty build folder. It
stopped in the mbist hold pass, whose incremental global route ended with 4
overflows on M2 after 220 hold buffers (GRT-0116). The ECO passes now leave
such overflows to the detailed route and stop if that route keeps a violation
(commit 1276a53). The same build folder went on from the electrical pass,
which ran again because its script is an input of that stage. The sign-off
run, the views and the project's own checks followed on the same database.

2 RTL changes and their checks
==============================

The bench passed every run on the new RTL (``signoff run --only
lock,design,bench,coverage,mutants``) with the figures of run r09: 96,612
cycles, 96 cycles an MB, request latency 3 and 126.7 cycles at the minimum
ratio 1.5 source rate. Each registered select or request has a simulation
assertion against the value computed from the current state
(``a_request_words`` in the horizontal pass, the tap select check in the
vertical pass), and each was seen to fail on a copy of the RTL in which the
register was loaded one cycle late. Of the 50 mutants, 45 were caught. The
survivors are listed below.

========  ==========================================  ============================================
Mutant    Change                                      Why no test catches it
========  ==========================================  ============================================
2         ``!read_chroma_q`` stuck at 1 in the        The last luma line is 9, 11 or 15 and a
          horizontal pass's next read state           chroma line is at most 7, so the term never
                                                      decides.
5         ``read_index == 3'd5`` compares with 7 in   It delays a job's release by two cycles, and
          the tracker                                 no datasheet figure bounds that delay.
28, 92,   ``entry_loaded_q`` of the horizontal pass   An entry is freed only after both halves
95                                                    have returned, and the second never returns
                                                      before the first.
========  ==========================================  ============================================

``make minrate2-picture`` on the same RTL fed 135 enhancement MB rows and the
next picture's first eight at one base MB every 253 cycles and checked
823,680 prediction beats: row_mb_cycles 126.57 over row 0 and 96 over every
later row, across the picture boundary too.

Placed timing at SS with ideal clocks, scan flops, 5% OCV and 30 ps of
uncertainty (``make check-placed`` on r10's ``6_detail_place.odb``) gave WNS
-65.3 ps and TNS -2.75 ns at 213 endpoints, against -144.3 ps and -10.84 ns
at 432 in run r09. The ten worst endpoints are listed below::

    u_residual.window_odd[9]/QN   u_residual.column_value[24]/D        -65.31
    u_residual.window_odd[9]/QN   u_residual.column_value[23]/D        -59.22
    u_residual.window_odd[9]/QN   u_residual.column_value[25]/D        -50.23
    u_residual.rd1_word[41]/QN    u_residual.rd1_word[3]/D             -39.35
    u_residual.rd1_word[5]/QN     u_line_buffer.macro_address[4]/D     -38.05
    u_residual.rd1_word[5]/QN     u_line_buffer.macro_address[5]/D     -36.85
    u_residual.rd1_word[41]/QN    u_residual.rd1_word[17]/D            -36.82
    u_residual.rd1_word[5]/QN     u_line_buffer.macro_address[9]/D     -36.68
    u_residual.rd1_word[5]/QN     u_line_buffer.macro_address[6]/D     -36.67
    u_residual.rd1_word[41]/QN    u_residual.rd1_word[5]/D             -36.00

Every path of r09's list over 50 ps is gone: the write handshake (-144.3 ps),
the written-word count (-75.7 ps), the vertical pass's tap select (-55.2 ps)
and the horizontal pass's read words (-50.5 ps). The worst path is now the
residual unit's vertical step, which subtracts the two lines, multiplies the
difference by the 4-bit weight and adds 16 times the top line in one cycle
(about 850 ps of cells at SS). In r09's placement the same path was better
than -4 ps; here its start flop drives a long wire (147 ps from clock to
output). The figure misses the -50 ps goal, so the ``placed_setup_clk`` row
stays open with it.

A trial RTL that registers the difference and the base line one stage
earlier (one cycle of added latency, bench passing) was placed at 4 threads
outside this build. The vertical step then met by +38.4 ps, and WNS was
-51.1 ps on the residual unit's line-buffer read (port 1) through the read
arbitration and back to the unit's request enables. That path read -39 ps
here and -117 ps in a first placement of the trial, so it moves by about 70 ps
between placements. Both changes together, with the bank of each read word
registered by its requester, are the next step for this row. The trial is not
part of this release.

3 Flow
======

Stage times (``build/flow/logs/times.txt``, 8 threads): synthesis 231 s,
global placement 506 s, clock tree 120 s, global route 274 s, detailed route
2,099 s, setup ECO 30 s, electrical pass 1,479 s (the second run), mbist hold
59 s, shift hold 1,818 s, slew stage 34 s, finish 25 s and GDS 23 s. The
routed block started the setup ECO at +19.27 ps, so that stage changed
nothing::

    worst slack max 19.27
    no setup violation: the routed block is kept as it is

The electrical pass put a tie cell beside each of 7 constant loads and added no
clock leaf buffer. The mbist hold pass read -17.55 ps at 207 endpoints and
added 220 buffers, most of them at the ping-pong SRAMs' data pins::

    [INFO RSZ-0046] Found 207 endpoints with hold violations.
    Total          7272677         10091            0.14%             2 /  0 /  4

The shift hold pass read -38.95 ps at 101 endpoints and added 277 buffers. Its
detailed route, which also routes the mbist pass's nets, fell from 777
violations to 82, 54 and 0. The slew stage found no net over the limit.

4 Sign-off
==========

``signoff run signoff/brayer_ilp.toml --record -j 14`` on the r10 database,
with the views of ``make views-commit`` in place, ended with these lines::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        72 of 72 items passed, 1179 s
    PASS  constrained  33 of 33 items passed, 1806 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS brayer_ilp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The first attempt of this run stopped at once on every timing check, because
the new build folder had no run-time copies of the fakeram Liberty (``there is
no file build/macros/fakeram7_2048x39.lib``). ``make macro-views`` wrote them,
and the run was started again. ``make signoff`` builds them itself.

The release run, ``signoff run signoff/brayer_ilp.toml --release -j 14`` on the
same database and views after the record was committed (about 34 minutes),
compared the figures with the record and ended with::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS brayer_ilp: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff-scripts`` then ran the floorplan and scan-target check on
``final.odb`` (every item passed, utilization 52.8%, SLVT 4,870 of 72,372
cells), the four-state reset check (816 edges), the scan flush through all 16
chains (632 or 633 flops each, 681 cycles, no error) and the bump feed points
against the grid.

The main figures against run r09 are listed below.

===========================  ==============  ==============
Figure                       r09             r10
===========================  ==============  ==============
Placed WNS, ideal clocks     -144.3 ps       -65.3 ps
Placed TNS, ideal clocks     -10.84 ns       -2.75 ns
Setup slack, SS              +12.2 ps        +5.4 ps
Hold slack, FF               +3.6 ps         +0.9 ps
Shift hold slack, SS         +20.6 ps        +20.0 ps
Synthesized cells            68,421          68,905
Logic cells (size check)     62,868          63,256
Cells after routing          71,805          72,372
Cell area                    9,804 um2       9,832 um2
Wire length                  417,987 um      416,097 um
Power on the workload        54.08 mW        54.09 mW
IR drop VSS / VDD            2.04% / 1.73%   2.10% / 1.70%
Flops with a tied D          0               0
Row time at minimum rate     126.69 cycles   126.7 cycles
===========================  ==============  ==============

The figures rest on the fakeram views, which have typical timing only, so
the timing, power and IR figures are estimates.

5 What limits the clock
=======================

The worst setup paths at SS are the same in func, mbist and capture. All five
run from the ``pred_ready`` port into the output stage's skid registers::

    +5.4 ps  pred_ready -> u_output.skid_texture[112]   9 stages
    +6.7 ps  pred_ready -> u_output.skid_texture[114]   9 stages
    +7.1 ps  pred_ready -> u_output.skid_texture[107]   9 stages
    +7.1 ps  pred_ready -> u_output.skid_texture[115]   9 stages
    +7.3 ps  pred_ready -> u_output.skid_texture[99]    9 stages

The worst of them, from ``timing/func/SS/setup.rpt`` (delay and arrival in
ns, after the 550 ps input budget)::

    0.5500  0.9184 v input external delay
    0.0300  0.9500 v hold11161/Y (BUFx2_ASAP7_75t_R)
    0.0178  0.9677 v hold9524/Y (BUFx2_ASAP7_75t_SL)
    0.0230  0.9908 v input6732/Y (BUFx2_ASAP7_75t_SL)
    ...     (NOR2, AND2, BUFx6f)
    0.0473  1.1226 ^ place4210/Y (BUFx16f_ASAP7_75t_SL)   89 loads
    0.0905  1.2131 v _108112_/Y (NOR2x1_ASAP7_75t_SL)
    0.0442  1.2573 v _108113_/Y (AO21x1_ASAP7_75t_R)
            1.2574   data arrival time, slack +0.0054

The worst shift setup path runs from ``rst_n`` to ``u_intake.base_ready`` at
+8,434 ps, as the shift clock is 10 ns. The worst hold paths at FF are the same
in all four modes and end at a ping-pong SRAM's data pins, whose 50 ps hold time
dominates::

    +0.9 ps  u_texture_h.write_data[209] -> u_pingpong.u_pingpong1.u_macro   5 stages
    +2.5 ps  u_texture_h.write_data[210] -> u_pingpong.u_pingpong1.u_macro   5 stages
    +3.4 ps  u_texture_h.write_data[237] -> u_pingpong.u_pingpong1.u_macro   4 stages

Setup after routing is now limited by the prediction ready port. Its budget
leaves 450 ps inside the block, and the port register's output enables the
128 texture and 144 residual skid registers through an 89-load buffer. The
shift hold pass put two hold buffers on the port (48 ps), because in shift
mode every port is held to the test budget. The line buffer's read
arbitration, the limit of run r09, is no longer among the worst paths. The
next step for setup margin is a copy of the ready register for each half of
the skid bank, placed beside it.

The cells of ``final.odb`` by kind (``make census``) are listed below.

===========================  ========
Kind                         Cells
===========================  ========
Logic                        53,147
Flip-flops, scan             10,116
Clock tree buffers           708
Clock gates                  1
Hold buffers, SRAM inputs    979
Hold buffers, other          2,977
Repair buffers and clones    4,405
Scan port gates              32
Tie cells                    7
Tap cells and end caps       9,905
Macros                       12
Fillers                      959,486
===========================  ========

The census found no flip-flop whose D or SI input is tied to a constant
(``Flip-flops with a constant D or SI input: 0``). Its first pass left one
repair buffer unclassified, because the resizer names its first load-splitting
buffer ``split`` without a number. The census now counts that name.

6 Views
=======

``make views-commit`` wrote the GDS, the LEF abstract, the netlist, the SPEF,
the Liberty models at SS, TT and FF and the SDC of each mode from
``build/flow/final.odb`` of this run (flow inputs of commit 1276a53), and
copied the LEF and Liberty into ``views/`` (commit 09e4c69). The abstract check
passed::

    PASS keepout: 0 of 24001 shapes inside the keep-out []
    PASS pin_sides: 536 signal pins, west 75, east 310, south 151, 0 off their edge or layer [], sides without pins []
    PASS supply_VDD: 22 M9 shapes, 189 of 189 bump feed points on them []
    PASS supply_VSS: 22 M9 shapes, 171 of 171 bump feed points on them []

The drop maps ``r10_ir_vdd.png`` and ``r10_ir_vss.png`` were drawn by ``make
ir-maps RUN=r10`` from the run's voltage tables. The worst drop of both rails
lies at (141, 103) um, at hold buffers in the channel between the two ping-pong
SRAMs, where the SRAM macros block the lower grid layers.

7 Not run or open
=================

* Placed setup misses the -50 ps goal (-65.3 ps), so ``signoff/pending``
  keeps the ``placed_setup_clk`` row (section 2).
* Mutants 2, 5, 28, 92 and 95 survive (section 2).
* Only ``LANES`` = 4 was built; 5 and 6 were not synthesized.
* Scan fault coverage, chip-level timing and an IR drop with the chip's grid
  were not run.
