.. ===========================================================================
.. integration.rst    Brayer-ILP views, pins, power and test for the chip
.. ===========================================================================

============================
Brayer-ILP integration notes
============================

1 Design
========

Brayer-ILP is a flat ASAP7 block of 71,305 cells after routing (run r14) and
12 SRAMs on a die of 244.296 x 304.290 um, fixed at the RTL freeze. It is
timed at 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV, and hold is met at FF. The
reconstruction stage connects on the west edge, the mode decision on the east
edge, and the configuration master, clock, resets and tester on the south
edge. No pin stands on the north edge. A 45 x 45 um keep-out at the north-east
corner is left to the chip for the process monitor.

The block draws its supply from bumps on a 50 um grid over an M8 and M9 mesh.
Sign-off run r14 gave SIGNOFF PASS on the block alone, in the four modes func,
mbist, shift and capture at SS, TT and FF. The port behaviour is given in the
Brayer-ILP interface datasheet (``doc/interface.rst``), the register map in
section 3 of the Brayer-ILP inter-layer predictor datasheet
(``doc/specification.rst``) and the register behaviour in section 8.2 of the
interface datasheet. These notes give what the chip needs to place, power, time
and test the block.

2 Hand-off views
================

2.1 Views
---------

``make views`` writes the hand-off views into ``build/views`` from the final
database of the flow (``build/flow/final.odb``) and its GDS. The views are
listed below.

=========================  ============================  ===========================================
File                       View                          Written by
=========================  ============================  ===========================================
brayer_ilp.gds             Layout                        Copy of ``build/flow/final.gds``
brayer_ilp.lef             Abstract                      ``flow/views_abstract.tcl``
brayer_ilp.v               Netlist                       ``flow/views_abstract.tcl``
brayer_ilp.spef            Parasitics of the routed      ``flow/views_abstract.tcl``
                           block
brayer_ilp_SS.lib          Timing model at SS            ``flow/views_timing.tcl``, one session a
brayer_ilp_TT.lib          Timing model at TT            corner
brayer_ilp_FF.lib          Timing model at FF
brayer_ilp_func.sdc        Constraints of each mode      ``flow/views_sdc.tcl``, one session a mode
brayer_ilp_mbist.sdc
brayer_ilp_shift.sdc
brayer_ilp_capture.sdc
=========================  ============================  ===========================================

The SPEF comes from one extraction with the platform's resistance and
capacitance figures, and the timing models and SDC views are written on it. The
netlist keeps the flat instance names of the layout, such as
``u_line_buffer.u_lb_bank0.u_macro``, which the SDC views name.

2.2 Abstract
------------

The LEF abstract gives the signal pins on M4 and M5, the supply pins VDD and
VSS on the M9 straps, and the blockages of the routed layout on each layer as
they are drawn, without bloating a used layer into a whole blockage. The
keep-out is left free on every layer, so the chip may place the process monitor
there and route to it from the north and east die edges.

2.3 Timing models
-----------------

Each Liberty model is written in func mode from the layout and the SPEF at its
corner, with the clock tree propagated, and models the clocks of func, ``clk``
(1.0 ns) and ``cfg_clk`` (2.0 ns). Its arcs are the block's inner part of each
path, from the ``clk`` pin with the clock tree included: setup and hold at
each input and clock-to-output at each output. The mbist, shift and capture
modes have no model and are timed on the netlist with the SPEF and their SDC
views.

The port budgets are not in the models. The tool sets the port delays, port
loads and derates of the constraints aside while it writes a model, so the
arcs carry no OCV derate and the chip's paths to and from the block are
checked against the arcs alone, with the chip's derates. The model is also
written from a copy of the constraints without ``set_driving_cell``, because
the tool would count the driving cell of each input into every arc of that
input. The chip applies its drivers and loads.

The models have no arcs for the AXI4-Lite ports and ``cfg_irq``. The tool
writes arcs only against a clock defined on a port, and ``cfg_clk`` is defined
on the clock gate's output (``u_clock_reset.u_cfg_gate.u_icg/GCLK``). The chip
times those ports on the netlist with the SPEF and ``brayer_ilp_func.sdc``.

The SRAM macros have typical timing at every corner, and the models carry it,
so the arcs of paths through the SRAMs are estimates.

