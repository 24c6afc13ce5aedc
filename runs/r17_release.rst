R17: release 1.0, both revisions
================================

Release commit ``ed8cf40``. A clean clone of it (``rel``), with ``build`` a link to an empty
folder, ran ``make THREADS=8 signoff`` (94 minutes). That built the base revision to GDS, ran the
project's own checks and the whole sign-off run for the base, then built the ECO revision
(patched sources, synthesis, patch cells, ECO stage, GDS), ran its own checks and its whole
sign-off run. The release bars then ran on the same build folder, from a second clean clone of
the same commit, where ``rel`` stands for the first clone's root:

::

    signoff run signoff/zerotree_decoder.toml -j 7 -D build=rel/build \
        -D views=rel/build/views --release                          (34 minutes)
    signoff run signoff/zerotree_decoder_eco.toml -j 14 -D build=rel/build \
        -D views=rel/build/views --release                          (33 minutes)

The commit's ``make release`` target also passed ``--record``, which the sign-off command refuses
for a release ("CI and releases compare figures with the record"). The target was fixed after the
release (``489535c``), and the two commands above are what it now runs. A release run cannot
record, so ``runs/signoff.csv`` is the file of the release commit, written by R15 (base) and R16
(ECO). Both release runs compared their figures with it, and every figure lay within its bar.

The first attempt at this run stopped in ``make test``: the top-level test in ``tests/top`` had not
been updated for the region reset stage. Commit ``ed8cf40`` fixed it, and the run was started
again from a new clone with an empty build folder.

Verdicts
--------

=====================================  ===================================  ===================
run                                    base                                 ECO
=====================================  ===================================  ===================
``make signoff``, sign-off run         SIGNOFF PASS, 30 passed              SIGNOFF PASS, 31
                                                                            passed
release bars (``--release``)           SIGNOFF PASS, 30 passed              SIGNOFF PASS, 31
                                                                            passed
own checks in ``make signoff``         all pass                             all pass
=====================================  ===================================  ===================

Not applicable in both: ``rebuilt``, ``levels``, ``faults``, and ``frozen`` for the base.
``signoff/pending`` is empty.

The final DEF of the base has the sha256 of R12 and R15 (``e6c1b69c...``), and that of the ECO
revision the sha256 of R16's layout (``4ee59969...``).

Report excerpts
---------------

ECO revision, release bars::

    PASS  frozen       9 of 9 items passed, 579 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS zerotree_decoder_eco: 31 passed; not applicable: rebuilt, levels, faults

Base revision, release bars::

    SIGNOFF PASS zerotree_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

=========================  ===============================  ===============================
check                      base                             ECO
=========================  ===============================  ===============================
bench, unit and own tests  12 bench runs, ``tests/top``     ECO bench in sign-off's
                           (4 runs), ``tests/checks``       ``bench``
                           (24 cases, 13 view cases),
                           33 planted faults on the
                           placed DEF, floorplan and
                           power feed checks pass
routed design check        setup +0.112, hold +0.092 ns,    setup +0.120, hold +0.092 ns,
                           0 wiring faults, 0 markers       0 wiring faults, 0 markers
equivalence                EQUIVALENT, both proofs          EQUIVALENT, both proofs
scan shift                 16 chains, 1,437 to 1,438        16 chains, 1,437 to 1,441
                           flops, 2,900 cycles              flops, 2,906 cycles
reset check                RTL and netlist pass             RTL and netlist pass
views                      17 ports (167 bits) in the       the same
                           netlists, LEF and 3 models,
                           132 data bits timed
=========================  ===============================  ===============================

Figures
-------

=================================  ===============================  ===============================
figure                             base                             ECO
=================================  ===============================  ===============================
setup, func, ss / tt / ff          +0.069 / +1.444 / +1.995 ns      +0.073 / +1.447 / +1.997 ns
output setup at ss                 +1.328 ns (``s_axis_tready``)    +0.781 ns (``m_axis_tdata[1]``)
hold, func, ss / tt / ff           +0.351 / +0.160 / +0.095 ns      +0.351 / +0.158 / +0.094 ns
removal, func, ss / tt / ff        +0.322 / +0.153 / +0.083 ns      +0.322 / +0.153 / +0.083 ns
clock, mean arrival ss / tt / ff   6.512 / 3.586 / 2.365 ns         6.520 / 3.590 / 2.367 ns
port skew, func ss                 0.132 ns                         0.127 ns
IR drop, VGND / VPWR               1.446% / 1.282%                  1.446% / 1.282%
power on the workload              231.1 mW                         231.2 mW
synthesized cells                  83,578                           84,392
coverage, lines / branches         98.3% / 98.7%                    98.8% / 99.0%
mutants, all / control             30 of 30, 20 of 20               29 of 30, 20 of 20
base cells moved / resized         n/a                              0 / 0, 516 added, 2 removed
nets routed again                  n/a                              5,007
=================================  ===============================  ===============================

The ECO's surviving mutant is the lost reset of lane 1's ``lane_idle`` that R16 discusses.

RTL comparison exception
------------------------

Both configurations now list 19 register arrays in two ``[[retimed]]`` groups, in place of whole
lane units. The reader of the RTL packs some unpacked arrays into one vector with element 0 at the
top, so their names do not pair with the netlist's: one-bit arrays pair each element with its
mirror (``u_banks.p0_en_q[1]`` drives bank 0), and multi-bit arrays get flat names
(``ctx_state[8]`` for ``ctx_state[19][2]``). The registers are matched by function instead.

===========================  ==================================  ==================================
``rtl`` registers            before (R15 base, R14 ECO)          after (R17)
===========================  ==================================  ==================================
base                         23,242 of 23,337 proved, 95 on      22,857 of 22,857 proved
                             random runs
ECO                          23,246 of 23,341 proved, 95 on      22,861 of 22,861 proved
                             random runs
===========================  ==================================  ==================================

With no entry at all the check fails (2,455 of 22,767 next states differ in the base). Whether
each of the 19 arrays is needed on its own was not tried.

CI
--

``.ci/run`` on a clean clone of ``ed8cf40``, with an empty environment and ``HOME``: 11 passed,
0 failed, in 18 minutes.
