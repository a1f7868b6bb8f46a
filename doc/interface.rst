.. ===========================================================================
.. interface.rst    Brayer-ILP port and register behaviour
.. ===========================================================================

==============================
Brayer-ILP interface datasheet
==============================

1 Design
========

Brayer-ILP sits between the reconstruction stage on its west edge and the mode
decision on its east edge. Base samples and base MB information come in on two
valid/ready streams, the mode decision requests each enhancement MB and
receives it as 24 prediction beats, and an AXI4-Lite slave on the south edge
holds the registers. The ports are listed in section 2 of the specification,
the registers in section 3 and the data formats in section 4. This datasheet
gives the behaviour at those ports that the neighbouring blocks and the
testbench can rely on.

The interfaces, their clocks and the blocks on the other side are listed below.

====================  ============================================  ============  ===========================
Interface             Ports                                         Clock         Other side
====================  ============================================  ============  ===========================
Base samples          base_valid, base_ready, base_data, base_tag   clk           Reconstruction stage
Base MB information   info_valid, info_ready, info_data             clk           Reconstruction stage
Requests              req_valid, req_ready, req_mb_x, req_mb_y      clk           Mode decision
Predictions           pred_valid, pred_ready, pred_texture,         clk           Mode decision
                      pred_residual, pred_flags
AXI4-Lite             axi_*                                         cfg_clk       Configuration master
Phase and interrupt   cfg_phase, cfg_irq                            clk, cfg_clk  Configuration master
Test                  test_mode, scan_en, scan_in, scan_out         scan_clk      Tester
Clock and resets      clk, rst_n, cfg_rst_n                         (none)        Clock and reset controller
====================  ============================================  ============  ===========================

Every port with a budget is registered next to its pin. The budgets below are
the parts of the clock period used outside the block, counted from the mean
clock arrival at the port registers. The outside minimum is 0 ns for every
port.

================  =========  ============  ============  ======================
Ports             Clock      Outside, in   Outside, out  Modes
================  =========  ============  ============  ======================
base_*, info_*    clk        0.40 ns       0.40 ns       func, mbist, capture
req_*, pred_*     clk        0.55 ns       0.55 ns       func, mbist, capture
axi_*, cfg_irq    cfg_clk    1.0 ns        1.0 ns        func, mbist, capture
All ports         scan_clk   1.0 ns        1.0 ns        shift
================  =========  ============  ============  ======================

The reset pins are asynchronous. ``test_mode`` and ``scan_en`` are tied low in
func and mbist. ``cfg_phase`` is driven from the divider flip-flop and must leave
the block within 0.50 ns of the ``clk`` edge in func, mbist and capture, so that
the AXI4-Lite master can align to it.

2 Handshakes
============

The base sample, base information, request and prediction interfaces use one
set of valid/ready rules. A transfer takes place at a rising edge of ``clk`` at
which valid and ready are both high. The rules below bind the block and its
neighbours alike. The AXI4-Lite channels follow the same rules on ``cfg_clk``.

=========  ==========================================================================================
Side       Rule
=========  ==========================================================================================
Sender     Raises valid when it has a transfer, without waiting for ready.
Sender     Keeps valid high and the payload unchanged from the cycle in which valid rises until the
           transfer.
Receiver   May hold ready low for any number of cycles, and may raise or drop it whether valid is
           high or not.
Block      Drives each ready and valid output from a register next to its pin, so no output depends
           on an input in the same cycle.
Block      Withdraws a valid without a transfer only when its logic enters reset (sections 11 and
           12).
=========  ==========================================================================================

3 Base samples
==============

The reconstruction stage sends each base MB as 96 beats in the format of
section 4.1 of the specification, one beat a cycle at most. A source that keeps
``base_valid`` high runs at 96 beats in 98 cycles until the line-buffer window
is full. Inside a base MB only a reset or a memory test holds ``base_ready``
low. The conditions that hold it low are listed below.

============  ======================================================================================
Condition     Holds base_ready low
============  ======================================================================================
Window        While the line-buffer slot of the next base MB (n mod 128) still holds a base MB that
              is not released (specification section 6.1).
