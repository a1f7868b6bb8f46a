.. ===========================================================================
.. r14_release.rst    Final hold pass on release 1.4's routed block
.. ===========================================================================

===========================================================
Run r14: final hold pass on release 1.4's routed block
===========================================================

1 What was run
==============

Run r14 finishes the layout of release 1.4, whose sign-off run r13 missed hold
at FF on one endpoint. The RTL and constraints are those of 34df4f6, as in
r13. The flow of 38fdfce adds two stages between the slew stage and finish
(``flow/eco_final_hold.tcl``, ``make eco-final-hold``). In r13's build folder,
``make gds THREADS=8`` ran only the new stages, finish and the GDS, since no
earlier stage's inputs had changed in content. Then came ``make views-commit``,
``make signoff-scripts``, the sign-off run with ``--record``, ``make ir-maps
RUN=r14`` and the release run. No RTL, constraint or test changed. A build of
commit 11f7692 from an empty folder gave the same database (section 6).

2 The miss and its cause
========================

Sign-off run r13 ended with::

    FAIL  slack        68 of 72 items passed, 1164 s
            fail hold/func/FF: -0.00359 ns (at least 0), u_texture_h.write_data[213]$_DFF_P_/QN
            to u_pingpong.u_pingpong0.u_macro/wd_in[213]; 1 of 22081 endpoints miss

The same endpoint missed in mbist, shift and capture. The path is the flop,
one AOI21 and the SRAM pin (278.77 ps of arrival against 282.36 ps required).
The flop's output net also drives ``hold9735``, the hold buffer that the mbist
pass put on the branch to ``u_pingpong1`` wd_in[213], and the SI of
``write_data[212]``.

The hold passes of ``flow/eco_hold.tcl`` read the SPEF of the electrical
pass. A net that a pass splits keeps the parasitics of the whole net before
the edit, and its new nets have none until the shift pass routes them, so the
pass reads those drivers' loads as they were. The slew stage after it gives
some drivers their SLVT twin. No stage after routing read hold on the routed
block as sign-off does. The mbist pass's own table named the other branch's
pin, ``u_pingpong1`` wd_in[213], as its worst endpoint at iteration 50
(+2.7 ps), and the pass ended with every endpoint above its 5 ps margin::

    50 |  0 |  36 |  0 | +0.0% |  2.699 |  0.000 | u_pingpong.u_pingpong1.u_macro/wd_in[213]
    final | 0 | 24 | 0 | +0.0% |  5.036 |  0.000 | u_line_buffer.entry_data[297]$_DFFE_PP_/SI

OpenSTA in the flow's own views, on ``9_5_eco_slew.odb`` with the SPEF of the
shift pass's routed block, read the endpoint at -3.59 ps, as sign-off did on
its own extraction. In r13's sign-off at FF, 233 SRAM inputs had less than
10 ps of hold slack, and 74 endpoints of all kinds less than 6 ps.

3 The fix
=========

The new stages read the routed block with the SPEF of its own extraction, in
mbist mode at FF. They repair hold with 5 ps of margin at every endpoint and
10 ps at every SRAM input. The SRAM margin is a hold uncertainty of 15 ps on
the clock pin of all 12 SRAMs, which replaces the SDC's 10 ps there, so it
covers all 1,200 SRAM inputs (the 256 ``wd_in`` pins of each ping-pong macro
among them) and no other endpoint. Round 1 repairs and routes. Round 2 reads
round 1's routed block on its own extraction and keeps it if every endpoint
meets hold, else it repairs and routes once more. Neither round reads shift,
func or capture mode, and a round 2 that repairs is not checked by the flow
again, only by sign-off.

Round 1 (``eco_final_hold_1.log``)::

    hold at FF in mbist mode, as sign-off reads it:
    worst slack min -3.59
    SRAM inputs: 1200, below 10.0 ps of hold slack: 233
    [INFO RSZ-0046] Found 235 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 206 hold buffers.
    hold buffers: 231

The cell count rose by 231, and RSZ-0032 counts 206. The incremental route
took 1,618 s with no DRT-1231 stop and ended with no violation.

Round 2 (``eco_final_hold_2.log``)::

    hold at FF in mbist mode, as sign-off reads it:
    worst slack min 3.98
    SRAM inputs: 1200, below 10.0 ps of hold slack: 6
    round 2: hold is met at every endpoint, the block is kept as it is

