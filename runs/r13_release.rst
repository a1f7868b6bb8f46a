.. ===========================================================================
.. r13_release.rst    Rebuild after the intake and lane-count faults
.. ===========================================================================

===========================================================
Run r13: rebuild after the intake and lane-count faults
===========================================================

1 What was run
==============

Run r13 builds the RTL of release 1.4 from an empty build folder and signs it
off. Release 1.3 held ``base_ready`` low inside base MBs while the jobs read
the line buffer, and at five lanes it took 77 cycles an MB, not 76.8. The two
RTL changes (specification section 14.3, changes 18 and 19) touch the line
buffer, the intake and the top, so the block was built again from synthesis
rather than by an ECO on the routed database. No ECO script or patch was
written for these faults.

The flow was run with ``make gds THREADS=8`` from an empty build folder, then
``make views-commit``, ``make signoff-scripts``, the sign-off run with
``--record``. The release run was not made.

2 Faults, changes and tests
===========================

Each fault has a testbench check that fails on the RTL of 40aeb4e and passes
on release 1.4. The bench now watches ``base_ready`` in every run: a cycle with
``base_valid`` high, ``base_ready`` low and a beat of 1 to 95 next fails the
run, except from a core reset or a memory test start until the stream's next
first beat. ``test=behind`` also charges every low cycle to the beat that ends
it, while the window fills and behind the sweep. The failing lines on the old
RTL at LANES 4 are listed below, from Verilator runs of the new bench.

=================================  ==============================  ==============================================
Fault                              Change                          Failing line on 40aeb4e
=================================  ==============================  ==============================================
base_ready fell inside base MBs    A full bank queue writes ahead  base_ready low inside base MBs for 118 cycles
while the jobs read the line       of both read ports, and port 0  in 59 runs, the longest 2 cycles, the first at
buffer, because every read won     waits while any queue is full   cycle 688 before beat 69 of base MB 3
over a waiting write               (change 18)                     (test=minrate; test=workload 2 cycles, and
                                                                   test=core_reset 2 cycles after the reset)
LANES 5 gave 77.00 cycles an MB    LANES is 4, and the top stops   77.00 cycles an MB against 76.80 (release
against 76.80                      at elaboration on any other     1.3 target bench-lanes LANES=5)
                                   value (change 19)
=================================  ==============================  ==============================================

On release 1.4 every run of the bench gives no low cycle inside a base MB, and
``test=behind`` gives 12,544 cycles for 128 base MBs (127 x 98 + 95 = 12,541
edge to edge). With the new arbitration the queue always has room, so the
intake loses its skid buffer and ``lb_write_ready``. Port 0 waits for any full
queue, not only its own banks, to keep the bank map out of the horizontal
pass's next read state. A first version that waited only for its own banks put
that map between the read words and the next read state, the path that change
12 of run r11 had removed, and was not built.

Six lanes were dropped as well as five. With change 18 at six lanes, 120-wide
ratio 1.5 pictures of 4 and 8 base rows took 64.52 and 65.13 cycles an MB over
the worst row against 64, and three- or four-word queues, or waits only for the
requested banks, left the 8 x 4 picture of ``test=ratio15`` at 64.08. The
horizontal pass has no cycle to spare at six lanes. These were Verilator runs
of copies of the RTL outside the repository. At four lanes every variant gave
96.00, and the built one gives 96.00 in ``make wide15-picture`` (120 x 8 base
MBs at ratio 1.5, the new run outside CI) and 126.58 over row 0 and 96.00 over
every later row in ``make minrate2-picture``.

A Yosys elaboration of the top with ``LANES`` = 5 stops with ``$error
encountered: brayer_ilp: LANES must be 4, not 5``. Verilator reports the same
line as a USERERROR warning, which stops it unless warnings are made non-fatal.

3 Review of the change
======================

Changes 18 and 19 were reviewed against the requirements, the specification
and the interface datasheet alone (design review section 4, findings D1 to
D6). Two serious findings, the schedule of the horizontal pass with port 0
waits and the missing six-lane schedule, led to ``LANES`` = 4 and to ``make
wide15-picture``. D3 stays open: a queued word of base MB n can wait while
words of MB n + 1 are written, so the written-word count can pass MB n before
that word is written. No bench run has read such a word.

4 Flow
======

The placed database read -4.7 ps and -12.4 ps of TNS at ideal clocks (4
endpoints, ``scripts/check_placed.tcl``), against -47.6 ps in run r12. The
worst path runs from the horizontal pass's read words through the port 1 ready
into the residual unit's request registers. Global route ended with no
overflow. Detailed route took 1,928 s and ended with no violation.

The shift hold pass stopped once with DRT-1231 on
``u_line_buffer.entry_valid[2]`` D, and make ran it again with that pin's net
listed (``eco_shift_attempt1.log``). The second attempt inserted 176 hold
buffers and routed clean. This is the first time that the retry ran from make.

5 Sign-off
==========

``signoff run signoff/brayer_ilp.toml --record -j 15`` on the final database,
with the views of ``make views-commit`` in place, ended with::

    FAIL  slack        68 of 72 items passed, 1164 s
            fail hold/func/FF: -0.00359 ns (at least 0), u_texture_h.write_data[213]$_DFF_P_/QN
            to u_pingpong.u_pingpong0.u_macro/wd_in[213]; 1 of 22081 endpoints miss
    PASS  ir           2 of 2 items passed, 1777 s
    SIGNOFF FAIL brayer_ilp (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

The same endpoint misses in mbist, shift and capture at FF. The static drop
was 2.2129% on VSS and 1.8109% on VDD, at ``hold7240`` (141.4, 104.5) um.
No hold ECO was run on this miss and no release run was made, because the
session's time ran out. The next step is the mbist and functional hold pass on
``final.odb`` with a margin that covers the ping-pong data pins, then a new
sign-off run. ``make signoff-scripts`` passed on ``final.odb``: utilization
52.9%, SLVT 4,338 of 71,074 cells, 816 edges in the four-state check, 16 chains
of 655 or 656 of 10,485 flops traced as stitched, 650 cells on the shift paths,
704 shift cycles, and the negative tests failed where they must.

The main figures against run r12 are listed below.

===========================  ==============  ==============
Figure                       r12             r13
===========================  ==============  ==============
Placed WNS, ideal clocks     -47.6 ps        -4.7 ps
Setup slack, SS              +18.0 ps        +6.5 ps
Hold slack, FF               +4.6 ps         -3.6 ps
Synthesized cells            68,743          68,252
Logic cells (size check)     63,192          62,734
Cells after routing          72,255          71,074
Cell area                    9,975 um2       9,844 um2
Wire length                  417,402 um      416,071 um
Power at peak                55.07 mW        54.74 mW
Static drop, VSS             2.397%          2.213%
Static drop, VDD             2.052%          1.811%
===========================  ==============  ==============

Not run: the release run, ``make ir-maps`` for r13, ``make census``, and the
hold ECO for the miss above.
