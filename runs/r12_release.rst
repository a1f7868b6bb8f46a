.. ===========================================================================
.. r12_release.rst    Rebuild after four port faults and three weak checks
.. ===========================================================================

=============================================================
Run r12: rebuild after four port faults and three weak checks
=============================================================

1 What was run
==============

Run r12 builds the RTL of release 1.3 from an empty build folder and signs it
off. Release 1.2 misbehaved at its ports in four ways, each seen on the RTL of
b963342 at LANES 4 and 6, and three of its checks measured less than they
claimed. The four RTL changes (specification section 14.3, changes 14 to 17)
and the checks are below. The changes touch the package, the residual unit,
the register unit, the line buffer and the vertical texture pass, so the block
was built again from synthesis rather than by an ECO on the routed database.
No ECO script or patch was written for these faults.

The flow was run with ``make gds THREADS=8`` from an empty build folder, then
``make views-commit``, the sign-off run with ``--record``, and the release run.

2 Faults, changes and tests
===========================

Each fault has a testbench check that fails on the RTL of b963342 and passes on
release 1.3. The failing lines on the old RTL are listed below, from Verilator
runs of the new bench with the old model's vectors (the positions case with the
new vectors).

=================================  ==============================  ==============================================
Fault                              Change                          Failing line on b963342
=================================  ==============================  ==============================================
Ratio 1.5 positions were the       d = -3, 8, 19 in the position   mismatch: case positions beat 0 ... texture
floor of (32x - 8) / 3, not the    function and the residual       sample 2: got 117 expected 113
rounded positions of Annex G       unit's table (change 14)        (test=ratio15)
An AXI4-Lite access withdrawn in   Both fires gated by the valids  write withdrawn in reset got a response:
the master's reset was answered    of their channels (change 15)   bvalid 1 and core ready fell with no
and carried out                                                    input offered (test=cfg_reset)
Ratio 1.5 at 101 to 104 cycles     Overlap decided at cycle 84,    104.50 cycles an MB over the worst row,
an MB at LANES 4                   not 80 (change 17)              expected at most 96.00 at 4 lanes
                                                                   (test=ratio15)
Intake at 106 cycles a base MB     Two-word write queue for each   128 base MBs took 13655 cycles from the
while jobs read the line buffer    bank (change 16)                first beat, expected at most 12544
                                                                   (test=behind)
=================================  ==============================  ==============================================

The model takes the standard's positions too, and ``model/check_model.py``
compares its position function with Annex G's formula for 1,920 to 2,880 and
1,080 to 1,620 luma samples and the chroma sizes. With ``d = 18`` that check
fails (``position from 1920 to 2880 differs from Annex G at 960 samples, first
x 2: 18, not 19``). Every vector set was written again.

The ratio 1.5 fault at LANES 4 came from the ping-pong handover. The
horizontal pass starts the next MB only when the vertical pass releases a
buffer (cycle 95). At ratio 1.5 it then writes 19 lines, one word every four
cycles, so the buffer was full at cycle 82 of the next MB, while the vertical
pass decided at cycle 80 whether the next MB could follow. It found the buffer
not full, went idle and refilled its window, 17 cycles lost on every other MB.
From cycle 80 on the vertical pass reads only the high column groups, so the
four reads of the low groups of the next buffer move to cycles 85 to 91 and
the decision to cycle 84. The next buffer is full two cycles before it.

The intake fault came from the single pending word of each bank. Reads win,
and the texture and residual passes read several banks in most cycles, so the
intake's next word for a bank waited behind the word still pending there. With
two words a bank the intake keeps 96 beats in 98 cycles. A three-word queue was
also built. It held the intake at LANES 5 as well, but it added 300 flops, and
at LANES 6 the ratio 1.5 run's row 2 took 64.08 cycles an MB, so two words were
kept.

The three checks that were weaker than their claims:

* ``test=ratio15`` now carries the ``mb_cycles`` bar of 384 / LANES, from row 2,
  as the workload does from row 1.