2.4 SDC views
-------------

Each SDC view is written by the timing tool from a session with the final
database, the SPEF and the mode's constraints (``constraints/``), so its
commands hold plain values and need none of the project's Tcl. The derates and
margins of the SDC views are listed below.

=============================  ==================================================
Item                           Value
=============================  ==================================================
OCV derate, cells and wires    0.95 early, 1.05 late
Derate on the SRAM macros      0.90 early, 1.10 late (cell delay)
Clock uncertainty              30 ps setup, 10 ps hold, on each clock
Input driver                   BUFx4_ASAP7_75t_R on each input
Output load                    4 fF on each output
=============================  ==================================================

The modes and their clocks are listed below.

========  ==========  ========  =============================  ========================================
Mode      test_mode   scan_en   Clocks                         Other settings
========  ==========  ========  =============================  ========================================
func      0           0         clk 1.0 ns, cfg_clk 2.0 ns     BIST select of each SRAM wrapper held on
                                                               the functional inputs
mbist     0           0         clk 1.0 ns, cfg_clk 2.0 ns     BIST select left free
shift     1           1         scan_clk 10 ns on port clk     All ports on scan_clk
capture   1           0         clk 1.0 ns, cfg_clk 2.0 ns     Reset synchronizers bypassed
========  ==========  ========  =============================  ========================================

``cfg_clk`` is generated on ``u_clock_reset.u_cfg_gate.u_icg/GCLK`` with edges
1, 2 and 5 of ``clk``, so it rises with every other ``clk`` edge and is high for
half a ``clk`` period.

3 Pins, keep-out and budgets
============================

3.1 Pins
--------

The floorplan places the pins by edge, with at least 0.4 um between pins. The
pins of each edge are listed below, with their ranges along the edge in die
coordinates.

=======  ======  =====  =============================  ============================================
Edge     Layer   Pins   Ports                          Place
=======  ======  =====  =============================  ============================================
West     M4      75     base_*, info_*                 y 88.66 to 133.27 um, between the tracker
                                                       SRAM and the line buffer
East     M4      310    req_*, pred_*                  y 36.99 to 256.29 um, beside the tile
                                                       buffers and up to 3 um below the keep-out
South    M5      151    clk, rst_n, cfg_rst_n, axi_*,  Whole edge
                        cfg_irq, cfg_phase,
                        test_mode, scan_en, scan_*
North    (none)  0      (none)                         No pins
=======  ======  =====  =============================  ============================================

Every port with a budget is registered next to its pin. The west inputs
``base_valid``, ``base_data``, ``base_tag``, ``info_valid`` and ``info_data``
pass through an input register stage at the west pins.

3.2 Keep-out
------------

The keep-out for the process monitor covers 45 x 45 um at the north-east
corner of the die, from x 199.296 to 244.296 um and y 259.290 to 304.290 um.
The block has no cells, metal, pins or bumps inside it. It carries a placement
blockage and routing blockages on M1 to M9 in the layout, the rows stop at its
west edge, and the supply grid stops at its edges. The chip places no bump on
it.

3.3 Budgets
-----------

A budget is the part of the clock period used outside the block, counted from
the mean clock arrival at the block's port registers. The outside minimum is 0
ns for each port, so the chip may drive an input at the clock edge and sample
an output at the clock edge. The budgets are listed below.

===================  ==========  =========  ==========  ======================  ========================
Ports                Clock       Input      Output      Modes                   Other side
===================  ==========  =========  ==========  ======================  ========================
base_*, info_*       clk         400 ps     400 ps      func, mbist, capture    Reconstruction stage
req_*, pred_*        clk         550 ps     550 ps      func, mbist, capture    Mode decision
axi_*, cfg_irq       cfg_clk     1.0 ns     1.0 ns      func, mbist, capture    Configuration master
cfg_phase            clk         (none)     500 ps      func, mbist, capture    Configuration master
All ports            scan_clk    1.0 ns     1.0 ns      shift                   Tester
===================  ==========  =========  ==========  ======================  ========================

The reset pins are bounded to one ``clk`` period from the pin to the first
register, with no hold check. ``test_mode`` and ``scan_en`` are held constant
outside shift, and ``scan_in`` and ``scan_out`` are gated by ``scan_en`` at
their pins, so these pins carry no budget in func, mbist and capture.

