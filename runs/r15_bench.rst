.. ===========================================================================
.. r15_bench.rst    Release 1.4 rebuilt and released with the case bottom15
.. ===========================================================================

=====================================================================
Run r15: release 1.4 rebuilt, and its release run with case bottom15
=====================================================================

1 What was run
==============

Commit ac2bc2a added the case ``bottom15`` (``tests/cases/bottom15``) to the
end of ``test=ratio15``. It is a ratio-1.5 picture of 4 x 3 base MBs and 5
enhancement rows: base rows 0 and 1 are random, row 2 is inter. The lower half
of enhancement row 4 lies below the base picture, so its residual lines are
held to the last base line. No earlier case had an odd base height at ratio
1.5 with inter MBs in the bottom row. No RTL, constraint or flow file changed.

The RTL copy of the residual unit with line 537 reading ``{2'd1,
lines.rmax}`` for ``{2'd0, lines.rmax}``, built with the bench by Verilator in
a separate folder, failed ``test=ratio15`` on the new case::

    mismatch: case bottom15 beat 584 (response 24 beat 8, enhancement MB x 0 y 4) residual sample 0: got -196 expected 183
    error: test ratio15 case bottom15 cycle 11183: prediction mismatch at beat 584
    BENCH FAIL

The same bench on the RTL as committed passed, and ended at cycle 11,875.

In an empty build folder, ``make gds THREADS=8`` ran on commit 9de6d49, whose
flow inputs are those of ac2bc2a. Then came ``make views-commit`` and the
release run. ``make signoff-scripts``, ``make census`` and a sign-off run with
``--record`` were not run, so ``runs/signoff.csv`` is r14's.

2 Build
=======

The build repeated r14 stage by stage: the same DRT-1231 stop of the shift
pass on ``u_line_buffer.entry_valid[2]`` D and a clean second attempt, and
the same final hold rounds::

    eco_final_hold_1.log   worst slack min -3.59 (before), 233 SRAM inputs below 10.0 ps,
                           Inserted 206 hold buffers, worst slack min 5.01 (after)
    eco_final_hold_2.log   worst slack min 3.98
                           round 2: hold is met at every endpoint, the block is kept as it is

``make views-commit`` left ``views/`` unchanged: the LEF and the three
Liberty models are equal byte for byte to r14's. The routed picture below is
equal byte for byte to ``r14_routed.png``. The stages from synthesis to the
GDS took 186 minutes, with ``.ci/run`` beside the detailed route. The
longest were the detailed route (2,203 s), the electrical pass (1,663 s), the
shift pass's second attempt (1,907 s) and final hold round 1 (1,935 s), from
the build's ``logs/times.txt``.

.. image:: r15_routed.png
   :width: 300
   :alt: Routed layout of run r15

3 Release run
=============

``signoff run signoff/brayer_ilp.toml --release -j 8 --out
build/signoff/release`` took 47 minutes and ended with::

    PASS  bench        15 of 15 items passed, 128 s
    PASS  gatesim      24 of 24 items passed, 400 s
    PASS  mutants      2 of 2 items passed, 1043 s
    PASS  slack        72 of 72 items passed, 1819 s
    PASS  ir           2 of 2 items passed, 2419 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS brayer_ilp: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures, from its report, are setup +6.922 ps at SS, hold +3.977 ps at
FF, 71,305 placed cells, cell area 9,861.3 um2, wire 416,338 um, 54.763 mW,
and drops of 2.2243% on VSS and 1.8221% on VDD at ``hold7240``. They are
r14's to the digits that r14's record gives. The gate-level runs of ``test=ratio15``, which
now include ``bottom15``, passed on the synthesized and the final netlists
from all four start states. The mutant check caught 27 of 30 mutants in all
and 18 of 20 control mutants; the survivors are 3, 6, 15, 92 and 95, as in r14.

4 Not run or not checked
========================

* No sign-off run with ``--record``, ``make signoff-scripts``, ``make
  census`` or ``make ir-maps`` was run on this build.
* ``final.def``, ``final.v`` and the GDS were not compared with r14's, whose
  build folder is on another machine. The views and the routed picture were
  compared.
