R23: spare cells in the base and the metal revision, trial layouts
==================================================================

Release 1.2 is to put islands of spare cells into the base and to prove them with one change made
in metal only, the fill packet of the metal revision (``doc/eco.rst``). This record holds the flow
pieces that were built for it, the trial layouts of the base with spares, their ECO stages and
the metal stage. Trial x9b, the flow of commits ``b27ceba`` and ``55eff56``, is the first to pass
all four sub-runs of sign-off that judge a layout here (``slack``, ``clocks``, ``power``,
``electrical``). The truncation revision does not yet close on it, so release 1.1 stands and no
record run was made.

Flow pieces
-----------

* ``flow/spare_cells.tcl`` lays out 59 islands after global placement and creates 84 units of
  spares (1,344 cells) with their tie cells, all held with ``dont_touch`` (``doc/plan.rst``, Spare
  cells). Every register lies within 433 to 441 um of an island after legalization (limit 450 um).
* ``flow/4_cts.tcl`` skips the spares in its loops, and after the tree is built hangs each spare
  flop on the nearest lane or ungated leaf, or takes it out.
* ``make spare-cost`` and ``make spare-access`` (``flow/layout.mk``).
* The metal stage ``eco/8_metal.tcl`` and ``eco/8_metal_final.tcl``, with ``make
  metal-registers``, ``make metal``, ``make metal-xor`` and ``make metal-planted-test``
  (``eco/metal.mk``), and the tools in ``flow/metal/``.

Trials
------

Each trial is a full build of the base from synthesis, in a build folder of its own, followed by
``signoff run signoff/zerotree_decoder.toml --only slack,clocks,power,electrical`` (figures below)
and the ECO stage. Release 1.1's figures (R22) are in the first row. Power is the workload's, in
mW; the mean is the register clock arrival at ss; pin slew is the register clock pins' at tt.

=====  ==========================================  ======  =====  =====  ======  ======   ======   ==============================
trial  flow                                        power   clock  mean   pin     setup    hold     failed, cause
                                                                  (ns)   slew    ss       ff
                                                                         (ps)    (ns)     (ns)
=====  ==========================================  ======  =====  =====  ======  ======   ======   ==============================
R22    release 1.1, no spares                      228.59  35.77  4.826  147.4   +0.221   +0.068   none
b1     spare flops clock sinks of the nearest      229.48  36.23  4.804  135.3   +0.312   +0.009   ``electrical``: a bridged
       register's lane clock, one tie per spare                                                    repeater net, 1.05 ns
b4     b1 with bridges undone above 0.45 ns        229.87  36.41  4.873  136.5   +0.154   +0.047   ``electrical``: lane 4's tree
                                                                                                   drawn to spare flops far from
                                                                                                   its registers, 0.79 ns
b6     spare flops hung on leaves after the tree,  231.58  38.25  4.831  146.7   -0.072   +0.058   ``slack``, ``electrical``,
       reference on extracted wires in routed                                                      power over 1.1's caps
       stages, 24 bridging rounds
x1     b6 with the reference on estimates but in   231.58  38.25  4.831  146.7   -0.071   +0.058   as b6
       the ECO stage
x4     x1 with one tie cell a unit, lane feeds     230.39  37.02  4.817  156.6   +0.097   +0.071   ``clocks``: 8 register pins
       above 0.35 ns given a repeater more, setup                                                  over 150 ps on leaves that
       margin 0.25 ns                                                                              took spare flops;
                                                                                                   ``electrical``: two data pins,
                                                                                                   0.763 ns
x7     x4 with spare flops only on leaves that     232.64  39.18  5.226  145.0   -0.017   +0.078   ``slack`` (an input port),
       stay within 0.21 ns, slew margin 30%, two                                                   ``electrical``: a lane tree
       units in each west island                                                                   net, 1.12 ns; power over the
                                                                                                   caps
x8     x7 with diodes only in the antenna repair   232.77  39.29  5.232  243.3   -0.057   +0.083   ``slack``, ``clocks``,
                                                                                                   ``electrical``: the same net,
                                                                                                   1.08 ns
x9     x4 with x7's leaf limit on spare flops      230.33  37.00  4.800  141.9   +0.017   -0.010   ``slack``: hold at ff on
                                                                                                   ``s_axis_tdata[2]``, 0.010 ns
                                                                                                   short
x9b    x9 with the final hold round at 0.13 ns     230.34  37.00  4.800  141.9   +0.015   +0.002   none of the four
=====  ==========================================  ======  =====  =====  ======  ======   ======   ==============================

Trials stopped before sign-off: islands held fixed through the timing-driven placement (tree
stage mean 5.195 ns, and the lane reset copy found no OR gate), lane feed repeaters every 1000 um
(tree stage mean 4.724 ns against 4.520), even islands every 300 um (a register 467 um from its
nearest island), and the west islands 150 um from the parser's middle (base stage -0.138 ns).

