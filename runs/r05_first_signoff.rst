R05: first whole sign-off run
=============================

The whole sign-off command ran on the layout of R04, built by the flow at commit ``8d15ba0`` with
the feed points of commit ``f2692a7`` (``signoff run signoff/zerotree_decoder.toml -j 10``, 36
minutes). Verdict: SIGNOFF FAIL, 22 checks passed.

Report
------

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  antenna      0 of 1 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   7 of 19 items passed
    OPEN  slack        41 of 45 items passed
    PASS  corners      12 of 12 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  clocks       3 of 10 items passed
    PASS  sdc          22 of 22 items passed
    FAIL  equiv        5 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  drc          3 of 4 items passed
    FAIL  rtl          4 of 6 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL zerotree_decoder (not signed off): 22 passed; failed: equiv, rtl, antenna,
      drc, clocks, electrical, record; open: slack

Figures
-------

=================================  ======================================================
figure                             value
=================================  ======================================================
setup slack, func, ss / tt / ff    -2.624 / +1.462 / +2.032 ns (579 of 47,735 endpoints
                                   miss at ss, -298.7 ns in all)
setup slack, shift, ss / tt / ff   +7.705 / +8.538 / +8.901 ns
hold slack, ss / tt / ff           +0.273 / -0.010 / +0.064 ns, both modes
clock latency, mean at ss          5.74 ns, skew 4.15 ns, port skew 2.40 ns
clock-pin slew at tt               181 ps
cells (synthesis / placed logic)   85,747 / 85,174
die                                3091.92 x 2061.28 um, 6.373 mm2
cell area, utilization of core     1.329 mm2, 84.7% with taps and macros
wire length                        7.45 m (met1 2.06, met2 2.52, met3 1.39, met4 1.48)
power on the workload              233.6 mW (macros 152.6, clock 38.5)
static IR drop                     1.335% (24.0 mV)
coverage                           98.8% of lines, 99.5% of branches
mutants                            96.7% of 30, 100% of 20 in control logic
DRC                                33 npc.2 markers
router violations, LVS             0, pass
=================================  ======================================================

Diagnosis
---------

* ``equiv`` and ``rtl``: the clock-tree stage hung the 30 macro clock pins on ungated leaves of
  ``clk``, while the RTL clocks each lane's macros from the lane's gated clock. Equivalence found
  the same with the project's own proof. The stage now takes the leaves of each pin's own clock net
  (commit after ``8d15ba0``), and the routed netlist of that flow is proved equal to the
  synthesized one, register by register. The ``rtl`` misses on 2,187 registers are taken to follow
  from the same fault, which a whole run on the mended layout must confirm.
* ``drc``: every npc.2 marker lies beside a ``sky130_fd_sc_hd__and2_0`` that the late repair placed
  with no padding. The fix is padding for that cell in every legalization, or keeping it out of
  synthesis.
* ``antenna``: the routed timing repair of the final stage added cells after the antenna repair,
  and 12 nets break the ratio. The final stage must repeat the antenna repair after its timing
  repair.
* ``clocks`` and ``electrical``: the worst slews are at the feeds of the macro clock buffers, which
  the mended stage no longer draws from far leaves. The port skew comes from the output registers
  under the merger's clock gate, and the 1,646 gated branches are not balanced against the free
  leaves.
* ``slack``: the walker's path from ``region_list_q`` to ``cur_kind_q`` has about 25 levels and
  misses by 2.6 ns at ss. It needs an RTL change (one register stage or a precomputed select),
  which is the first RTL change before freeze.
* ``record``: there was no ``runs/signoff.csv`` for the first whole run.

Channel usage
-------------

Global-route usage of the macro channels in the routed database of this run, as a share of
capacity, with the tiles over capacity in brackets (``flow/channel_map.py``, picture in
``doc/images/channel_usage.png``).

============  ===========  ==========  ==========  ==========
channel       met1         met2        met3        met4
============  ===========  ==========  ==========  ==========
north gap 0   81% (1)      83% (1)     71% (0)     66% (2)
south gap 0   80% (0)      81% (0)     71% (1)     59% (0)
north gap 1   79% (0)      88% (11)    60% (0)     76% (7)
south gap 1   79% (2)      94% (140)   66% (4)     88% (50)
north gap 2   80% (0)      85% (1)     62% (0)     69% (0)
south gap 2   80% (6)      95% (270)   65% (5)     87% (173)
north gap 3   78% (6)      88% (162)   65% (3)     73% (77)
south gap 3   80% (7)      88% (86)    65% (5)     75% (30)
north gap 4   79% (2)      84% (16)    65% (4)     68% (10)
south gap 4   81% (4)      92% (84)    72% (11)    85% (32)
north gap 5   79% (0)      83% (0)     69% (0)     66% (0)
south gap 5   80% (0)      88% (5)     71% (0)     77% (3)
mouth 1       65% (0)      96% (0)     42% (0)     86% (0)
mouth 2       64% (0)      120% (798)  43% (0)     108% (742)
mouth 3       66% (0)      111% (797)  45% (0)     104% (394)
mouth 4       63% (0)      98% (31)    43% (0)     91% (6)
strip         109% (1213)  68% (120)   98% (1104)  50% (58)
band channel  98% (2734)   83% (380)   98% (3439)  58% (79)
============  ===========  ==========  ==========  ==========

Tiles over capacity still routed clean in detail (0 router violations). The band channel and the
strip under the list banks carry most of the east-west traffic on met1 and met3, and the mouths
between the list banks carry the vertical traffic on met2 and met4.

Region utilization after placement (``flow/region_report.py``):

==========  ==========  ===========  ===========
region      free (um2)  cells (um2)  utilization
==========  ==========  ===========  ===========
west end    160,204     99,852       62.3%
lane 0      330,423     207,701      62.9%
lane 1      330,152     203,005      61.5%
lane 2      330,152     194,956      59.1%
lane 3      330,152     194,200      58.8%
lane 4      329,962     209,456      63.5%
east end    160,644     107,554      67.0%
block       1,971,690   1,216,723    61.7%
==========  ==========  ===========  ===========

Not run here: the scan shift simulation on this layout's netlist (it ran on an earlier stitched
netlist, and CI's floorplan check traces the chains of each placed layout), the four-state reset
check on this netlist, and the hand-off views.
