R24: release 1.2, three revisions
=================================

Release 1.2 puts spare cells into the base, rebuilds the truncation revision on that base and adds
the metal revision, whose fill change is made on contact and metal layers only (``doc/plan.rst``,
Spare cells; ``doc/eco.rst``). The candidate is commit ``0ee1cbd``, whose layouts are those of
R23's trials x13 (base) and e3 (ECO revision). It was recorded first and then released from the
record commit.

Record
------

A clean clone of ``dfb87da``, with ``build`` a link to an empty folder, built the base and the ECO
revision (``make THREADS=8 gds eco-gds eco-src``) and the metal revision (``make THREADS=8
metal-gds metal-src``). It was then brought to ``0ee1cbd``, which changes ``eco/7_eco.tcl``
alone, and the ECO revision was built again (``make THREADS=8 eco-gds eco-src``); the base and
metal stages were not redone, since none of their inputs changed. The final DEF files equal
those of trials x13 and e3 byte for byte (base ``211f432a...``, ECO ``99b49c24...``). Each
revision's whole sign-off run was made with ``--record``, the base's and the ECO revision's side
by side, then the metal revision's beside the ECO revision's::

    signoff run signoff/zerotree_decoder.toml -j 6 -D build=build -D views=build/views \
        --record --out build/signoff/full
    signoff run signoff/zerotree_decoder_eco.toml -j 6 -D build=build -D views=build/views \
        --record --out build/signoff/eco
    signoff run signoff/zerotree_decoder_metal.toml -j 6 -D build=build -D views=build/views \
        --record --out build/signoff/metal

The metal revision's first start stopped at once on every check with ``there is no file
build/metal/design.json``, since ``make metal-gds`` does not write the revision's design file;
``make metal-src`` wrote it and the run was started again. ``make metal-signoff`` names that file
as a prerequisite.

=============================  =================  =================  =================
figure                         base               ECO                metal
=============================  =================  =================  =================
verdict                        SIGNOFF PASS,      SIGNOFF PASS,      SIGNOFF PASS,
                               28 passed          29 passed          29 passed
``record``                     15 figures         17 figures         15 figures
setup at ss / tt / ff, func    +0.014 / +1.693 /  +0.129 / +1.692 /  +0.014 / +1.694 /
                               +2.202 ns          +2.201 ns          +2.202 ns
hold at ss / tt / ff, func     +0.256 / +0.043 /  +0.426 / +0.186 /  +0.254 / +0.042 /
                               +0.001 ns          +0.100 ns          +0.0009 ns
mean clock arrival ss/tt/ff    4.800 / 2.639 /    4.805 / 2.642 /    4.800 / 2.639 /
                               1.717 ns           1.718 ns           1.717 ns
clock pin slew at tt           141.9 ps           142.1 ps           141.9 ps
clock network power            37.003 mW          37.058 mW          37.003 mW
power on the workload          230.340 mW         230.460 mW         230.341 mW
IR drop                        1.46%              1.46%              1.46%
cells added, moved, resized    n/a                681, 0, 0          0, 0, 0 (0
                                                  (1 removed)        removed), 30 nets
                                                                     rerouted
coverage, lines / branches     98.3% / 98.6%      98.8% / 99.0%      98.3% / 98.6%
mutants, all / control         100% / 100%        100% / 100%        29 of 30, 20 of
                                                                     20
=============================  =================  =================  =================

