R25: channel usage of the final base database
=============================================

The channel map and the mouth table of R24 were not drawn from the final base database. The
route stage wrote its usage table straight after its first global route, and ``make
layout-reports`` drew both from that table. Everything after that point was missing from them:
the repairs on global wires with their reroute, the antenna repair, detailed routing, and the
whole final stage (the routed repair rounds and their reroutes, the second antenna repair, the
routed hold round, the spare XOR tie nets and the diodes). The same holds for the mouth figures
of every earlier record (R05, R09, R12, R22, R23).

Fix
---

Commits ``744c66d`` and ``618e361``. ``flow/reports/channel_usage.tcl`` reads
``6_final.odb`` in a session of its own, takes off the wires and the stored guides of every signal
net, global routes it with the route stage's layers and adjustments, and writes
``build/pnr/6_final_usage.tsv``. It writes no database. ``make layout-reports`` now depends on the
final database and draws the map and the table from that file. The route stage no longer writes
a usage table.

The first version of the session kept the wires. The router then routed none of the nets
(``Routed nets: 0``, wirelength 0), since it skips a net that already has wires, and the table
held the usage stored in the database. The session now stops when a net with two or more pins
has no guide after the global route. With the wire removal taken out of a scratch copy of the
script it stopped as it must::

    Error: channel_usage_bad.tcl, 36 channel usage: 118447 nets have no global route

Build
-----

A clean clone of ``744c66d``, with ``build`` a link to an empty folder, built the three revisions
(``make THREADS=8 gds``, then ``make THREADS=8 eco-gds eco-src`` and ``make THREADS=8 metal-gds
metal-src``). Taking the usage table out of the route stage changed no stage output. The final
DEF files equal R24's byte for byte (base ``211f432a...``, ECO ``99b49c24...``, metal
``9d9b1cdd...``), so R24's sign-off runs stand for these layouts. The clone was then brought to ``618e361``, which changes only the report script, and ran
``make THREADS=8 layout-reports``.

The global route of the final database, from ``build/pnr/logs/channel_usage.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met1            392684        193473           49.27%             9 /  0 / 10735
    met2            444328        309933           69.75%             0 /  7 / 9124
    met3            396449        223400           56.35%             3 /  0 / 8688
    met4            435547        233038           53.50%             0 /  2 / 2447
    [INFO GRT-0018] Total wirelength: 9147626 um
    [INFO GRT-0014] Routed nets: 118447

The route stage's first global route had 116,141 nets and 9,069,690 um.

Channels
--------

``build/pnr/channel_usage.txt``, usage against capacity with the tiles over capacity in
brackets (picture in ``doc/images/channel_usage.png``):

============  ===========  ==========  ===========  ==========
channel       met1         met2        met3         met4
============  ===========  ==========  ===========  ==========
north gap 0   81% (1)      84% (0)     67% (0)      70% (0)
south gap 0   80% (0)      87% (11)    71% (3)      72% (6)
north gap 1   81% (14)     90% (173)   64% (23)     77% (46)
south gap 1   81% (0)      92% (180)   69% (3)      82% (55)
north gap 2   81% (8)      84% (78)    67% (19)     69% (36)
south gap 2   82% (1)      88% (101)   73% (13)     76% (49)
north gap 3   80% (9)      87% (69)    71% (20)     71% (32)
south gap 3   81% (7)      95% (551)   69% (27)     82% (294)
north gap 4   78% (7)      84% (21)    64% (20)     68% (13)
south gap 4   79% (0)      88% (29)    66% (0)      75% (0)
north gap 5   81% (0)      84% (13)    66% (0)      70% (1)
south gap 5   80% (1)      87% (34)    68% (8)      72% (7)
mouth 1       64% (0)      118% (798)  46% (2)      107% (651)
mouth 2       62% (1)      92% (19)    38% (0)      70% (5)
mouth 3       63% (0)      113% (737)  41% (0)      104% (374)
mouth 4       64% (0)      99% (66)    41% (0)      81% (3)
strip         85% (126)    65% (57)    74% (73)     46% (25)
band channel  101% (4915)  85% (1180)  103% (5659)  61% (299)
============  ===========  ==========  ===========  ==========

The list-bank mouths on met2 / met4, from the route stage's first global route as R24 gave them,
and from the final database:

=====  ==========================  ==========================
mouth  first global route (R24)    final database (R25)
=====  ==========================  ==========================
1      122% (798) / 108% (753)     118% (798) / 107% (651)
2      90% (35) / 68% (7)          92% (19) / 70% (5)
3      113% (740) / 105% (384)     113% (737) / 104% (374)
4      98% (100) / 82% (3)         99% (66) / 81% (3)
=====  ==========================  ==========================

Mouths 1 and 3 stay over the global router's capacity on met2 and met4 in the final database.
The detailed router closed them with no marker (R24, ``routing`` and ``drc``). Vertical tracks
across the band side of each gap, met2 and met4 together:

===========  ======  ====  =====
gap          tracks  used  share
===========  ======  ====  =====
north gap 0  576     439   76%
south gap 0  576     564   98%
north gap 1  603     645   107%
south gap 1  603     580   96%
north gap 2  603     657   109%
south gap 2  603     483   80%
north gap 3  603     645   107%
south gap 3  603     581   96%
north gap 4  603     595   99%
south gap 4  603     507   84%
north gap 5  603     568   94%
south gap 5  603     522   87%
===========  ======  ====  =====