* The workload sends its requests back to back from the first to the last, and
  prints ``production_start_ns`` and ``production_end_ns`` at its first and
  last prediction beat, which ``signoff/brayer_ilp.toml`` names as the power
  window. The latency pauses moved to ``test=latency``, which sends the ratio-2
  case twice, the second time with the pauses. The run count stays twelve.
* The scan flush runs on ``final.odb`` in ``make signoff-scripts`` (section 5).

Verilator runs of the twelve bench runs at LANES 4, and of ``make bench-lanes``
at LANES 6, give the figures below.

=====================  ===========  ===========
Figure                 LANES 4      LANES 6
=====================  ===========  ===========
mb_cycles, ratio 2     96.00        64.00
mb_cycles, ratio 1.5   96.00        64.00
intake_cycles          12,544       12,544
row_mb_cycles          126.59       126.46
req_latency            3            (not run)
=====================  ===========  ===========

At LANES 5, ``make bench-lanes LANES=5`` fails. Both rate runs give 77.00
cycles an MB against 76.80, as on the old RTL, because an MB takes a whole
number of cycles there. The behind run gives 12,546 cycles with base_ready low
for two cycles once. LANES 5 is not built.

``signoff run --only lock,design,bench,coverage,mutants -j 4`` passed every
check. The survivors are mutants 3, 15, 92 and 95. Mutant 6, the tracker's
release delay, is now caught. Mutant 15 inverts part of the chroma bank match
in the residual unit's port 1 selects, on the decode of a request's third
word. A copy of the RTL with that change on the third word alone passed every
bench run, and a copy with it on all three words failed all of them. The third
word of a port 1 request is never enabled for a chroma line in any bench run
(two chroma words a line at most), and a disabled word's select is zero
whatever its bank, so the mutant changes nothing in use.

3 Placed timing
===============

Placed timing at SS with ideal clocks (``make check-placed``) gave::

    INFO timing_ss: clk WNS -47.6 ps TNS -402.6 ps (23 endpoints)

against -37.2 ps and -0.40 ns at 34 endpoints in run r11, within the -50 ps
goal. The worst paths run from one radix-4 digit register of the vertical pass
(tap 0, digit 0, bit 1) into the pair registers of its products, at 16 of the
20 endpoints in the report (23 in all). The rounded positions change which digit bits no phase changes,
and the netlist has 22 digit registers in place of 23. Why these paths are
about 10 ps worse than in run r11 was not worked out. The other 4 reported
endpoints are the residual unit's read words from its plane count (-10.2 ps at
worst).

4 Flow
======