What the trials showed:

* Spare flops that are sinks while the tree is built change it. Hung on lane clocks far from a
  lane's registers, they drew lane 4's tree out to 0.79 ns of slew (b4). Hung on existing leaves
  after the build, the builder never sees them, but a leaf that takes one can pass the 150 ps
  limit at tt (x4: 157 ps).
* The tree builder's result moves with small changes of the placement. The islands alone, with
  no spare on the tree, took the tree stage from 4,589 buffers (R22) to 4,940 on the same
  placement without the spares and 5,060 with them (b6's flow), about 2 mW of clock power.
* The lane feeds' last hop ran 1.45 mm to lane 3's gate, 0.90 ns of slew at sign-off. On the
  placement estimates it read 0.41 ns.
* The router's extraction reads clock arrivals about 0.23 ns earlier than sign-off's. A
  dispatcher path of 7 ns across the die to a clock gate of lane 4 missed by 0.07 ns at a setup
  margin of 0.15 ns and met at 0.25 ns (x4).
* The port budgets' reference register, picked on placement estimates in a routed stage, lay
  0.36 ns before the extracted mean, and the ECO stage read -0.59 ns on the merger's output
  paths (b4). Picked on extracted wires in every routed stage (b6) or on estimates (x1), the base
  gave the same figures. The ECO stage now extracts before it reads the constraints.
* The spare flops' leaf guard of x7 held the register clock pins to 145.0 ps at tt. The same
  trial's tree came out 0.4 ns later and 2 mW heavier than x4's, from a placement that differed
  by the west islands' size and the slew margin, and diodes in place of load gates (x8) did not
  shorten the lane tree net that failed ``electrical``.
* With two units each, the west islands were too small for the fill change: the metal stage found
  no island in reach with seven free NOR gates (x7). The flow keeps four units there.

Global routing at the list-bank mouths
--------------------------------------

Usage against capacity on met2 / met4, with the tiles over capacity in brackets, from ``make
layout-reports`` (``channel_usage.txt``) of R22's release build and of trial x4. The islands keep
out of the mouths, and the mouths' usage is as before:

=====  =====================  =====================
mouth  release 1.1 (R22)      trial x4
=====  =====================  =====================
1      119% (798) / 107%      122% (798) / 108%
       (656)                  (752)
2      92% (15) / 70% (8)     90% (12) / 69% (5)
3      114% (737) / 105%      113% (740) / 104%
       (384)                  (336)
4      100% (141) / 85% (5)   98% (40) / 82% (4)
=====  =====================  =====================

Trial x4's layout picture was the first ``doc/images/layout_spares.png``; R24 replaced it with the
release build's.

Spare cost
----------

``make spare-cost`` ran the tree stage of the same placement with and without the spares and
weighed both at tt with sign-off's power engine and the activity of R22's sign-off run:

=========================  ==============  ==============  ===================
flow                       cells, total    clock network   the spares' own
=========================  ==============  ==============  ===================
b1 (flops as tree sinks)   -0.64 mW        -0.80 mW        0.70 mW
b6 (flops on leaves)       +1.77 mW        +1.23 mW        0.67 mW
=========================  ==============  ==============  ===================

With and without the spares the tree builder builds two different trees, so the difference is
mostly the builder's own spread, not the spares. The allowance was fixed from b6's flow before any
later trial was routed: 1.77 mW on the workload and 1.23 mW on the clock network, so base 1.2 must
stay at or under 230.36 mW and 37.00 mW, the ECO revision at or under 230.47 mW, and both under the
specification's caps. To the third decimal the allowance is 1.773 and 1.234 mW, so the limits are
230.359 mW and 37.006 mW. x4 is 0.03 and 0.02 mW over. x9b is within, at 230.338 and 37.001 mW,
with no margin to speak of. In sign-off the spare cells themselves take
0.30 to 0.32 mW (b4, b6).

ECO stage on the new base
-------------------------

The truncation ECO's four flops belong beside the configuration register at the west end, where
the west islands now stand. Its legalization moved them 135 to 318 um (against 54 um in R22), the
truncation nets then crossed the die from farther, and the routed repair undid its rounds on the
crowded wires: flow's worst slack -0.59 (b4), -0.76 (x1), -3.17 (x3), -0.16 ns (x4), with about
110 pins over their slew limit. In R22 the first round closed at +0.161 ns. The ECO revision is not
closed on base 1.2: on x9b the stage ends at -0.228 ns with 118 pins over their slew limit.

Metal stage
-----------

The metal stage ran on the routed bases of b4, b6 and x4, with the registers from ``make
metal-registers`` (``u_parser.flags_q[0]``, ``u_parser.irq_q``, from an equivalence run of 5 s).
On x4:

* island ``west_1``, 50 um from the registers of the patch, 13 spares used (7 NOR, 3 NAND,
  1 inverter, 2 muxes), 51 left in the island and 1,252 in the base;
* 30 nets changed, 13 of them new, routed in the scratch session with 118,414 nets held as special
  wiring, no routing or antenna violation;
* the net-by-net comparison with the base DEF lists exactly those 30 nets;
* setup at ss on the new paths +2.679 ns at ``flags_q[0]`` and +1.739 ns at ``irq_q``, hold +0.44
  and +0.40 ns (the stage's own extracted timing);
* ``make metal-xor`` found only mcon, met1, via, met2, via2 and met3 changed (6 of 51 layers,
  295 s; the same six on b6's base);
* ``make metal-synth-equivalence``: the metal synthesis is EQUIVALENT to the patched RTL;
  ``make metal-equivalence``: the metal layout's netlist is EQUIVALENT to the metal synthesis,
  register by register, with scan_en held at 0.

The layout proof first ended INCONCLUSIVE on 65 spare flops without a partner in the synthesis.
The equivalence rule now leaves unused spare flops out of its copy of the layout netlist and joins
each one's output to its scan input, since with scan_en at 0 they reach only unselected scan
inputs. Sign-off's ``equiv`` compares the whole netlist, and on b1's base passed with the spares
in place, as did ``structure`` and ``crossings``, with no ``[[allow]]`` entry.

On x9b the stage gave the same island, spares and 30 nets, +2.585 and +1.568 ns of setup, and
both own proofs EQUIVALENT. ``signoff run signoff/zerotree_decoder_metal.toml --only
frozen,equiv,structure,crossings,slack,electrical`` passed ``frozen`` (0 cells added, removed,
moved or resized, 30 nets rerouted, base layers unchanged), ``equiv``, ``structure``,
``crossings``, ``slack`` (setup +0.015 ns, hold +0.001 ns) and ``electrical``. ``make ci-metal-function`` passed ``lock``, ``design`` and ``bench``, fill run
included.

``make metal-planted-test`` stops with ``metal change: no island within 450 um of (32, 1091) has the
spares for the patch: ... 12 xor2 (4 free in west_1)``.

Whole sign-off of x9b and the spare pins
----------------------------------------

A whole sign-off run of the base on x9b's build (``signoff run signoff/zerotree_decoder.toml -j 8``,
without ``--record``, since the build is a trial's) passed 26 checks and failed three::

    FAIL  routing   rules/Cut_Spacing/mcon: 2 ... spare_even_21_0_low at 1791.470 1470.160 um,
                    spare_even_2_0_low at 71.070 583.440 um
    FAIL  drc       rule/ct.2: 2 of 'ct.2 : min. mcon spacing : 0.19um' at (1791.47, 1470.16),
                    (71.07, 583.44)
    FAIL  record    setup_slack_ns: 0.014929, recorded as 0.22081 (within 0.192)
    SIGNOFF FAIL zerotree_decoder (not signed off): 26 passed; failed: routing, drc, record

The routing and DRC failures are the same two places, mcon spacing on unit tie nets of even
islands. A unit's tie net reaches about 28 pins, and the router left these two markers that its
own count did not show. ``record`` compares with release 1.1's recorded figures and fails on the
setup slack, which a new record of 1.2 would replace. Every other check passed, ``equiv``,
``rtl``, ``structure``, ``crossings``, ``gatesim``, ``mutants``, ``lvs``, ``ir``, ``antenna``
and ``power`` among them.

``make spare-access`` on x9b stopped in the router: 16 of the 3,652 spare pins that it routes to
have no access point on the routed base (mostly outputs: ``buf_4/X`` 3, ``o21ai_2/Y`` 3,
``nand2_2/Y`` 2, ``nor2_2/Y`` 3, ``inv_2/Y`` 2, ``a21oi_2/Y``, ``xor2_2/X``, one diode), shut in by
the base's wires. So not every spare pin keeps its access after the base is routed. The base's
wiring needs to keep off the open spare pins (a routing blockage over each, or each output on a
net of its own), which is not done. The check's planted blockage (``make spare-access-planted``)
was not run.

``make metal-xor`` on x9b found mcon, met1, via, met2, via2, met3, via3 and met4 changed (8 of 51
layers), all allowed.

Closing the base and the ECO stage: trials x10 to x13, e1 and e2
----------------------------------------------------------------

The project's CI failed its ``early`` step on the flow of x9b: the placed DEF had the 84 spare
flops with open clock pins, so ``constrained`` found 84 unclocked registers and 168 scan inputs
behind them untimed (14 of 19 items). Four changes were tried against that, the two ct.2 markers
and the shut-in spare pins:

* x10: the spare flops connected to the clock port's net at the end of the placement stage and
  taken off again at the start of the tree stage, XOR input B tied high when the spares are
  made, and met1 blockages 0.1 um around every open spare pin (6,216 over 1,260 pins) while the
  base is routed. ``make early`` passed (``constrained`` 19 of 19). The XOR change moved the
  mirroring of 1,084 cells, the tree builder built another tree (63 spare flops kept, not 62),
  and detailed routing stopped at 7,104 violations, most in the list-bank mouths at y = 1333 um
  and 42 where a blockage took the tracks.
* x11: the XOR change made after the last placement step instead, no blockages. The placement
  equalled x9's (0 of 134,950 components differ in the placed DEF), yet the tree did not: 5,217
  clock buffers and 15 levels against 4,827 and 13. Connecting and removing the 84 clock pins in
  the database before the tree was enough to change the tree builder's result. The layout routed
  clean (flow +0.162 ns) but failed ``electrical`` on five pins (a clock gate's clock pin at
  0.896 ns, a list bank's address at 0.902 ns, limit 0.75).
* x12: x11's tree with the blockages of x10: detailed routing stopped at 8,427 violations. The
  blockages are not in the flow, and hazard SP-8 stays open.
* x13 (commit ``8f6a134``): the stage's database stays as x9b's, the spare flops are on the clock
  port's net in the placed DEF only, and input B of each spare XOR goes to its unit's high tie
  net in the final stage after the routed repairs, with only the 168 tie nets routed again (a
  unit whose flop the tree stage removed gets its high net back). The placed database equalled
  x9b's byte for byte, so the tree and route stages were x9b's; the final stage's slack was x9b's
  (+0.015 ns). ``make early``, ``make ci-floorplan-check`` and ``make ci-check-faults`` (33 of
  33) passed on it.

The ECO stage on x9b's base ended at -0.228 ns with 118 pins over their limits, since the routed
repair undid its rounds for three shorts at a list bank's corner (628.98, 1161.88). In e1 and e2
the stage repaired limits and setup on the global routes before detailed routing (commit
``7f3e5c0``):

=====  ==================================================  ==========  ======================
trial  ECO stage                                           flow slack  sign-off sub-run
=====  ==================================================  ==========  ======================
e1     repair on global routes, base cells held            +0.196 ns   ``clocks`` fails:
                                                                       truncation_q[2]/CLK
                                                                       169 ps at tt (150),
                                                                       six pins of its leaf
e2     e1, truncation flops without padding, each on the   +0.246 ns   ``slack``, ``clocks``,
       configuration leaf whose buffer is nearest                      ``power``,
                                                                       ``electrical``,
                                                                       ``frozen`` pass
e3     e2 on x13's base, setup on the global routes        +0.257 ns   the same five pass
       repaired without the 0.25 ns margin
=====  ==================================================  ==========  ======================

In e1 one truncation flop hung 90 um from its leaf buffer. In e2 the four lie 51, 98, 53 and
43 um from theirs. e2's ECO revision on x9b's base: setup +0.367 ns, hold +0.100 ns, mean clock
arrival 4.808 ns, clock pin slew 142.0 ps, workload 230.486 mW and clock network 37.068 mW. The
ECO revision's limits are 228.692 + 1.773 = 230.465 mW and 35.826 + 1.234 = 37.060 mW, so e2 is
0.021 mW and 0.008 mW over them; the specification's caps (231.2 and 38.1 mW) hold.

On x13's base the stage of e2 gave 230.471 mW and 37.057 mW (setup +0.335 ns), still 0.006 mW
over the workload limit. Its repair on the global routes had put 111 buffers on 18 base paths
that the routed base had closed and that stood within the 0.25 ns margin only on the estimates.
Without the margin there (e3, commit ``0ee1cbd``; the routed repair keeps it) it put 56, and the
revision came to 230.460 mW and 37.058 mW, setup +0.129 ns, hold +0.100 ns, with ``slack``,
``clocks``, ``power``, ``electrical`` and ``frozen`` passing.

A whole sign-off run of x13's base (``-j 6``, without ``--record``) passed 28 checks, ``routing``
and ``drc`` among them, and failed only ``record`` against 1.1's setup figure (+0.014 against
+0.221 ns). Its figures: 230.340 mW, 37.003 mW, mean 4.800 ns, clock pins 141.9 ps. R24 recorded
this layout.

Not run
-------

No record run, ``make signoff`` or ``make release`` was made on any trial; R24 made them. The metal
revision's configuration ran the checks named above only on the trials. The ECO revision's
sign-off ran as the five checks named above on e1, e2 and e3, and whole only in R24.
