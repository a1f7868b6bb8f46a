.. ===========================================================================
.. r06_signoff.rst    Rebuilt block and the first whole sign-off run
.. ===========================================================================

=====================================================
Run r06: rebuilt block and the first whole sign-off
=====================================================

1 What was run
==============

The block was built again from synthesis by ``make`` at 8 threads, with the
changes that the reports of runs r05 and r05b called for:

* a keep attribute on each SRAM wrapper's BIST select register, packed address
  arrays in the line buffer and a keep attribute on the horizontal texture
  pass's lane registers (specification section 14.3);
* repair in mbist mode, which times the func paths and the BIST multiplexers;
* a buffer at every port, scan_en and test_mode by ``insert_buffer``, before
  design repair;
* a second hold pass in shift mode;
* eight rows of cuts in the supply via stacks from M5 to M8;
* an ECO stage that reads its timing from a SPEF written by a session of its
  own, so that the database keeps the router's patches;
* a DEF copy for the GDS stream without the router's short end points.

The stages and their figures are listed below.

=================  ========  ===================================================
Stage              Time (s)  Result
=================  ========  ===================================================
synthesis          409       67,967 cells, 35,164 um2
global placement   860
clock tree         402       setup -21.1 ps after repair (placement parasitics)
hold (mbist, FF)   86        3,353 hold buffers, worst hold +3.4 ps
hold (shift, FF)   67        33 hold buffers, worst hold +5.0 ps
global route       734       0 overflow, setup -26.9 ps and -95.3 ps TNS after
                             repair
detailed route     5,243     0 violations after the last iteration
ECO                153       +11.1 ps setup at SS in mbist from the SPEF, so no
                             repair
finish, GDS        99        961,998 fillers; no path joined by the DEF reader
=================  ========  ===================================================

The project's floorplan check on ``final.odb`` first stopped at its last item,
wire_layers, which called a method that routed wires do not have; every item
before it passed: utilization 52.7% of the core less the keep-out, SLVT 5,310
of 71,225 cells (7.5%), pins on their edges, macro orientations, signal pins
on M2 to M7. With the item rewritten to walk each wire's segments and patches,
the check passed every item on ``final.odb`` and failed wire_layers on a copy
with one signal wire on M8 (``tests/cases/bad_routed.tcl``). The rest of
``make signoff-scripts`` passed on this build: the four-state reset check
(816 edges, 11 controls known), the scan shift flush through all 16 chains of
630 or 631 flops (679 cycles), and the bump feed points against the grid.

2 Sign-off
==========

``signoff run signoff/brayer_ilp.toml --record -j 14`` judged the final
database and the first GDS of this build in all four modes at SS, TT and FF,
and wrote runs/signoff.csv. Its verdict was SIGNOFF FAIL, with 23 checks passed, lvs, slack,
clocks and electrical failed, and drc open. The checks and their
results are listed below; "pass" means every item passed.

====================  ========  ===============================================
Check                 Result    Note
====================  ========  ===============================================
lock, design, size    pass      synth_cells 67,955, logic_cells 62,469
bench, coverage       pass      lines 96.9%, branches 94.2%
mutants               pass      93.3% of all, 90.0% of control
gatesim, equiv        pass
rtl                   pass      87 of 32,194 points on 20,000 random cycles
structure, crossings  pass
placement, grid       pass
macros                pass
routing               pass      0 router violations, 415,298 um of wire
power, ir             pass      53.96 mW; drop 2.18% VSS, 1.83% VDD
corners, parasitics   pass
sdc, constrained      pass
exceptions, goals     pass
slack                 fail      hold, section 3
clocks                fail      61.8 ps clock slew at one pin at TT (60)
electrical            fail      slew on one net, scan_out port buffers
lvs                   fail      one M2 piece missing from the first GDS
drc                   open      the same piece (gds/wires); no rule marker
====================  ========  ===============================================

The first GDS had dropped one M2 piece at (37.051, 78.795) um: the DEF copy
for the stream had removed the end point of a wire of one 3 nm segment, which
has no segment before it to cover that metal. With the corrected copy (no
point removed in this DEF) the GDS was streamed again, and run r06b
(``--only lvs,drc`` with ``-D gds=`` that GDS) gave LVS 7 of 7 items passed and DRC
no marker of any judged rule, with only its old pending row failing. The deck ran on 155
of the die's 775 windows, as sign-off draws them; markers of the 16 rules that
the platform's stock blocks break too are not judged.

