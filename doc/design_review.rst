.. ===========================================================================
.. design_review.rst    Review findings on the Brayer-ILP plan
.. ===========================================================================

==============================
Brayer-ILP design review table
==============================

1 Design review
===============

The plan of Brayer-ILP, as set out in the specification, was checked for rate,
reset, configuration, test and physical faults. Each finding is listed with the
case that fails, its severity, the fix and the run that covers it. A serious
finding breaks function, rate or sign-off if left open. A minor finding is a
wrong figure or a missing source that would mislead the implementation. Every
finding below is fixed except D3, which is open. The fixes are part of the specification and of the
interface datasheet (doc/interface.rst).

The runs named in the tables are listed below.

============================  ================================================================================
Name                          Run
============================  ================================================================================
test=NAME                     Testbench run: latency, ratio15, workload, minrate, core_reset, cfg_reset,
                              pictures, bist, axi, backpressure, order or behind. Every run checks each
                              prediction beat, flags included.
signoff run --early           Sign-off of constraints and taps before routing, in all four modes, run in CI.
scripts/check_floorplan.tcl   Floorplan check, run in CI.
model/check_model.py          Checks of the reference model, among them the bank map, the window accounting
                              and the rates.
make minrate2-picture         Full-size ratio-2 testbench run at the minimum source rate, outside CI, with
                              vectors written by the model at run time.
make wide15-picture           Ratio 1.5 testbench run of 120 x 8 base MBs at one base beat a cycle, outside
                              CI, with vectors written by the model at run time.
Run records                   Records of the flow runs, with their reports.
============================  ================================================================================

2 Findings on the plan
======================

The findings on rate, configuration, test, floorplan and sizing are given
below.

=====  =========  ======================================  ========================================  ====================================
Item   Severity   Failing case                            Fix                                       Covered by
=====  =========  ======================================  ========================================  ====================================
R1     Serious    At ratio 1.5 base row 2j stays whole    The interface requires one base MB every  test=minrate (row_mb_cycles at most
                  until sweep 3j + 1 ends, so 112 MBs of  190 cycles or faster while base_ready is  128). Unthrottled runs test=ratio15
                  row 2j + 1 must arrive within that one  high at ratio 1.5 (interface section 5).  (ratio 1.5) and test=workload (ratio
                  sweep of 180 MBs. A source at the                                                 2), each with the bar mb_cycles at
                  picture's average rate stretches the                                              most 384 / LANES. test=behind
                  sweep to about 179 cycles an MB, and                                              (intake_cycles). model/check_model.py
                  the ten tile slots hide only 1,280                                                reproduces the rates.
                  cycles.
R2     Serious    With a two-stage synchronizer a ready   The ready port registers are cleared one  test=core_reset and test=cfg_reset,
                  port is still high on the edge at       cycle before the logic enters reset and   with the reset in mid-traffic. No
                  which the datapath takes its reset      rise no earlier than it leaves.           transfer is accepted from the cycle
                  values, so the sender counts a beat                                               the reset is seen, and an access is
                  that is lost.                                                                     made in the first cycle after the
                                                                                                    readies rise.
R3     Serious    One configuration sample cannot serve   The intake latches the configuration      test=pictures.
                  two pictures in flight.                 with a picture's first base MB. Each
                                                          unit takes that copy when it reaches the
                                                          picture's first MB.
R4     Serious    Memory BIST takes the SRAMs from live   The core datapath is held in reset while  test=bist. The mbist mode of signoff
                  traffic.                                BIST runs, and leaving BIST passes        run --early.
                                                          through that reset to a picture start.
                                                          Each wrapper registers its select, and
                                                          only func holds the select by case
                                                          analysis.
R5     Serious    The scan ports are unconstrained        Each scan_in and scan_out passes through  signoff run --early in all four
                  outside shift.                          an AND with scan_en at its pin and is     modes in CI. Scan shift simulation.
                                                          timed only in shift.
R6     Serious    The line-buffer channels are too        Channels of about 16 um, with the rows    scripts/check_floorplan.tcl in CI.
                  narrow under a rule that does not       tapped by the end caps.                   signoff run --early.
                  apply on ASAP7, where the end caps are
                  the tap cells.
R7     Minor      The flag field has 19 bits for an       No last bit, because beat 23 is the       Beat checks of every bench run.
                  18-bit pred_flags, and the request tag  last. The tag is the low four bits of     test=order for the error bit.
                  has no source.                          the request count.
R8     Minor      The residual path reads up to 72 words  Figure corrected.                         model/check_model.py.
                  an MB at ratio 1.5, not 48.
R9     Minor      Reads win, so a released MB could read  An MB counts as resident only once all    test=behind. Assertion in the
                  a word that is still waiting in the     its words are written.                    tracker.
                  line buffer's write queue.
R10    Minor      The hold buffers at the 1,200 SRAM      LANES is set on synthesized logic cells.  Run records.
                  inputs were left out of the size.       Hold buffers and the clock tree are
                                                          reported apart, and the SRAM clock pins
                                                          are on the register tree after CTS.
R11    Minor      SRAM power is counted twice, as         The power and IR runs read a run-time     Sign-off power figures.
                  fakeram Liberty internal power and as   copy of the fakeram Liberty without
                  the assumed 2.5 and 1.5 mW.             internal power.