Stage times of the build (``build/flow/logs/times.txt``, 8 threads): synthesis
268 s, global placement 481 s, clock tree 97 s, global route 264 s (no
overflow), detailed route 1,974 s, setup ECO 34 s, electrical pass 1,427 s,
mbist hold 61 s, shift hold 1,607 (1,476 in the first database's build) s, slew stage 34 s, finish 25 s and
GDS 22 s. The routed block started the setup ECO at +17.98 ps, so that stage
changed nothing. The electrical pass put 7 tie cells beside constant loads and
routed clean at its first attempt, as did the shift hold pass, so no pass met
DRT-1231. A first build, with the write queues as unpacked arrays, was stopped
at global placement and started again once they were packed, since synthesis
may infer a memory from an unpacked array (change 2 of the freeze list).

The first database (r12a) failed sign-off on hold alone. Every other check
passed, with setup +17.96 ps, power 55.07 mW and a static drop of 2.3966% on
VSS and 2.0519% on VDD::

    fail hold/func/FF: -0.001753 ns (at least 0), u_line_buffer.macro_ce[4]$_SDFF_PP0_/QN
        to u_line_buffer.u_lb_bank4.u_macro/ce_in; 1 of 22307 endpoints miss

The mbist hold pass had left every endpoint above its 5 ps margin (``final |
... | 5.004``), so sign-off read this path 6.8 ps below the pass. The path
holds one hold buffer and ends in a 12 fF wire to the SRAM pin, and the SRAM
clock pin is 35 ps of wire behind its clock buffer. Why the pass and sign-off
differ by that much here was not worked out. A wider margin for the mbist pass
(10 ps) found 1,184 endpoints below it and stopped at the pass's 1% buffer cap
after 818 buffers::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

Each buffer also adds current, and the drop on VSS was already 2.397%. The
pass therefore keeps its 5 ps margin and puts one
BUFx2 ahead of that enable pin (``flow/eco_hold.tcl``). The mbist pass then
repeated the first database's repair exactly (39 buffers, 5.004 ps) and added
the one buffer. The electrical pass was not run again for that last change. Its
stamp was written again and its database kept, because the change lies in the
branch of ``eco_hold.tcl`` that only the hold passes run. A clean build runs it
again from the same inputs.

5 Sign-off
==========

``signoff run signoff/brayer_ilp.toml --record -j 15`` on the final database,
with the views of ``make views-commit`` in place, took 32 minutes and ended
with these lines::

    PASS  slack        72 of 72 items passed, 1277 s
    PASS  ir           2 of 2 items passed, 1723 s
    SIGNOFF PASS brayer_ilp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The power check averaged the workload's activity over its production
window (``note: activity is counted from 384.5 to 92470.5 ns of the run's
92671.5``). The static drop is below, from the IR check's items::

    drop/VDD  2.0519 % (at most 2.4), 14.4 mV at clkbuf_1_0_0_clk_regs (130.032, 103.95)
    drop/VSS  2.3966 % (at most 2.4), 16.8 mV at clkbuf_1_0_0_clk_regs (130.032, 103.68)

The worst setup path at SS runs from the horizontal pass's ``prep_count`` to
the line buffer's port 0 word-rank registers (+18.0 ps). The worst hold path
at FF runs from the horizontal pass's write data to ``u_pingpong1`` (+4.6 ps),
and the bank 4 enable is no longer among the misses.

The release run, ``signoff run signoff/brayer_ilp.toml --release -j 15`` on the
same database and views after the record was committed (38 minutes, with CI
running beside it), compared the figures with the record and ended with::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS brayer_ilp: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff-scripts`` ran on ``final.odb``. The floorplan and
scan-target check passed every item (utilization 53.0%, SLVT 4,436 of 72,255
cells), the four-state reset check passed (816 edges), the bump feed points
matched the grid, and the scan chains traced as stitched (16 chains of 662 or
663 of 10,598 flops, same order and inversions, 839 cells on the shift paths
against 32 at the stitch) and shifted in 711 cycles. Its negative tests
failed where they must: the opened SI in chain 5 alone, and the swapped chain
9 and inverted chain 12 named by the trace. ``make census`` found no flop with
a tied D or SI input.

The main figures against run r11 are listed below. The power and IR figures
of r12 are averaged over the production window only, and r11's over the whole
workload run, which then held its requests in four pauses.

===========================  ==============  ==============
Figure                       r11             r12
===========================  ==============  ==============
Placed WNS, ideal clocks     -37.2 ps        -47.6 ps
Placed TNS, ideal clocks     -0.40 ns        -0.40 ns
Setup slack, SS              +18.5 ps        +18.0 ps
Hold slack, FF               +4.8 ps         +4.6 ps
Shift hold slack, SS         +17.7 ps        +17.8 ps
Synthesized cells            67,216          68,743
Logic cells (size check)     61,837          63,192
Cells after routing          70,851          72,255
Cell area                    9,745 um2       9,975 um2
Wire length                  412,960 um      417,402 um
Power at peak                54.00 mW        55.07 mW
Static drop, VSS             2.17%           2.397%
Static drop, VDD             1.77%           2.052%
Workload run                 96,618 cycles   92,671 cycles
===========================  ==============  ==============

The drop rose by more than the power. The worst point moved from (141, 104) to
(130, 104) in the same channel, under a clock buffer of the register tree's
second level, and the cause of the rise was not worked out. The VSS figure
leaves the chip 0.003% of the supply at the VSS bumps over that channel.

6 Not run or not checked
========================

* LANES 5 and 6 were simulated (``make bench-lanes``), not built. LANES 5 fails
  its rate bars (section 2).
* The electrical pass was not run again after the last ``eco_hold.tcl`` change
  (section 4).
* Why the mbist hold pass read the bank 4 enable 6.8 ps better than sign-off,
  and why the drop rose more than the power, were not worked out.

