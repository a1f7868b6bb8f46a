.. ===========================================================================
.. README.rst    Table of flow runs
.. ===========================================================================

===========
Flow runs
===========

1 Runs
======

Each run that decided something has a record in this folder. The table gives
the stage each run reached and its main figures. Setup figures are at SS with
the flow's derates and rest on the fakeram views, so they are estimates. An entry of
(none) means that the stage did not produce the figure.

``signoff.csv`` is written by ``signoff run signoff/brayer_ilp.toml --record``
and holds the figures of the latest sign-off run that its record check
compares.

The runs are listed below.

=====  =================  =========  =========  =========  =========  ========  ==============  ========================
Run    Stage reached      WNS (ps)   TNS (ns)   Hold       Overflow   DRC       Cells           Record
=====  =================  =========  =========  =========  =========  ========  ==============  ========================
r01    synthesis          (none)     (none)     (none)     (none)     (none)    106,025 logic   r01_trial_synthesis.rst
r02a   detail placement   -143.0     -3.42      (none)     (none)     (none)    61,909 logic    r02_placement.rst
r02b   detail placement   -133.4     -3.94      (none)     (none)     (none)    62,604 logic    r02_placement.rst
r03d   hold repair        -25.1      -0.03      +3.6 ps    (none)     (none)    1,558 hold      r03_clock_tree.rst
r04a   detailed route     -7.8       -0.01      (none)     0          stopped   (none)          r04_routing.rst
r04b   global route       -40.9      -0.44      +4.1 ps    0          (none)    3,112 hold      r04_routing.rst
r04b   detailed route     +91.0      0.00       (none)     (none)     0         71,068 cells    r04_routing.rst
r05    sign-off run       -1707.7    (none)     -13.3 ps   (none)     (none)    71,068 cells    r05_signoff.rst
r05b   sign-off checks    -1707.7    (none)     -77.8 ps   (none)     36,050    71,068 cells    r05_signoff.rst
r06    global route       -26.9      -0.10      +3.4 ps    0          (none)    3,386 hold      r06_signoff.rst
r06    sign-off run       +7.4       (none)     -38.6 ps   (none)     0         71,225 cells    r06_signoff.rst
r07    ECO passes         +6.95      0.00       +4.74 ps   (none)     0         354 ECO cells   r07_eco.rst
r07    sign-off run       +6.9       (none)     +4.7 ps    (none)     0         71,579 cells    r07_eco.rst
r07b   sign-off run       +6.9       (none)     +4.7 ps    (none)     0         71,579 cells    r07_eco.rst
r07c   sign-off run       +6.9       (none)     +4.7 ps    (none)     0         71,579 cells    r07_eco.rst
r08    ECO passes         +7.43      0.00       (none)     (none)     0         355 ECO cells   r08_eco.rst
r08    sign-off run       +6.4       (none)     +4.7 ps    (none)     0         71,594 cells    r08_eco.rst
r09    detail placement   -144.3     -10.84     (none)     (none)     (none)    62,868 logic    r09_release.rst
r09    sign-off run       +12.2      (none)     +3.6 ps    (none)     0         71,805 cells    r09_release.rst
r10    detail placement   -65.3      -2.75      (none)     (none)     (none)    63,256 logic    r10_release.rst
r10    sign-off run       +5.4       (none)     +0.9 ps    (none)     0         72,372 cells    r10_release.rst
r11a   detail placement   -191.5     -8.86      (none)     (none)     (none)    (none)          r11_release.rst
r11    detail placement   -37.2      -0.40      (none)     (none)     (none)    61,837 logic    r11_release.rst
r11    electrical ECO     stopped    (none)     (none)     (none)     28        (none)          r11_release.rst
r11    sign-off run       +18.5      (none)     +4.8 ps    (none)     0         70,851 cells    r11_release.rst
r12    detail placement   -47.6      -0.40      (none)     (none)     (none)    63,192 logic    r12_release.rst
r12a   sign-off run       +18.0      (none)     -1.8 ps    (none)     0         72,254 cells    r12_release.rst
r12b   mbist hold ECO     stopped    (none)     (none)     (none)     (none)    818 hold        r12_release.rst
r12    sign-off run       +18.0      (none)     +4.6 ps    (none)     0         72,255 cells    r12_release.rst
r13    detail placement   -4.7       -0.01      (none)     (none)     (none)    62,734 logic    r13_release.rst
r13    sign-off run       +6.5       (none)     -3.6 ps    (none)     0         71,074 cells    r13_release.rst
r14    final hold ECO     (none)     (none)     +4.0 ps    (none)     0         231 hold        r14_release.rst
r14    sign-off run       +6.9       (none)     +4.0 ps    (none)     0         71,305 cells    r14_release.rst
r15    release run        +6.9       (none)     +4.0 ps    (none)     0         71,305 cells    r15_bench.rst
=====  =================  =========  =========  =========  =========  ========  ==============  ========================

WNS and TNS of r02 are at ideal clocks after placement, those of r03 after the
clock tree and setup repair with placement parasitics, and those of r04 at
global route after repair. Hold is the worst hold slack at FF after repair.
Cells are synthesized logic cells (signoff's ``logic_cells``) or, where marked,
the hold buffers that the run added. The DRC entry of a detailed route is the
router's own violation count, and the WNS of the finished r04b route is the
flow's own extraction at SS in its ECO stage, read in the same session; the
SPEF of that extraction read back gives -14.6 ps (run r05b). The r05 row gives sign-off's
worst setup (mbist at SS) and hold (mbist at FF) of the checks that had ended,
and the r05b row the worst hold (shift at SS) and the deck's markers in its
sampled windows. The r06 rows give the flow's figures at global route (hold
buffers of both passes) and sign-off's worst setup and hold over all modes and
corners, with the deck's judged markers. The first r07 row gives the flow's
own timing on the extraction of the routed ECO result (worst setup at SS,
worst hold at FF) and the cells that the ECO passes added; the other r07 rows
give sign-off's figures, before and after the slew stage; r07c is the run
that passed. Run r08 rebuilt the flow from an empty folder; its first row
gives the setup ECO's own figure at SS and the cells that the electrical and
hold passes added (2 clock leaf buffers, 19 tie cells, 4 group buffers, 144
and 186 hold buffers), its second row sign-off's figures. The r14 ECO row
gives the final hold pass's second round, on its first round's routed block
with its own extraction (worst hold at FF in mbist mode), the router's
violations and the cells that the first round added. Run r15 built r14's
database again from an empty folder and gives the figures of its release run,
with the bench's case ``bottom15``.