MB end        For two cycles after the last beat of each base MB.
Picture       While the next base MB belongs to the picture after the next one, counted from the
              picture of the newest job released to the paths. Before the first job after a core
              reset or a memory test, only picture 0 is taken. At most two pictures are in the
              block, so a picture of fewer than 64 base MBs does not fill the window.
Reset         From one cycle before the datapath enters a core reset to one cycle after it leaves
              (section 11.2).
Memory test   During a memory test, at the edges given in section 12.
============  ======================================================================================

The rules of this interface are listed below.

========  ============================================================================================
Side      Rule
========  ============================================================================================
Source    Sends 96 beats an MB in the order of specification section 4.1, base MBs in raster order,
          and one picture after another.
Source    May stop after the last base MB of a picture, for any time. The block answers every
          enhancement MB of the pictures it has taken, and a later picture continues the stream. The
          rate of section 5 applies again from that picture's first base MB.
Source    Sends exactly BASE_WIDTH x BASE_HEIGHT base MBs in each picture, as set in the picture's
          latched configuration (section 8.2).
Source    Sets tag bit 2 on beat 0 of each MB only. Tag bits 0 and 1 are the same on all 96 beats of
          an MB and equal bits 0 and 1 of its information word.
Source    Keeps intra samples in 0 to 255 and inter samples in -256 to 255.
Source    Meets the rate of section 5.
Source    Starts with beat 0 of base MB (0, 0) of a new picture after a core reset or a memory test.
Block     Holds base_ready high except under the conditions of the previous table.
Block     Stores each accepted beat at the position given by the count of accepted beats. A beat whose
          tag bit 2 disagrees with that count sets FRAMING_ERROR and is stored as counted. The count
          is not realigned, so recovery needs a core reset.
========  ============================================================================================

4 Base MB information
=====================

One information word is sent for each base MB, in the format of section 4.2 of
the specification. The word and the samples of an MB travel independently, and
either may come first. ``info_ready`` is held by the same window as
``base_ready``, so the information stream can run ahead of the samples only
within the 128 line-buffer slots. The rules of this interface are listed below.

========  ============================================================================================
Side      Rule
========  ============================================================================================
Source    Sends one word for each base MB, in the order of the MBs.
Source    Drives bits 31:2 to 0. The block ignores them.
Source    Meets the rate of section 5 on this stream as well.
Block     Holds info_ready high except in the window, picture, reset and memory-test conditions of
          section 3, and for two cycles after each accepted word.
Block     Uses an MB once its 96 beats and its word are both in, whichever comes last.
========  ============================================================================================

5 Source rate and throughput
============================

The block keeps pace with the mode decision only if base MBs arrive fast enough
while it can take them, because a base row stays resident until its last sweep
and the next row has to arrive during that sweep (specification section 6.2).
The source must be ready to start each base MB, its 96 beats and its
information word, no later than the number of cycles below after the first beat
of the previous one. Where ``base_ready`` holds it back, it goes on as soon as
``base_ready`` rises.

======  ======  ============================
RATIO   Ratio   Cycles per base MB, at most
======  ======  ============================
0       2       253
1       1.5     190
======  ======  ============================

Where the source does not stop between pictures (section 3), the condition
holds across the picture boundary. The last base row of a picture is released
column by column during its last sweep, so the first row of the next picture
arrives at the same rate as any other.

The figures that the block delivers in return are given below. They are the
figures measured by the testbench.

==============  ======================================  ==================================================
Figure          Condition                               Value
==============  ======================================  ==================================================
mb_cycles       Source at one beat a cycle, pred_ready  384 / LANES = 96 cycles an MB over each enhancement
                high, next request always waiting       row, at either ratio. The rows that wait for the
                                                        first base rows after a start (row 0 at ratio 2,
                                                        rows 0 and 1 at ratio 1.5) follow the source
                                                        instead.
row_mb_cycles   Source at the rate of the table above,  At most 128 cycles an MB, averaged over each
                one request every 128 cycles            enhancement row. Each row is timed from the last
                                                        beat of the row before it. The first row after a
                                                        core reset, a memory test or a pause of the
                                                        source is timed from the first beat of its first
                                                        response.
Latency         Head MB complete, no earlier response   pred_valid high with beat 0 at most 8 cycles after
                outstanding                             the edge that accepts the request
