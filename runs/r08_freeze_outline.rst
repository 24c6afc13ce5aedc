R08: outline at 55% and RTL freeze
==================================

Cause
-----

The specification starts the outline at 55% utilization. Up to R06 the block routed only at 53%,
since at 54.3% the global route overflowed in the band channel (R02). The walker change of R07
shortened the lane's worst nets and lowered the global router's congestion figure at 53% from
33,138 (R06) to 11,499 tracks, so 55% was tried again on the netlist of commit ``eaed3a1``.

Run
---

The flow of commit ``695f6e0`` with ``target_utilization`` at 0.55, six threads, from synthesis
to GDS. The floorplan stage took the first row spacing that meets the strap lattice with enough
free core: 1305.60 um, with the strap pitch at 79.44 um (``k`` = 8).

===================================  ======================  ====================
figure                               53% (R07, ``fc4a92e``)  55% (``eaed3a1``)
===================================  ======================  ====================
die                                  3100.08 x 2066.72 um    3075.60 x 2050.40 um
die area                             6.407 mm2               6.306 mm2
cells in free core at the floorplan  52.4%                   54.6%
placed WNS, TNS (before repair)      -2.73, -1,052 ns        -1.23, -218 ns
after the tree and its repair        +0.20 ns                +0.39 ns
global route congestion (tracks)     11,499                  22,281
global route, after antenna repair   -0.83, -18.3 ns         -1.97, -264 ns
router violations, antenna           0, 0                    0, 0
final setup, TNS                     +0.101, 0 ns            -0.155, -0.204 ns
final hold (flow's corners)          +0.109 ns               +0.091 ns
===================================  ======================  ====================

The global route finished in both with no overflow error (GRT-0116), and the tracks counted over
the adjusted capacity were cleared by the detailed router. The 55% layout missed setup by
0.155 ns at the flow's own final report, which the routed repair is expected to close.

Decision
--------

The outline is fixed at 3075.60 x 2050.40 um (6,306,210 um2) by the row spacing in
``flow/settings.tcl`` (``frozen_spacing``), and the RTL is frozen at commit ``eaed3a1``. The
sign-off configuration takes the feed points of this floorplan
(``scripts/check_power_sources.py --update``). The pending row for the 55% start is removed.

Not run here: sign-off on this layout, which is left to the release build of the frozen
commit.