Not applicable: ``lock`` (the clone has no copy of the specification's lock beside it),
``rebuilt``, ``levels``, ``faults``, and ``frozen`` for the base. The metal revision's run kept
one mutant alive, the lost reset of lane 1's ``lane_idle`` (``ztd_lane.sv:103``), which the check
counts within its limit; by R16's reasoning no port can see it, and R22's check proved it
equivalent in the base and ECO revisions. Hold at ff in the metal revision is +0.9 ps.

Against release 1.1 (R22) and the limits of this release:

==============================  ===============  ===============  =================================
figure                          1.1 (R22)        1.2 (R24)        limit
==============================  ===============  ===============  =================================
base workload power             228.586 mW       230.340 mW       230.359 mW (1.1 + 1.773), cap
                                                                  231.1
base clock network power        35.772 mW        37.003 mW        37.006 mW (1.1 + 1.234), cap
                                                                  38.1
ECO workload power              228.692 mW       230.460 mW       230.465 mW (1.1 + 1.773), cap
                                                                  231.2
ECO clock network power         35.826 mW        37.058 mW        37.060 mW (1.1 + 1.234), cap
                                                                  38.1
mean clock arrival at ss        4.826 ns         4.800 ns         goal at most 4.90 ns, met
clock pin slew at tt            147.4 ps         141.9 ps         goal at most 145 ps, met
base setup / hold               +0.221 /         +0.014 /         0
                                +0.068 ns        +0.001 ns
==============================  ===============  ===============  =================================

Every figure is within its limit, with little to spare: the power limits by 0.019 and 0.003 mW
(base) and 0.005 and 0.002 mW (ECO), hold at ff by 1 ps. The allowance itself came from the tree
stage with and without the spares on one placement, and the tree builder's own spread between such
runs is about 2 mW (R23), so the margins are smaller than what the allowance can resolve.

Spare pins on the release layout
--------------------------------

``make spare-access`` on the release layout stopped in the router: 15 of the 3,652 spare pins that
it routes to have no access point (``buf_4/X`` 3, ``o21ai_2/Y`` 3, ``nor2_2/Y`` 3, ``inv_2/Y`` 2,
``a21oi_2/Y``, ``mux2_2/X``, ``nand2_2/Y``, one diode), against 16 on x9b. ``make
spare-access-planted`` stopped as it must, but since the unplanted base already fails the check,
that run shows nothing about the planted blockage. Hazard SP-8 stays open.

Pictures and mouths
-------------------

``make pictures`` of the release build drew ``doc/images/layout.png`` and
``doc/images/layout_spares.png``. The channel map and the mouth table that ``make layout-reports``
drew here came from the route stage's first global route, not from the final database. R25 draws
them from the final base database of a build whose layouts equal these.

Release
-------

A clean clone of ``0ee1cbd`` (``relB``), with ``build`` a link to an empty folder, built the three
revisions (``make THREADS=8 gds eco-gds eco-src metal-gds``) while the record ran; its final DEF
files equal the record's. It was brought to the release commit ``da60659``, which changes
``runs/signoff.csv`` alone, so nothing was built again, and ran ``make THREADS=8 signoff``. The
release bars ran from a second clean clone of ``da60659`` on the first clone's build folder, as
``make release`` runs them, one beside ``make signoff`` at a time::

    signoff run signoff/zerotree_decoder.toml -j 6 -D build=relB/build \
        -D views=relB/build/views --release --out r24_base_release
    signoff run signoff/zerotree_decoder_eco.toml -j 6 -D build=relB/build \
        -D views=relB/build/views --release --out r24_eco_release
    signoff run signoff/zerotree_decoder_metal.toml -j 6 -D build=relB/build \
        -D views=relB/build/views --release --out r24_metal_release

The metal revision's design file was written first with ``make THREADS=8 metal-src``, since the
build had only run ``metal-gds``; ``make signoff`` would have written it before its metal step.

==============================  ===================  ===================  ===================
run                             base                 ECO                  metal
==============================  ===================  ===================  ===================
``make signoff``, whole         SIGNOFF PASS,        SIGNOFF PASS,        SIGNOFF PASS,
sign-off run                    29 passed            30 passed            30 passed
release bars (``--release``)    SIGNOFF PASS,        SIGNOFF PASS,        SIGNOFF PASS,
                                29 passed,           30 passed,           30 passed,
                                ``record`` 17 of 17  ``record`` 19 of 19  ``record`` 17 of 17
own checks in ``make signoff``  all pass             all pass             all pass
==============================  ===================  ===================  ===================

Not applicable: ``lock``, ``rebuilt``, ``levels``, ``faults``, and ``frozen`` for the base. Every
recorded figure was met again exactly. The own checks in ``make signoff``: the twelve bench runs,
30 runs from random start states, the unit tests and the own checks' planted faults (34 of 34),
the scan shift of all 16 chains (1,437 to 1,443 flops, spread 0.42%) and the reset check of the
RTL and of each revision's netlist, the route checks, both equivalence proofs of each revision
(EQUIVALENT), the views of each revision with their check, ``make compare-views``, the
floorplan check, the 33 planted faults of the placed DEF and the power feed points. For the metal
revision also the layer XOR (8 of 51 layers differ, none outside the allowed ones) and the
planted stop (``metal change: no island within ...``).

The base and metal revisions' abstract LEF files hold the same 169 pins, each with the same text,
the same obstructions and the same header; only the order of the pins differs.