The block's clock tree is inside the block. Its mean latency to the port
registers at SS was 345 ps in run r10, with every port register within 15.5 ps
of the mean. The tree has been built again since (runs r11 and r13), and that
mean was not measured apart again.
Its Liberty models hold its own latency in their arcs. For the
budgets to hold as counted, the chip's clock reaches the ``clk`` pin about
that latency ahead of the chip's registers on the other side.

4 Clocks and resets
===================

4.1 Clocks
----------

The block takes one clock, ``clk``, at 1.0 GHz or slower. The configuration
clock ``cfg_clk`` is ``clk`` divided by 2 inside the block: a flip-flop
(``phase``) toggles on every ``clk`` edge and enables a clock gate on ``clk``,
so ``cfg_clk`` rises at the end of each ``clk`` cycle in which ``phase`` is
high. The registers and the AXI4-Lite slave run on ``cfg_clk``.

``cfg_phase`` is the ``phase`` register at a pin. The AXI4-Lite master runs on
``clk`` with a clock enable taken from ``cfg_phase``. It changes its outputs
and samples the block's outputs only at the ``clk`` edges that end a cycle in
which ``cfg_phase`` is high, which are the ``cfg_clk`` edges. The master
aligns its divider to ``cfg_phase`` within half a core cycle, which is the
500 ps output budget of ``cfg_phase``. The access rules and the behaviour of
``cfg_phase`` in each state are given in sections 8.1 and 9 of the interface
datasheet.

``clk`` must run whenever either reset is released and during each reset
pulse, since the reset synchronizers and the configuration registers are
clocked by it.

4.2 Resets
----------

``rst_n`` resets the core and ``cfg_rst_n`` the configuration registers. Both
are asynchronous and active low at the pin, must stay low for at least four
``clk`` cycles, and may be asserted alone or together. Each pin passes through
two synchronizer stages on ``clk``. The second stage drops the ready outputs of
its domain, and a third register one cycle later resets the logic, so a ready
falls one cycle before the logic behind it enters reset and rises one cycle
after the logic leaves it. No transfer is accepted that the reset then loses
unseen. The sequences are listed below. The edges A, B, C and D are those of
sections 11.2 and 11.3 of the interface datasheet.

===================  ===========================  ============================  =============================
Reset                Core ports                   AXI4-Lite ports               cfg_phase and cfg_clk
===================  ===========================  ============================  =============================
rst_n alone          Readies fall at clk edge     Not affected                  Keep their rhythm
                     A + 1, pred_valid at A + 2.
                     Readies may rise at B + 2.
cfg_rst_n alone      Not affected                 Readies and valids fall at    Keep their rhythm
                                                  cfg_clk edge C and may rise
                                                  at D + 1
Both together        As rst_n alone               As cfg_rst_n alone            cfg_phase is 0, and cfg_clk
                                                                                rises on every clk edge
===================  ===========================  ============================  =============================

After both resets have been asserted together, the master realigns to
``cfg_phase`` before its first access. An AXI4-Lite access that is outstanding
when a configuration reset starts gets no response and is reissued by the
master once the readies have risen. The chip therefore resets the master
with ``cfg_rst_n`` or makes it reissue such an access. After a core reset the source starts a new picture
and the mode decision requests its MB (0, 0).

In ``test_mode`` the synchronizers are bypassed, and the tester drives
``rst_n`` and ``cfg_rst_n`` as synchronous inputs.

5 Power
=======

5.1 Grid
--------

Standard cells draw from rails on M1 and M2 in each row. M5 straps tie the
rails to the SRAMs' M4 supply pins and to the mesh, and the mesh of M8 and M9
carries the supply from the bumps. VDD and VSS straps alternate on each layer,
and the M9 straps are the block's supply pins. The layers of the grid are
listed below.

=======  ==========  ========  =============  =================================================
Layer    Direction   Width     Pitch of a     Use
                                net
=======  ==========  ========  =============  =================================================
M1, M2   Horizontal  0.018 um  0.54 um        Rails on the cell rows
M5       Vertical    0.12 um   5.4 um         Straps, 0.072 um apart, to the rails and SRAM pins
M8       Horizontal  1.6 um    21.6 um        Mesh, 2.0 um between VDD and VSS
M9       Vertical    1.6 um    10.8 um        Mesh and supply pins, 2.0 um between VDD and VSS
=======  ==========  ========  =============  =================================================

