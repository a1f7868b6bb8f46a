.. ===========================================================================
.. r12_release.rst    Rebuild after four port faults and three weak checks
.. ===========================================================================

=========================================================
Run r12: rebuild after four port faults and three weak checks
=========================================================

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

=========================================  =====================================  ==========================================
Fault                                      Change                                 Failing line on b963342
=========================================  =====================================  ==========================================
Ratio 1.5 positions were                   ``d = -3, 8, 19`` in ``base_position`` ``mismatch: case positions beat 0 ...
``floor((32x - 8) / 3)``, not the          and the residual unit's offset table   texture sample 2: got 117 expected 113``
rounded positions of H.264 Annex G         (change 14)                            (test=ratio15)
An AXI4-Lite access whose valids the       Both fires gated by the valids of      ``write withdrawn in reset got a response:
master withdrew in its reset was           their channels (change 15)             bvalid 1`` and ``core ready fell with no
answered and carried out                                                          input offered`` (test=cfg_reset)
Ratio 1.5 at 101 to 104 cycles an MB at    Vertical pass decides the overlap at   ``104.50 cycles an MB over the worst row,
LANES 4                                    cycle 84, not 80 (change 17)           expected at most 96.00 at 4 lanes``
                                                                                  (test=ratio15)
Intake at 106 cycles a base MB while       Two-word write queue for each bank     ``128 base MBs took 13655 cycles from the
jobs read the line buffer                  (change 16)                            first beat, expected at most 12544``
                                                                                  (test=behind)
=========================================  =====================================  ==========================================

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