==============  ======================================  ==================================================

The ten tile slots hold finished MBs ahead of the requests and absorb up to
1,280 cycles of variation inside an enhancement row.

6 Requests
==========

The mode decision requests each enhancement MB by its column and row on
``req_mb_x`` and ``req_mb_y``. Requests are answered in the order they are
accepted, and the block holds at most one request beside the one it is
answering. The rules of this interface are listed below.

==============  ======================================================================================
Side            Rule
==============  ======================================================================================
Mode decision   Requests enhancement MBs in raster order, one request for each MB, and carries on into
                the next picture at MB (0, 0).
Mode decision   Requests MB (0, 0) of a new picture first after a core reset or a memory test.
Mode decision   Takes all 24 beats of each response. A request cannot be withdrawn once accepted.
Mode decision   May send the next request before the current response ends, which is how the request
                latency is hidden.
Block           Answers each accepted request with the 24 beats of the head MB (the oldest enhancement
                MB not yet sent), once that MB is complete in the tile buffers.
Block           Holds one request beside the one it is answering. req_ready is low while two accepted
                requests are outstanding and rises after beat 23 of the older one is transferred.
Block           Numbers the accepted requests from 0 after a core reset or a memory test. Bits 17:14
                of pred_flags carry the low four bits of the number of the request being answered.
Block           Compares req_mb_x and req_mb_y with the head MB. A request that names another MB is
                answered with the head MB, bit 13 of pred_flags is set in all 24 beats, and
                REQUEST_ERROR is set. The head moves on as after a correct request.
==============  ======================================================================================

7 Predictions
=============

A response is 24 beats in the format of section 4.3 of the specification. The
rules of this interface are listed below.

==============  ======================================================================================
Side            Rule
==============  ======================================================================================
Block           Sends the 24 beats of one response in order, beat index 0 to 23 in bits 12:8 of
                pred_flags, with no beat of another MB between them. pred_valid may be low between
                beats.
Block           Holds pred_valid and every bit of pred_texture, pred_residual and pred_flags while
                pred_ready is low.
Block           Sends 0 for every sample of a quadrant whose availability flag is 0, in that path.
Mode decision   May hold pred_ready low for any number of cycles. Nothing is lost (section 13, case
                10).
Mode decision   Discards a response that was cut short by a core reset or a memory test.
==============  ======================================================================================

8 AXI4-Lite and registers
=========================

8.1 Access rules
----------------

The AXI4-Lite slave runs on ``cfg_clk``, which rises at every other ``clk``
edge. The master must run on the same divided clock, aligned by ``cfg_phase``
(section 9). The rules of this interface are listed below.

========  ============================================================================================
Side      Rule
========  ============================================================================================
Master    Changes its AXI4-Lite outputs only at cfg_clk edges, which are the clk edges that end a
          cycle in which cfg_phase is high, and samples the block's outputs only at those edges.
Master    Uses 32-bit accesses with axi_wstrb 1111.
Master    Reissues any access that is outstanding when a configuration reset starts, once the readies
          have risen.
Block     Accepts AW and W in either order or on the same edge. The write is done once both are in.
Block     Takes one write and one read at a time. axi_awready and axi_wready stay low from the
          transfer on their channel until the B transfer, and axi_arready stays low from the AR
          transfer until the R transfer.
Block     Raises axi_bvalid within two cfg_clk cycles of the edge that completes the write, and
          axi_rvalid within two cfg_clk cycles of the AR transfer. It holds each with its payload
          until the master is ready.
Block     Decodes axi_awaddr and axi_araddr bits 11:2 and ignores bits 1:0, axi_awprot and axi_arprot.
Block     Answers an unmapped address, or a write with axi_wstrb other than 1111, with SLVERR. Such a
          write changes nothing, and such a read returns 0.
Block     Answers a write to a read-only register with OKAY and ignores it.
========  ============================================================================================

8.2 Registers
-------------

The register map is given in section 3 of the specification. The reset values
and the behaviour that is not obvious from the map are given below. A
configuration reset restores the reset values, and a core reset leaves every
register as it is.