Lines of the run's output for slack, clocks, routing and the verdict (long
lines wrapped, some failing items left out) read::

    FAIL  slack        66 of 72 items passed, 2106 s
            fail hold/func/FF: -0.014279 ns (at least 0),
              u_tracker.info_wdata[0]$_DFFE_PP_/QN to u_tracker.u_mb_info.u_macro/wd_in[0];
              18 of 21285 endpoints miss, by 0.06754 ns in all
            fail hold/shift/SS: -0.038603 ns (at least 0),
              axi_araddr[3] to u_regs.read_address[3]$_DFF_P_/D;
              56 of 21375 endpoints miss, by 1.178 ns in all
    FAIL  clocks       25 of 29 items passed, 3331 s
            fail slew/func/TT: 61.754 ps (at most 60),
              u_output.request_error$_SDFF_PP0_/CLK; 1 of 10093 pins over
    PASS  routing      6 of 6 items passed, 3187 s
    SIGNOFF FAIL brayer_ilp (not signed off): 23 passed; failed: lvs, slack,
      clocks, electrical; open: drc

3 Failures
==========

Setup is met in every mode at every corner, with the worst slack +7.4 ps at SS in func, mbist and capture.
The misses are listed below, and each is in signoff/pending.

* Hold at FF, -14.3 ps in func, mbist and capture (18 to 20 endpoints, 74.4 ps
  in all), from ``u_tracker.info_wdata[0]`` to the tracker SRAM's ``wd_in[0]``.
  Hold was repaired at FF with a 5 ps margin on placement parasitics; the
  routed wires and the SRAM's 10% early derate took the rest.
* Hold in shift, -38.6 ps at SS (56 endpoints), -32.5 ps at TT and -32.7 ps
  at FF, from ``axi_araddr[3]`` to ``u_regs.read_address[3]``. The register is
  clocked through the configuration clock gate, whose SE is held at 1 in
  shift. The flow's shift hold pass read +5.0 ps at FF and did not repair this
  path. The platform's Liberty puts the condition (ENA) + (!ENA * SE) on the
  gate's clock arc, which sign-off's copy of that Liberty leaves out, so the
  likely cause is that the flow's timing passes no edge through the gate with
  SE held at 1 and leaves these registers untimed. This was not confirmed in a
  flow session.
* Slew, up to 0.349 ns at SS and 0.360 ns at FF against 0.32 ns, at 28 to 36
  pins in every mode, all on the 82-pin net of buffer ``place5516``.

* Clock pin slew, 61.8 ps at TT against 60 ps, at ``u_output.request_error``
  alone of 10,093 clock pins.
* Port buffers: the 16 ``scan_out`` ports are driven by their AND gates with
  no buffer. ``buffer_ports`` left them out, as their AND gates are constant
  under the case analysis of scan_en.

Each of these is for an ECO on the routed database: hold repair at FF and, in
shift, with a Liberty whose clock gate passes the edge; design repair of the
one net and of the clock leaf; a buffer after each scan_out gate; then
incremental routing.

4 Figures
=========

The run's main figures are listed below (runs/signoff.csv holds those that
the record check compares).

==========================  ===============================================
Figure                      Value
==========================  ===============================================
Setup slack, worst          +7.4 ps (func, mbist and capture at SS)
Hold slack, worst           -38.6 ps (shift at SS); -14.3 ps at FF
Clock latency, mean         367 ps at SS
Clock skew                  51 ps; port registers within 28.6 ps of the mean
Clock slew, worst           61.8 ps at TT
Power on the workload       53.96 mW at TT, of which macros 25.66 mW,
                            clock 6.94 mW, leakage 1.65 mW (estimate)
Static IR drop              15.26 mV on VSS (2.18%), 12.78 mV on VDD
                            (1.83%), limit 2.4% (estimate)
Cells                       71,225 placed, 9,753 um2; macros 26,945 um2
Wire                        415,298 um, 706,236 vias
DRC                         0 markers judged; 44,870 in the 16 rules that
                            stock blocks break too
==========================  ===============================================

The IR maps ``r06_ir_vdd.png`` and ``r06_ir_vss.png`` were drawn by
``scripts/ir_map.py`` from the run's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` (1,043,140 nodes each); the worst drop lies in the
channel between the two ping-pong macros. ``r06_routed.png`` shows the routed
block before fill: macros, cells, the M8 and M9 mesh and the keep-out.

5 Not checked
=============

The hand-off views were written by ``make views`` from ``final.odb`` (LEF,
netlist, SPEF, Liberty for SS, TT and FF each in a session of its own, and the
SDC of each mode); their clock-to-output on ``pred_valid`` reads 491, 365 and
293 ps at SS, TT and FF. No view was compared with a later build, as no
[[rebuilt]] entry names them. Timing, power and IR figures rest on the
typical-only fakeram views, so they are estimates.
