R20: release 1.0.1, both revisions
===================================

Release commit ``406ac1f``. The clock network of R19 did not sign off in both revisions in time,
so this release keeps release 1.0's clock stage and settings (``3fd830d``) with the review work of
R18. A clean clone of the commit (``rel11``), with ``build`` a link to an empty folder, ran::

    make THREADS=8 signoff \
        SIGNOFF_RUN='signoff run signoff/zerotree_decoder.toml -j 8 -D build=build -D views=build/views --record' \
        ECO_SIGNOFF_RUN='signoff run signoff/zerotree_decoder_eco.toml -j 8 -D build=build -D views=build/views --record'

That is ``make signoff`` with ``--record`` added to both sign-off runs, so the record and the
signed-off run are one. It built the base revision to GDS, ran the project's own checks, the whole
sign-off run of the base and ``make compare-views``, then built the ECO revision, ran its own
checks, its views and its whole sign-off run. The release bars ran from a second clean clone of
the same commit on the first clone's build folder, where ``rel11`` stands for its root::

    signoff run signoff/zerotree_decoder.toml -j 4 -D build=rel11/build \
        -D views=rel11/build/views --release
    signoff run signoff/zerotree_decoder_eco.toml -j 6 -D build=rel11/build \
        -D views=rel11/build/views --release

The base release run started once the base GDS was built and ran beside the rest of ``make
signoff`` (the machine's memory use peaked at 41 GB of 47).

The final DEF of the base revision has the sha256 of R12, R15 and R17 (``e6c1b69c...``).
The ECO release run started once the ECO GDS was built, beside the ECO part of ``make signoff``.

Verdicts
--------

=====================================  ===================================  ===================
run                                    base                                 ECO
=====================================  ===================================  ===================
``make signoff``, sign-off run with    SIGNOFF PASS, 29 passed, record      SIGNOFF PASS, 30
``--record``                           written                              passed, record
                                                                            written
release bars (``--release``)           SIGNOFF PASS, 30 passed              SIGNOFF PASS, 31
                                                                            passed
own checks in ``make signoff``         all pass                             all pass
=====================================  ===================================  ===================

Not applicable in both: ``rebuilt``, ``levels``, ``faults``, and ``frozen`` for the base.
``signoff/pending`` is empty. The record wrote ``runs/signoff.csv`` unchanged (``git status`` of
the clone was clean after both runs), so the release commit needed no record commit and is the
commit that was recorded. Both release runs compared their figures with it: ``record`` 17 of 17
(base) and 19 of 19 (ECO). The final DEF of the ECO revision has the sha256 of R16 and R17
(``4ee59969...``). CI (``.ci/run`` with an empty ``HOME``, on a clean clone of the same commit):
11 passed, 0 failed.

Report excerpts
---------------

Base revision, release bars::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zerotree_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision, release bars::

    PASS  frozen       9 of 9 items passed, 681 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS zerotree_decoder_eco: 31 passed; not applicable: rebuilt, levels, faults

``make compare-views`` after each sign-off run gave the table of R18 for the base revision. For
the ECO revision the setup arcs agree within 5 ps and the clock-to-output arcs read 4.7% low as in
the base (``scan_out[0]`` at ss 7.911 against 8.294 ns).

The figures are R17's: setup at ss +0.069 ns (base) and +0.073 ns (ECO), hold at ff +0.095 and
+0.094 ns, removal +0.083 ns, mean clock arrival 6.512 / 3.586 / 2.365 ns, clock network power
38.1 mW, workload power 231.1 and 231.2 mW, IR drop 1.446%.