==============  =====================  ======================================================================
Register        Reset value            Behaviour
==============  =====================  ======================================================================
CAPABILITY      0x010A_8000 + LANES    Constant, 0x010A_8004 at LANES 4.
PICTURE         0x8744_7800            Read back as written, reserved bits as 0. A picture takes the value
                                       that PICTURE holds after the clk edge that accepts its first beat or
                                       information word, so a write completed on that edge applies to it.
STATUS          (live)                 CORE_RESET is 1 while the datapath is held in reset, by a core reset
                                       or by a memory test. BIST_RUNNING is 1 while a test runs.
IRQ_STATUS      0x0000_0000            A bit is set by its event at the next cfg_clk edge and cleared by
                                       writing 1 to it. An event on the edge of the clearing write leaves the
                                       bit set.
IRQ_ENABLE      0x0000_0000            Bits 2:0 read back as written, bits 31:3 as 0.
BIST_CONTROL    0x0000_0000            Writing 1 to START starts a test, unless a test runs, when the write
                                       has no effect. A test started while the core reset is asserted runs
                                       as in case 17 (section 13). START reads 1 while the test runs.
BIST_RESULT     0x0000_0000            Cleared when a test starts. DONE, FAIL and the failing memory mask are
                                       set when it ends.
==============  =====================  ======================================================================

9 cfg_phase and cfg_irq
=======================

``cfg_phase`` is high in each core cycle that ends with a ``cfg_clk`` edge. A
master on ``clk`` derives its own clock enable from it and keeps that alignment
for as long as the block keeps the rhythm. The behaviour of ``cfg_phase`` and
``cfg_clk`` in each state is listed below.

==========================  ==================================  ==================================================
State                       cfg_phase                           cfg_clk
==========================  ==================================  ==================================================
Running                     Alternates 1 and 0 each clk cycle   Rises at the end of each cycle in which cfg_phase
                                                                is 1
Core reset alone            Keeps its rhythm                    Keeps its rhythm
Configuration reset alone   Keeps its rhythm                    Keeps its rhythm
Both resets asserted        0                                   Gate held open, rises on every clk edge
Memory test                 Keeps its rhythm                    Keeps its rhythm
==========================  ==================================  ==================================================

After both resets have been asserted together, the master must realign to
``cfg_phase`` before its first access. Outside that case the rhythm is not
disturbed.

``cfg_irq`` is a level, high while any bit of IRQ_STATUS AND IRQ_ENABLE is set.
It changes only after ``cfg_clk`` edges and follows a change of either register
by at most one ``cfg_clk`` cycle. It is low during a configuration reset.

10 Test pins
============

The test pins select the mode together with the BIST register (specification
section 10.4). Each ``scan_in`` and ``scan_out`` passes through an AND with
``scan_en`` at its pin, so the pins are constant and untimed outside shift. The
pins in each mode are listed below.

============  ==========  ========  ======================================================================
Mode          test_mode   scan_en   Test pins
============  ==========  ========  ======================================================================
func, mbist   0           0         scan_in is ignored, scan_out is 0.
shift         1           1         scan_in feeds the 16 chains and scan_out shows their ends, on scan_clk
                                    at port clk (10 ns). Clock gates are open.
capture       1           0         scan_in is ignored, scan_out is 0. clk runs at speed. The reset pins
                                    reach the logic without synchronizers.
============  ==========  ========  ======================================================================

The rules for the test pins are listed below.

========  ============================================================================================
Side      Rule
========  ============================================================================================
System    Ties test_mode and scan_en to 0 in functional use.
Tester    Changes test_mode only while clk is stopped or both resets are asserted.
Tester    Drives rst_n and cfg_rst_n as synchronous inputs while test_mode is 1, because the
          synchronizers are bypassed.
Tester    Allows for the inversion at each stage of a chain (SDFH has only an inverted output).
========  ============================================================================================

11 Clocks and resets
====================

11.1 Clock and reset pins
-------------------------

The block takes one clock, ``clk``, and two reset pins. The rules for them are
listed below.

========  ============================================================================================
Side      Rule
========  ============================================================================================
System    Runs clk at 1.0 GHz or slower, whenever either reset is released and during every reset
          pulse.