=====  =========  ======================================  ========================================  ====================================

3 Findings on resets, clock and sizing
======================================

The findings on reset timing, the configuration clock and the lane count are
given below.

=====  =========  ======================================  ========================================  ====================================
Item   Severity   Failing case                            Fix                                       Covered by
=====  =========  ======================================  ========================================  ====================================
C1     Serious    The ready registers are cleared from a  The ready registers are cleared from the  test=core_reset and test=cfg_reset.
                  synchronizer stage that can be          second stage, and the logic is reset      Metastability is not simulated, so
                  metastable. When rst_n is released      from a third register one cycle later.    the first-stage rule rests on the
                  inside the setup window of the first    No logic uses the first stage.            structure of brayer_clock_reset.
                  stage, the ready and the second stage
                  can disagree. A beat accepted while
                  the logic stays in reset is lost, and
                  every later sample is stored one word
                  out of place.
C2     Serious    At ratio 2 a base source at the         The specification states a minimum        Window check of
                  average rate starves the first row of   source rate at ratio 2, one base MB       model/check_model.py. The model
                  each picture. An enhancement picture    every 253 cycles while base_ready is      computes the minimum rate, and the
                  of 2160 lines has 135 MB rows, so base  high. The last base row of a picture is   specification states it as 253
                  row 67 feeds only sweep 134. The mode   released during its last sweep.           cycles. make minrate2-picture runs
                  decision stalls about 26,000 cycles,                                              the 135 rows and the next picture's
                  of which the tile slots hide 1,280.                                               first eight at that rate, outside
                                                                                                    CI. On the RTL of release 1.3 it
                                                                                                    gave row_mb_cycles 126.58 over row 0
                                                                                                    and 96.00 over every later row,
                                                                                                    across the picture boundary too.
C3     Serious    A configuration reset alone breaks the  The divider and the gate keep running     test=cfg_reset.
                  clock phase that the AXI4-Lite master   during a configuration reset alone. Only
                  relies on. A gate held open makes       while both resets are asserted is the
                  cfg_phase constantly high, or a         phase cleared and the gate held open.
                  cleared divider moves the cfg_clk       The configuration reset's last stage is
                  edges from even to odd core cycles. A   on cfg_clk, and the pins must stay low
                  master with its own aligned divider     for at least four clk cycles.
                  then loses a write.
C4     Serious    The sizing rule can select 3 lanes,     LANES is 4.                               test=minrate at LANES 4
                  which misses the 128-cycle slot at                                                (row_mb_cycles at most 128).
                  ratio 1.5. Each MB then takes 128
                  cycles, the whole slot, and at the
                  minimum source rate row 3j + 1 takes
                  about 132 cycles an MB.
=====  =========  ======================================  ========================================  ====================================

4 Findings on changes 18 and 19
===============================

Changes 18 and 19 of specification section 14.3 (a full write queue writes
first, and ``LANES`` is 4) were reviewed against the requirements, the
specification and the interface datasheet alone. The findings are given below.

=====  =========  ======================================  ========================================  ====================================
Item   Severity   Failing case                            Fix                                       Covered by
=====  =========  ======================================  ========================================  ====================================
D1     Serious    Port 0 now waits for a full queue, and  LANES is 4 (change 19). At four lanes     test=ratio15 and test=workload
                  section 9 leaves the horizontal pass    the waits cost no MB cycle in any rate    (mb_cycles at most 96).
                  2 to 3 cycles of slack at ratio 1.5.    run.                                      make wide15-picture (120 x 8 base
                  Two words of a base MB go to one bank                                             MBs at ratio 1.5), outside CI.
                  in consecutive beats four times (luma
                  lines 12 to 15), and every three-word
                  read of port 0 holds bank 0 or 3, so
                  such a queue fills while both ports
                  read.
D2     Serious    At six lanes the horizontal pass has    LANES is 4, and the top stops at          Elaboration of the top with another
                  no schedule with slack. Its 304         elaboration on any other value.           LANES.
                  samples take at least 51 of the 64
                  cycles, and a wait moves the handover.
D3     Minor      A word of base MB n can wait in its     None in this change. A word waits until   Open. The tracker asserts only the
                  queue while words of MB n + 1 are       its bank has a cycle without a read or    count (a_job_resident). No bench run
                  written to other banks. The written     its queue fills, so the count can pass    has read a word that was still
                  word count then passes 96 (n + 1), so   MB n by at most the words of MB n + 1     queued.
                  MB n counts as resident with a word     sent in that wait. A fix needs a tag of
                  still queued.                           the MB on each entry or a bound on the
                                                          wait with reports delayed by it.
D4     Minor      Interface case 1 said that the reads    Case 1 gives both wait rules and that     Review of the text.
                  wait a cycle and left out that port 0   the intake is never held.
                  waits for any full queue.
D5     Minor      Section 7.3 called port 0 the           Priority dropped. A waiting port 0        Review of the text.
                  priority port, left open whether a      request blocks port 1. read_done
                  waiting port 0 request blocks port 1,   follows the accepted read.
                  and read_done followed an issued read.
D6     Minor      Section 14.3 lacked rows for the new    Rows 18 and 19.                           Review of the text.
                  arbitration and the lane count.
=====  =========  ======================================  ========================================  ====================================
