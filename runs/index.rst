Runs
====

Each row is a run that decided something. Timing is sign-off's at ss, 1.60 V, 100 C in ``func``
unless the record says otherwise. Hold is the worst over the corners. DRC counts the router's markers
before R05 and the kit's deck from R05 on. Area is the standard-cell area.

=====  ==========================  ===============  ========  =========  =========  =========  =========  ===========
run    what                        stage reached    WNS (ns)  TNS (ns)   hold (ns)  overflow   DRC        area (mm2)
=====  ==========================  ===============  ========  =========  =========  =========  =========  ===========
R01    first synthesis, sizing     synthesis        n/a       n/a        n/a        n/a        n/a        n/a
R02    outline at 54.3%            global route     not run   not run    not run    9-11%      not run    n/a
R02    outline at 53.0%            GDS              not run   not run    not run    0          0          1.27
R03    sign-off timing of R02      GDS              -4.385    -3287      +0.062     0          0          1.27
R04    extracted late stages       GDS              -2.624    -298.7     -0.010     0          0          1.22
R05    first whole sign-off        GDS              -2.624    -298.7     -0.010     0          33         1.33
R06    macro clocks on lane clock  GDS              -3.552    -1131      +0.053     0          0          1.33
R07    walker step path (53%)      GDS              +0.101    0          +0.109     0          0          1.28
R08    outline at 55%, freeze      GDS              -0.155    -0.204     +0.091     0          0          1.28
R09    whole sign-off, frozen      GDS              +0.204    0          +0.086     0          0          1.28
R10    placement padding, clock    GDS              -0.174    -3.286     +0.048     0          not run    n/a
       wire repeaters
R11    tree repeaters by the tree  final database   +0.069    0          +0.083     0          not run    n/a
       builder
R12    whole sign-off, signed off  GDS              +0.069    0          +0.083     0          0          1.27
R13    ECO stage, eight tries      ECO database     -0.546    -9.18      +0.092     0          0          n/a
R14    ECO whole sign-off          ECO GDS          -0.255    -2.31      +0.083     0          0          1.27
R15    base under the area goal    GDS              +0.069    0          +0.083     0          0          1.27
R16    ECO half step at the pins   ECO GDS          +0.073    0          +0.083     0          0          1.27
R17    release 1.0, both           GDS, ECO GDS     +0.069    0          +0.083     0          0          1.27
       revisions (ECO +0.073)
R18    release 1.0 review items    views, proofs    n/a       n/a        n/a        n/a        n/a        n/a
R19    clock tree attempts 1, 2    GDS, ECO stage   -0.023 /  n/a        +0.040 /   0          not run    n/a
       (best +0.049)                                +0.014               +0.030
R20    release 1.0.1, both         GDS, ECO GDS     +0.069    0          +0.083     0          0          1.27
       revisions (ECO +0.073)
R21    clock tree, third attempt   GDS, ECO stage   +0.221    0          +0.068     0          not run    n/a
       (candidate B; A to F)
R22    release 1.1, record and     GDS, ECO GDS     +0.221    0          +0.068     0          0          1.26
       release (ECO +0.232)
R23    spare cells, metal          GDS, ECO stage,  -0.072,   n/a        +0.009,    0          0 (x13)    n/a
       revision (trials b1 to      metal GDS        best      n/a        best
       x13, e1 to e3)                               +0.312               +0.083
R24    release 1.2, record and     GDS, ECO GDS,    +0.014    0          +0.001     0          0          1.28
       release (ECO +0.129,        metal GDS
       metal +0.014)
R25    channel usage of the final  GDS, ECO GDS,    +0.014    0          +0.001     0          0          1.28
       base database (layouts      metal GDS
       equal to R24's)
=====  ==========================  ===============  ========  =========  =========  =========  =========  ===========

Records: ``r01_sizing.rst``, ``r02_first_layout.rst``, ``r03_first_signoff_timing.rst``,
``r04_extracted_timing.rst``, ``r05_first_signoff.rst``, ``r06_macro_clock_fix.rst``,
``r07_walker_step.rst``, ``r08_freeze_outline.rst``, ``r09_release.rst``,
``r10_placement_repair.rst``, ``r11_clock_repeaters.rst``, ``r12_release.rst``,
``r13_eco_stage.rst``, ``r14_eco_signoff.rst``, ``r15_base_limits.rst``, ``r16_eco_closure.rst``,
``r17_release.rst``, ``r18_review.rst``, ``r19_clock_tree.rst``, ``r20_release.rst``,
``r21_clock_tree.rst``, ``r22_release.rst``, ``r23_spares.rst``, ``r24_release.rst``,
``r25_channel_usage.rst``. R06 to R08 give
the flow's own figures on extracted wires and the router's marker count. The layout of R07 also
had a whole sign-off run, whose figures its record gives. R10 and R11 were judged by sign-off's
``slack``, ``electrical``, ``clocks`` and (R10) ``antenna`` checks alone. ``signoff.csv`` holds the
figures that the sign-off command recorded: the base's in R12, written again unchanged by R15,
and the ECO revision's in R16. The release runs of R17 compared their figures with it. R19's
layouts were judged by partial sign-off runs (its record names the checks). R20 ran both
revisions with ``--record`` on a clean build of release 1.0.1, whose layouts are R17's. R21's candidates were judged by
partial sign-off runs (its record names the checks). R22 recorded release 1.1's figures with
``--record`` on a clean build of the candidate commit, which changed ``signoff.csv``, and released
from the commit that holds them. R23's trials were judged by partial sign-off runs (``slack``,
``clocks``, ``power``, ``electrical``, and on one trial ``structure``, ``equiv`` and ``crossings``). Trial x13's
base also had a whole sign-off run (28 passed, ``record`` failing against 1.1's figures). R24
recorded release 1.2's figures of all three revisions with ``--record`` on a clean build of the
candidate commit, which changed ``signoff.csv``, and released from the commit that holds them. R25 rebuilt R24's
layouts byte for byte and judged them by sign-off's ``clocks`` check alone; its other columns repeat
R24's.