System    Holds rst_n and cfg_rst_n low for at least four clk cycles each time. Either can be asserted
          alone, and both together.
System    Treats cfg_rst_n as the reset of the configuration master too, or makes the master reissue
          its outstanding accesses.
Block     Synchronizes each reset pin with two stages on clk. Assertion and release are both
          asynchronous at the pin.
========  ============================================================================================

11.2 Core reset
---------------

A core reset clears the datapath, the line-buffer and tile occupancy and the
request count. The ready ports are cleared from the second synchronizer stage,
and the datapath is reset from a third register one cycle later, so no port
accepts a transfer that the reset then loses unseen. No logic uses the first
stage. The sequence is given below, where A is the ``clk`` edge at which the
second stage is first set and B the edge at which it is first clear. A is the
second ``clk`` edge after the pin falls, or the third if the first stage
resolves late, and B is related to the rising pin in the same way.

==========  ========================================================  ========================================
clk edge    Core ports                                                Datapath
==========  ========================================================  ========================================
A           Second synchronizer stage set. Readies still high for     Running
            one cycle.
A + 1       base_ready, info_ready and req_ready fall. They were      Third register set
            high in the cycle before, so this is the last edge that
            can accept a transfer.
A + 2       pred_valid falls. A transfer accepted at A + 1 is         Reset values taken
            dropped.
B           Second synchronizer stage clear                           In reset
B + 1       Readies still low                                         Third register clear, so the datapath
                                                                      leaves reset
B + 2       Readies may rise. First transfer at B + 3.                Running
==========  ========================================================  ========================================

The configuration registers, IRQ_STATUS, ``cfg_phase`` and ``cfg_clk`` are not
affected. After the reset the block expects a new picture and a request for its
MB (0, 0) with tag 0.

11.3 Configuration reset
------------------------

The configuration reset has two synchronizer stages on ``clk`` and its third
register on ``cfg_clk``, so the configuration logic sees its reset on at least
two ``cfg_clk`` edges. The divider and the clock gate keep running during a
configuration reset alone. The sequence is given below, where C is the first
``cfg_clk`` edge after the second stage is set and D the first ``cfg_clk`` edge
after it is clear.

=============  ======================================================  ========================================
cfg_clk edge   AXI4-Lite ports                                         Configuration logic
=============  ======================================================  ========================================
C              Readies and valids fall. They were high in the cycle    Third register set
               before, so this is the last edge that can accept a
               transfer.
C + 1          Held low                                                Reset values taken
D              Held low                                                Third register clear, so the logic
                                                                       leaves reset
D + 1          Readies may rise                                        Running
=============  ======================================================  ========================================

The core ports are not affected. A picture in flight keeps its latched
configuration.

12 Memory BIST
==============

A memory test is started by writing 1 to BIST_CONTROL.START (specification
section 10.3). Seen from the core ports it behaves as a core reset, and the
picture in flight is lost. The sequence is given below, where S is the ``clk``
edge at which START becomes 1 and E the edge at which the test ends. The test
takes 20,484 cycles from S to BIST_RESULT.DONE, so E is S + 20,484.

==========  ========================================================  ========================================
clk edge    Core ports                                                Datapath and registers
==========  ========================================================  ========================================
S           Readies still high for two cycles                         START and STATUS.BIST_RUNNING read 1
S + 2       base_ready, info_ready and req_ready fall. This is the    Running
            last edge that can accept a transfer.
S + 3       pred_valid falls. A transfer accepted at S + 2 is         Reset values taken
            dropped.
E           Readies still low                                         Test ends. BIST_RESULT is set, and START
                                                                      and STATUS.BIST_RUNNING read 0.
E + 1       Readies still low                                         Leaves reset
E + 2       Readies still low                                         IRQ_STATUS.BIST_DONE set (cfg_clk edge
                                                                      S + 20,486)
E + 3       Readies rise. First transfer at E + 4.                    Running
==========  ========================================================  ========================================

After the test the block expects a new picture, as after a core reset. The
AXI4-Lite slave, ``cfg_phase`` and ``cfg_irq`` keep working during the test.

13 Concurrent cases
===================

The outcome of each pair of events that can meet at the ports is given below.
Where the order is free, either order gives the same result.