Hand-off figures of the 1.2 layouts
-----------------------------------

On the same build, for the integration notes:

* ``signoff run ... --only clocks`` of each revision (``-j 4``, outside the repository): 10 of 10
  items passed each. Port registers at ss within 0.321 ns of the mean in ``func`` and 0.594 ns
  in ``shift`` (base), 0.322 and 0.589 ns (ECO), 0.321 and 0.594 ns (metal). Mean arrival
  4.800 / 2.639 / 1.717 ns (base and metal) and 4.805 / 2.642 / 1.718 ns (ECO), as in R24.
* ``make scan-test``, ``make eco-scan-test``, ``make metal-scan-test``: ``SCAN SHIFT PASS``.
  Base and metal 23,059 flops in 16 chains of 1,437 to 1,443 (2,910 cycles), ECO 23,063 flops in
  chains of 1,437 to 1,444 (2,912 cycles).
* ``make clock-breakdown`` on the base with the SPEF files of that ``clocks`` run: mean 4.800 ns
  at ss, earliest register 4.241 ns, latest 5.477 ns.

Interface statements
--------------------

The statements on flags, ``irq``, barriers and reset in ``doc/interface.rst`` were checked against
the RTL by reading it and by short directed simulations of the base RTL in a scratch testbench,
which is not in the repository. Each run waited 600 cycles after reset, drove the input at full
rate and held ``m_axis_tready`` high. Edge numbers count rising edges from the start of a run.
A word is accepted at the edge of its transfer, and a flag set at an edge shows just after it.

* Each flag is bit ``i`` of ``err_flags``: an unknown packet accepted at edge 609 gave ``0001``
  at edge 610, and a rejected configuration, a segment with no payload and a three-word scene
  end added bits 1, 2 and 3 in turn.
* An unknown packet stream (4, 1 and 2 words, with a configuration between them) kept
  ``s_axis_tready`` high throughout. The type 15 packet accepted at edge 613 set flag 0 at 614,
  the configuration accepted at 614 cleared it at 615, and the type 7 packet after it set flag 0
  again at 616.
* ``irq`` after a scene end rose at the second edge after the last beat (8120 to 8122, and 3875
  to 3877). Barriers queued back to back took effect at 8122, 8123, 8124, 8126 and 8128.
* A long configuration set flag 3 at the edge of its own clear, and its later words changed
  nothing.
* An unknown packet held behind a waiting scene end set its flag one edge after the scene end
  took effect. A segment with no payload held behind segment words waiting for a lane waited
  with ``s_axis_tready`` high and set flag 2 at edge 3528, after acceptance at 771.
* A configuration behind a 1,501-word segment took effect 66 edges after it was accepted, once
  the lane had dropped the rest of the payload, 1,231 edges after the last beat.
* ``s_axis_tready`` rose at the fourth rising edge after ``rst_n`` rose, for ``rst_n`` rising at
  six phases of the clock.
* The lane's segment FIFO takes the header word: a 64-word segment made 64 writes, and the
  workload's 64-word segments hold the header. The workload run gave 31,376 cycles and a
  decision rate of 93.7% (146,994 decisions).

The interface document's part of ``eco/fill.patch`` was then written again for a new context
line. ``make THREADS=8 metal-gds metal-src`` copied and patched the sources anew, and the patched
sources' synthesis ran again, since ``make metal-scan-test`` had last run it with other threads.
Its netlist left the metal stage's inputs as they were, so the stage did not run, and
``8_metal.def`` is still ``9d9b1cdd...``.

Whole run and CI
----------------

The clone was then brought to ``07fe1d0`` and ran ``make THREADS=8 signoff``. No layout stage ran
again, and every own check passed (bench, random starts, scan shift and reset checks of the three
netlists, route checks, both equivalence proofs of each revision, views with their check,
``make compare-views``, the floorplan check, the planted faults, the power feeds, the metal
layer XOR and planted stop). ``make layout-reports`` inside it drew a channel map equal to the
committed one byte for byte.

=============================  =================  =================  =================
figure                         base               ECO                metal
=============================  =================  =================  =================
verdict                        SIGNOFF PASS,      SIGNOFF PASS,      SIGNOFF PASS,
                               29 passed          30 passed          30 passed
setup at ss, func              +0.0142 ns         +0.1291 ns         +0.0140 ns
hold at ff, func               +0.0014 ns         +0.1003 ns         +0.0009 ns
mean clock arrival at ss       4.800 ns           4.805 ns           4.800 ns
clock network power            37.003 mW          37.058 mW          37.003 mW
power on the workload          230.340 mW         230.460 mW         230.341 mW
mutants                        100%               100%               96.7% (29 of 30)
=============================  =================  =================  =================

Every figure equals R24's. Not applicable: ``lock`` (the clone has no copy of the
specification's lock beside it), ``rebuilt``, ``levels``, ``faults``, and ``frozen`` for the base.

CI (``.ci/run`` from a clean clone of ``07fe1d0``, with an empty home folder and ``build`` in the
clone): 12 passed, 0 failed, in about 20 minutes.

Not run: ``make pictures`` (the layout pictures of R24 come from the same DEF files) and the
release bars.
