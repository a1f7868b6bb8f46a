.. ===========================================================================
.. r08_eco.rst    Tie cells beside their loads, nets split by position
.. ===========================================================================

==========================================================
Run r08: tie cells beside their loads, nets split by place
==========================================================

1 What was run
==============

Run r07 left one weakness: the tie-low net ``_065063_`` reached 15 flop and
buffer inputs across the die, from (44, 3) to (179, 131) um, through one
buffer at their centre, and met the 0.32 ns slew limit only once that buffer
was an SLVT cell. Grouping loads by count alone cannot shorten a net that
crosses the die. Run r08 changes the electrical pass of ``flow/eco_hold.tcl``
in two ways:

* ``repair_tie_fanout`` on every TIE* master in the design puts a tie cell
  beside each load, so that no constant has a long wire;
* a slow net's loads are split by position (``load_groups`` in
  ``flow/eco_common.tcl``): the group is halved at the median of the longer
  side of its box until it has at most 24 loads and a half perimeter of at
  most 80 um, and each group gets a buffer.

The ECO stages also share one reader of a routed stage (``read_routed_stage``:
the SPEF before the SDC) and one parser of the slew report
(``slew_violator_nets``), which stops on a ``(VIOLATED)`` line that it cannot
parse.

The whole flow was run from an empty build folder on commit 2440621 with
``make gds THREADS=8`` (the machine of the earlier runs had been replaced), then
``signoff run signoff/brayer_ilp.toml --record -j 14``.

2 Flow
======

Stage times (``build/flow/logs/times.txt``): synthesis 193 s, global placement
459 s, clock tree 183 s, global route 338 s, detailed route 2,165 s, electrical
pass 1,373 s, mbist hold 60 s, shift hold 1,777 s, slew stage 30 s.

The DEF written from ``6_detail_place.odb`` and from ``8_global_route.odb``
has the same MD5 sum (aee9ca49... and b5261656...) as the DEF written from the
same stages of the build of commit 1e877ef on the earlier machine, so the
flow repeats exactly through global route.

Electrical pass (``build/flow/logs/eco_electrical.log``)::

    clock leaf buffers: 2
    [INFO RSZ-0042] Inserted 4 tie TIEHIx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 15 tie TIELOx1_ASAP7_75t_L instances.
    slew: net net5516, 81 loads in 4 groups
    nets routed again: 60

The router's violations fell 71, 39, 34, 0. The mbist hold pass read -14.44 ps
at 154 endpoints and added 144 buffers; the shift pass read -30.36 ps at 69
endpoints and added 186, and the router's violations fell 248, 42, 32, 1, 1, 0.
The slew stage (``flow/eco_slew.tcl``) found no net over the limit at SS and
changed nothing; it stays as the last slew check before finishing.

The project's floorplan check on ``final.odb`` passed every item:
utilization 52.8%, SLVT 5,310 of 71,594 cells (7.4%), pins on their edges,
macro orientations, signal wires on M2 to M7.

Twelve scan flops have a tie cell on their D input in the final netlist (a
script over the tie cells' output nets of ``9_5_eco_slew.odb``):
``u_texture_h.lane1_select_q`` bits 7, 9, 10 and 19 (high) and 39 and 45
(low), ``u_texture_v.tap_coefficient_q`` bits 2, 17 and 20 (low), and
``u_residual.window_offset`` bits 0 to 2 (low, the offset of lane 0). They
hold constants of the arithmetic; ``lane1_select_q`` stands in an
``always_ff`` with ``(* keep *)`` in ``brayer_texture_h``. They cost area only.

3 Sign-off
==========

``signoff run signoff/brayer_ilp.toml --record -j 14`` on the final database
and GDS (run r08, 1,656 s)::

    PASS  electrical   25 of 25 items passed, 1091 s
    PASS  slack        72 of 72 items passed, 1094 s
    PASS  ir           2 of 2 items passed, 1356 s
    PASS  routing      6 of 6 items passed, 1646 s
    PASS  clocks       29 of 29 items passed, 1656 s
    SIGNOFF PASS brayer_ilp: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

    hold/shift/SS  0.021778 ns (at least 0), scan_in[9] to
      u_regs.axi_rdata[19]$_SDFFCE_PN0P_/SI
    hold/shift/FF  0.004743 ns (at least 0),
      u_line_buffer.u_lb_bank0.select_q$_DFF_P_/QN to
      u_line_buffer.u_lb_bank0.u_macro/addr_in[8]

Its size check counted the synthesized logic cells, as in run r06::

    cells  62469 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

``runs/signoff.csv`` holds its figures.

4 Figures
=========

==========================  =====================  =====================
Figure                      r07c                   r08
==========================  =====================  =====================
Setup slack, worst (SS)     +6.9 ps                +6.4 ps
Hold slack, worst           +4.7 ps (FF)           +4.7 ps (FF)
Hold slack in shift at SS   +21.4 ps               +21.8 ps
Slew over 0.32 ns           none                   none
SLVT cells for slew         1                      none
Power on the workload       53.98 mW               53.98 mW (estimate)
Static IR drop, VSS         2.18%                  2.18% (estimate)
Static IR drop, VDD         1.83%                  1.83% (estimate)
Cells                       71,579                 71,594
Cell area                   9,779.72 um2           9,780.29 um2
Wire                        416,109 um             415,575 um
==========================  =====================  =====================

``r08_routed.png`` shows the routed block before fill, and ``r08_ir_vdd.png``
and ``r08_ir_vss.png`` the static drop from run r08's voltage tables
(1,042,622 nodes each), drawn by ``scripts/ir_map.py``.

5 Not checked
=============

``make views`` was not run again on this build, so the committed hand-off
views are those of run r07's database. The scan flush, the four-state reset
check and the bump check were not run on this build outside CI, which runs
them. Timing, power and IR figures rest on the typical-only fakeram views, so
they are estimates.