=====  ========================================  ================================================================
Case   Situation                                 Outcome
=====  ========================================  ================================================================
1      Intake write and texture or residual      The read wins while the bank's write queue of two words has room.
       read on one line-buffer bank in one       The word waits there and is written in the first cycle without a
       cycle                                     read of that bank. A full queue writes its oldest word first. The
                                                 texture pass's reads wait while any queue is full, and the
                                                 residual path's while the queue of one of its banks is full.
                                                 The intake is never held, and the rates of section 5 hold.
2      Request for an MB that is still being     The request is held, and beat 0 follows once the MB is complete
       computed or whose base MBs are still      in the tile buffers. Nothing is sent early.
       being written
3      AXI4-Lite write and read of one register  The read returns the value before the write.
       accepted on one cfg_clk edge
4      Memory test started during traffic        Core readies fall at the second clk edge after START becomes
                                                 1, and the datapath takes its reset at the third (section 12).
                                                 The picture in flight is lost. After the test the block
                                                 restarts at a picture start, and the source and the mode
                                                 decision must start a new picture.
5      PICTURE written in mid-picture            The picture in flight keeps its latched copy. The new value
                                                 takes effect from the next picture.
6      PICTURE written at the clk edge that      The picture takes the value written.
       accepts a picture's first beat or word
7      Core reset during a base, information or  A transfer is accepted only while the ready is high. The ready
       request transfer                          falls one cycle before the datapath enters reset, so a transfer
                                                 accepted in that last cycle is dropped with the picture in
                                                 flight.
8      Core reset during a response              pred_valid falls when the datapath enters reset. Beats
                                                 transferred up to that edge belong to an MB that is never
                                                 completed.
9      Configuration reset during an AXI4-Lite   The readies and valids fall one cfg_clk cycle before the logic
       access                                    enters reset. An access in flight, including one accepted on the
                                                 last edge, gets no response and is lost. The master must reissue
                                                 it after the readies rise.
10     pred_ready low during a response          The beat and pred_valid hold, and req_ready falls once two
                                                 requests are outstanding. Finished MBs fill the ten tile slots,
                                                 then the tracker stops releasing jobs, the line-buffer window
                                                 fills and base_ready and info_ready fall. Nothing is lost or
                                                 reordered.
11     Request that names another MB             Answered with the head MB, bit 13 of pred_flags set in its 24
                                                 beats, REQUEST_ERROR set. The next request is compared with the
                                                 next head MB.
12     W1C write of an IRQ_STATUS bit and its    The bit stays set, and so does cfg_irq if the bit is enabled.
       event on the same cfg_clk edge
13     REQUEST_ERROR and FRAMING_ERROR events    Both bits are set.
       on the same cfg_clk edge
14     Configuration reset during core traffic   Core ports are not affected. The picture in flight keeps its
                                                 latched configuration, and the next picture takes the reset
                                                 value of PICTURE unless it is written again. Core events during
                                                 the reset are lost.
15     Core reset during an AXI4-Lite access     The access completes. STATUS.CORE_RESET reads 1.
16     Both resets together                      Each domain behaves as in cases 7, 8 and 9. cfg_phase is 0 and
                                                 cfg_clk pulses on every clk edge while both are asserted, and
                                                 the master realigns after the release.
17     Core or configuration reset while a test  A configuration reset aborts the test. BIST_DONE is not set,
       runs                                      BIST_RESULT.DONE stays 0, and the test must be started again.
                                                 The datapath then leaves reset at clk edge C + 2 (section
                                                 11.3), and the core readies rise at C + 4, so the first
                                                 transfer is at C + 5, or later as after a core reset while
                                                 rst_n is low. A core reset does not stop the test, and the
                                                 datapath stays in reset until the test ends or the reset pin
                                                 is released, whichever is later.
18     START written while a test runs           No effect.
19     Base beat and information word of one MB  The order is free, including the same edge.
20     AW and W transfers of one write           The order is free, including the same edge.
21     Request accepted on the edge that         Allowed. The new request is handled as in case 2, or answered
       transfers beat 23 of the previous         within the latency of section 5 if its MB is complete.
       response
=====  ========================================  ================================================================
