.. ===========================================================================
.. r05_signoff.rst    First full sign-off run on the routed block
.. ===========================================================================

=================================
Run r05: first full sign-off run
=================================

1 What was run
==============

The routed block of run r04b (detailed route with 0 router violations after
6,943 s, no ECO needed, fill and GDS) was judged by ``signoff run
signoff/brayer_ilp.toml -j 10 --record``, with every check in all four modes.
The database had been written by the clock tree stage before the fix that
names each SRAM clock buffer's net apart from the buffer, so the run read a
copy of ``final.odb`` with those 12 nets renamed (``-D odb=...``), and the GDS
of the build. Timing, power and IR figures rest on the typical-only fakeram
views, so they are estimates.

The project's own floorplan check on ``final.odb`` passed every item
(utilization 52.6% over the core less the keep-out, SLVT 7.8% of 71,068
cells, pins on their edges, macro orientations, signal pins on M2 to M7). The
flow's own extraction in the ECO stage read a worst setup slack of +90.95 ps
at SS, so the ECO made no change.

2 Result by check
=================

The checks that had ended when this record was written are listed below. A
check marked "row" passed every item of its own and failed only the pending
row that the run before it had needed, which is now removed.

====================  ========  ===========================================
Check                 Result    Note
====================  ========  ===========================================
lock, design, size    pass      synth_cells 68,100
bench, coverage       pass      12 runs, coverage bars met
mutants               pass      survivors 5, 26, 92, 96, 110
gatesim               row       12 runs on synthesized and final netlists
equiv                 row       compared with scan_en at 0
structure             row       port bits listed under [[allow]]
crossings             row       all four modes
placement             row       taps and legality
grid                  row       both supply nets
antenna               row       the kit has no antenna rules
lvs                   open      9 M2 wire pieces missing from the GDS
====================  ========  ===========================================

3 Failures
==========

The timing reports of the run (``timing/MODE/CORNER``) had been written for
func, mbist and capture at SS and TT, and for mbist at FF, when this record
was written. Their worst slacks are listed below.

=========  ======  ==============  ==============
Mode       Corner  Setup (ns)      Hold (ns)
=========  ======  ==============  ==============
func       SS      -0.0146         +0.0135
func       TT      +0.1179         +0.0041
mbist      SS      -1.7077         +0.0135
mbist      TT      -0.9271         +0.0041
mbist      FF      -0.5076         -0.0133
capture    SS      -1.7077         +0.0135
=========  ======  ==============  ==============

The mbist and capture miss runs from ``u_tile_buffer.u_tile_texture.select_q``
to ``u_tracker.u_mb_info.u_macro``. Each SRAM wrapper registers its own BIST
select, but flat synthesis merged the equal registers into one, which then
drives the BIST multiplexers of all 12 SRAMs across the die. In func the
select is held by case analysis, so the path is not timed there. The fix is
to keep the wrappers' select registers apart in synthesis, which needs a new
synthesis and layout.

The LVS trace found 9 wire pieces on M2 of the database missing from the
GDS, at (190.374, 28.197), (122.556, 37.215), (56.994, 59.517),
(70.674, 63.063) and (46.734, 73.863) um among others. The GDS merge printed a
warning at each of them::

    Warning: Joining path (or parts of it) because of short-edged begin or
    end segments (layer M2 (14/0), first point 192141,28197)

so the DEF reader changed those short M2 paths while streaming.

4 The checks that had not ended (run r05b)
==========================================

The checks of r05 that had not ended were run again on the same database and
GDS by ``signoff run signoff/brayer_ilp.toml --only routing,drc,power,ir,
corners,parasitics,clocks,electrical,rtl,macros,slack,sdc,constrained,
exceptions -j 6``, which took 4,488 s, most of it in routing. Its results are
listed below.

====================  ========  ===============================================
Check                 Result    Note
====================  ========  ===============================================
sdc, constrained      pass
exceptions            pass
macros, corners       row
parasitics, clocks    row
power                 row       53.95 mW at TT on the workload, 25.66 mW of it
                                in the macros (estimate)
ir                    row       worst drop 11.50 mV on VDD (1.64%) and
                                14.73 mV on VSS (2.10%), limit 2.4% (estimate)
slack                 open      as in section 3, and shift hold -77.8 ps at SS
electrical            open      slew up to 387 ns at 10,051 SE pins on the
                                unbuffered scan_en net; 262.5 fF on the one
                                merged BIST select driver
rtl                   open      93 registers and 22 SRAM address pins paired
                                with other RTL registers or with none
routing               open      30,897 markers, 24,346 of them Min_Area on M2
drc                   open      36,050 markers in the 155 sampled windows, and
                                the 9 missing GDS wire pieces
====================  ========  ===============================================

The causes found in the reports are the following.

* Routing and most of DRC: the ECO stage had extracted parasitics and then
  written its database, and extraction drops the router's patches, so the
  final database lacked the router's minimum-area and enclosure patches
  (Min_Area on M2, corner spacing on M2 and M3, V1 enclosure by M2).
* DRC M6.W.2 (247 markers): the supply via stacks from M5 to M8 had M6 pads
  1.5 um tall under the 1.6 um M8 straps, where M6 allows 640 nm.
* Electrical: ``buffer_ports`` leaves out inputs held by case analysis, so the
  scan_en net from its port to the SE pins was never repaired.
* Shift hold: no flow stage repaired hold in shift mode, where cfg_rst_n and
  rst_n are timed on the tester's clock, and their first synchronizer stages
  are clocked 63 ps after the mean arrival that the port budget counts from.
* rtl: synthesis mapped the line buffer's unpacked address arrays as memories
  of three 22-bit rows and named the registers by row, and merged equal lane
  registers of the horizontal texture pass.
* Timing in the ECO stage: the flow read +91 ps on its own in-session
  extraction, while the same SPEF read back gave -14.6 ps as sign-off did, so
  the ECO made no repair.

5 Not checked
=============

Run r05 itself had not ended when this record was written, so it has no
verdict and wrote no runs/signoff.csv; run r05b gives the other checks but no
verdict of the whole set. The database was a copy
with 12 nets renamed, which a rebuild from the committed scripts gives by
itself. The hand-off views were not written. The layout picture
``r05_routed.png`` shows the macros, the keep-out and the filled rows.