The M9 straps are centred at x = 8.76 + 10.8k um for VDD and x = 5.16 + 10.8k
um for VSS from the die's lower-left corner. The via stacks from M5 to M8 have
at most eight rows of cuts at a 78 nm pitch, which keeps their M6 pads within
M6's 640 nm maximum width. Each layer of the grid stops at the keep-out's
edge.

5.2 Bumps
---------

The bumps stand on a 50 um grid at (25 + 50i, 25 + 50j) um from the die's
lower-left corner, with 16 um pads. A site is VDD where i + j is even and VSS
where it is odd. The VSS site at (225, 275) um would overlap the keep-out and
is omitted, so the block has 15 VDD and 14 VSS bumps. The bump map is shown
below (x to the right, y up, in um).

=======  ======  ======  ======  ======  ===========
y \\ x   25      75      125     175     225
=======  ======  ======  ======  ======  ===========
275      VSS     VDD     VSS     VDD     (keep-out)
225      VDD     VSS     VDD     VSS     VDD
175      VSS     VDD     VSS     VDD     VSS
125      VDD     VSS     VDD     VSS     VDD
75       VSS     VDD     VSS     VDD     VSS
25       VDD     VSS     VDD     VSS     VDD
=======  ======  ======  ======  ======  ===========

The M9 pitch is less than a pad's width less one strap, so each pad covers at
least one M9 strap of its net, and two at some sites. A bump feeds its net
where those straps run under its pad. ``signoff/brayer_ilp.bumps.toml`` lists
the feed points, 2 um apart along each strap under each pad (189 for VDD and
171 for VSS), and is written from the grid by ``make bumps``.

5.3 Static drop
---------------

The limit is a static drop of 3% of the supply at 1.25 times peak power on
each rail, which is 2.4% at peak power, since static drop is linear in
current. Peak power is the power of the workload run (alternating intra and
inter base MBs of noise, requests back to back from the first to the last),
averaged from its first prediction beat to its last, with each SRAM taken as
active at 2.5 mW for each 2048x39 bank and 1.5 mW for each other macro. Run
r14 measured 54.76 mW on the workload (an estimate).

The block's drop is measured from the bump feed points, each held at the
supply. The drop of the chip's grid, bumps and package up to those points adds
to it, and the sum must stay within the limit. The block's drop and the
share left to the chip at peak power are listed below.

=====  ===============================  ========================================
Rail   Block's drop at peak (run r14)   Left to the chip at the bumps, at peak
=====  ===============================  ========================================
VSS    2.224%                           0.176%
VDD    1.822%                           0.578%
=====  ===============================  ========================================

The worst drop of both rails lies in the 16.2 um channel between the two
ping-pong SRAMs (``u_pingpong0`` and ``u_pingpong1``), at (141, 104) um, at
the hold buffer ``hold7240`` (``runs/r14_ir_vdd.png`` and
``runs/r14_ir_vss.png``). On VSS it leaves the chip 0.176% of the supply
(1.2 mV of 0.7 V) at the VSS bumps over that channel at peak power.
Both macros face the channel with their pins, so the cells that drive and
capture their 256-bit words are dense there, and the macros on either side
leave those cells only the part of the grid inside the channel.

These figures rest on the SRAM views, which have typical timing only, and on
the assumed SRAM power, so they are estimates.

6 Test
======

6.1 Scan
--------

Every flip-flop is a scan flip-flop (SDFH) in one of 16 chains, stitched by
location after placement. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, both on the south edge. Each ``scan_in`` and ``scan_out``
passes through an AND with ``scan_en`` at its pin, so the pins are 0 outside
shift. The flops are split into 16 upright strips of equal count, so the chain
lengths differ by one at most, and release 1.4 stitches 655 or 656 of its
10,485 flops a chain (run r14). SDFH has an inverted output only, so a chain
inverts at every stage. The hold passes after placement put buffers into the
shift paths, 677 cells in run r14's ``final.odb`` against 32 at the stitch.
``make scan-sim-final`` traces every chain of ``final.odb`` from ``scan_in`` to
``scan_out``, holds its flops, order and inversions to the stitch, and shifts
each chain in a simulation of that netlist. On run r14's ``final.odb`` every
chain matched the stitch and shifted in 704 cycles.