The ping-pong pin of the miss was read at 10 ps or more by round 1 and at
+3.98 ps once routed, so routing the new nets took about 6 ps from it. The
10 ps SRAM margin is what kept that pin met.

4 Sign-off
==========

``make signoff-scripts`` passed on ``final.odb``. Utilization was 52.9% and
SLVT 4,338 of 71,305 cells. The four-state check passed with 816 edges. The
16 chains of 655 or 656 of 10,485 flops traced as stitched, with 677 cells on
the shift paths against 32 at the stitch, and shifted in 704 cycles. The
negative tests failed where they must, and the bump feed points matched the
grid. ``make census`` passed: no flop has a tied D or SI input, and of the
hold buffers 1,077 drive SRAM inputs and 3,254 other pins.

``signoff run signoff/brayer_ilp.toml --record -j 15`` on the final database,
with the views of ``make views-commit`` in place, took 32 minutes and ended
with::

    PASS  slack        72 of 72 items passed, 1149 s
    PASS  ir           2 of 2 items passed, 1692 s
    SIGNOFF PASS brayer_ilp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst slack of each mode, from the slack check's tables, is listed below.

=======  ==========  ==========  =============================================
Mode     Setup, SS   Hold, FF    Worst hold endpoint at FF
=======  ==========  ==========  =============================================
func     +6.9 ps     +4.0 ps     ``u_pingpong0`` wd_in[213]
mbist    +6.9 ps     +4.0 ps     the same
shift    +8.39 ns    +4.0 ps     the same; +9.6 ps at SS
capture  +6.9 ps     +4.0 ps     the same
=======  ==========  ==========  =============================================

The worst setup path at SS ends at ``u_output.pred_residual[128]`` D. The
static drop, from the IR check's items::

    drop/VDD  1.8221 % (at most 2.4), 12.8 mV at hold7240 (141.399, 104.49)
    drop/VSS  2.2243 % (at most 2.4), 15.6 mV at hold7240 (141.399, 104.76)

The release run is in section 5.

The main figures against run r13 are listed below.

===========================  ==============  ==============
Figure                       r13             r14
===========================  ==============  ==============
Setup slack, SS              +6.5 ps         +6.9 ps
Hold slack, FF               -3.6 ps         +4.0 ps
Shift hold slack, SS         +9.8 ps         +9.6 ps
Cells after routing          71,074          71,305
Cell area                    9,844 um2       9,861 um2
Wire length                  416,071 um      416,338 um
Power at peak                54.74 mW        54.76 mW
Static drop, VSS             2.213%          2.224%
Static drop, VDD             1.811%          1.822%
Cells on the shift paths     650             677
===========================  ==============  ==============

5 Release run
=============

The release run, ``signoff run signoff/brayer_ilp.toml --release -j 8 --out
build/signoff/release`` on the same database and views after the record was
committed (34 minutes), compared the figures with the record and ended with::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS brayer_ilp: 30 passed; not applicable: frozen, antenna, levels, faults

6 Build from an empty folder
============================

A fresh clone of 11f7692 (the flow of 38fdfce and the views), with an empty
build folder, ran ``make gds THREADS=8``. Its first detailed route was killed
by the kernel for lack of memory beside the release run, and ``make gds`` went
on from the saved global route. It repeated r13 and r14 stage by stage: the
same detailed route (415,498 um, 702,407 vias), the same DRT-1231 stop of the
shift pass on ``u_line_buffer.entry_valid[2]`` D and a clean second attempt,
and in the final hold pass the same first 40 lines of round 1's log (the
figures before the repair and its iteration table) and +3.98 ps in round 2. Its
``final.def`` and ``final.v`` are equal byte for byte to those of the signed-off
database, and KLayout's ``strmcmp`` found the two ``final.gds`` files equal.
The synthesized netlists differ only in the source paths of their ``src``
attributes.

7 Not run or not checked
========================

* The new stages read mbist mode only. Shift, func and capture hold on the
  final block were read by sign-off alone.
* The bank 4 enable buffer that the mbist pass of ``eco_hold.tcl`` adds (run
  r12) is still in the flow. The new stages cover every SRAM input, so it may
  no longer be needed, but taking it out rebuilds every ECO stage, and that
  was not run.