The test pins are set for each mode as listed below.

========  ==========  ========  ===================================================================
Mode      test_mode   scan_en   Operation
========  ==========  ========  ===================================================================
shift     1           1         The chains shift on port clk at 10 ns. Clock gates are open.
capture   1           0         clk runs at speed. The reset pins reach the logic without
                                synchronizers.
func,     0           0         Tied off in functional use.
mbist
========  ==========  ========  ===================================================================

``test_mode`` is changed only while ``clk`` is stopped or both resets are
asserted.

6.2 Memory BIST
---------------

A March C- test of all 12 SRAMs, with backgrounds of all zeros and all ones,
is started by writing 1 to BIST_CONTROL.START (offset 0x014). The core ports
behave as in a core reset during the test, and the AXI4-Lite slave keeps
working. Counted from the ``clk`` edge S at which START becomes 1, the core
readies fall at S + 2 and the datapath takes its reset at S + 3. The test ends
at S + 20,484, when BIST_RESULT is set, so the 20,484 cycles run to
BIST_RESULT.DONE. IRQ_STATUS.BIST_DONE is set at the next ``cfg_clk`` edge,
S + 20,486. The datapath leaves reset at S + 20,485 and the readies rise at
S + 20,487, so the first transfer is taken at S + 20,488. STATUS.BIST_RUNNING
(offset 0x008, bit 1) is 1 while the test runs. A configuration reset aborts
it. The result bits are listed below.

==============  =======  ========  =============================================================
Register        Offset   Bits      Meaning
==============  =======  ========  =============================================================
BIST_RESULT     0x018    0         DONE, the test has ended
BIST_RESULT     0x018    1         FAIL, at least one SRAM read back a wrong bit
BIST_RESULT     0x018    21:16     Bit 16 + n set when u_lb_bank<n> failed (n 0 to 5)
BIST_RESULT     0x018    22        u_mb_info failed
BIST_RESULT     0x018    23        u_pingpong0 failed
BIST_RESULT     0x018    24        u_pingpong1 failed
BIST_RESULT     0x018    25        u_tile_texture failed
BIST_RESULT     0x018    26        u_tile_residual failed
BIST_RESULT     0x018    27        u_tile_residual_hi failed
IRQ_STATUS      0x00C    0         BIST_DONE, which raises cfg_irq if IRQ_ENABLE bit 0 is set
==============  =======  ========  =============================================================

BIST_RESULT is cleared when a test starts.

7 Open items
============

7.1 Not signed off at the chip level
------------------------------------

The sign-off judged the block alone, with a BUFx4 driver on each input, 4 fF
on each output, the budgets of section 3.3 outside and an ideal supply at the
bump feed points. The items below are left to the chip:

* Timing of the paths across the boundary with the real drivers, loads and
  clock arrival, including the AXI4-Lite ports, which have no arcs in the
  models.
* The drop of the chip's grid, bumps and package, added to that of section
  5.3.
* DRC, LVS and antenna checks with the block in the chip. The block's DRC
  judged sampled windows of the die (155 of 775 in run r14) and not the 14
  rules that the platform's stock blocks break too. The antenna check did not
  apply in run r14.
* The process monitor in the keep-out and its wiring.
* Scan fault coverage, which run r14 did not judge.

The LEF abstract and the Liberty models are committed in ``views/``, and the
sign-off run holds them to the views just built from the same database.

7.2 Typical-only SRAM views
---------------------------

The SRAM macros are the platform's fakeram views, with typical timing only
(read data 218 ps after the clock, setup and hold 50 ps), timed with a 10%
derate. The figures below rest on them and are estimates:

* Setup at SS and hold at FF on the paths through an SRAM, among them the
  BIST paths of mbist (the worst hold path of the block ends at one,
  ``u_pingpong0`` wd_in[213], +4.0 ps in run r14).
* The SRAM arcs of the timing models at SS, TT and FF.
* The power on the workload (54.76 mW in run r14), with the assumed 2.5 mW and
  1.5 mW for the macros.
* The static drop of section 5.3.
