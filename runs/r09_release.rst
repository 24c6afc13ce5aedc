R09: whole sign-off of the frozen design
========================================

The layout was built by ``make gds`` from a clean clone of commit ``ecf78a9`` (frozen RTL
``eaed3a1``, outline of R08, the layout fixes of commit ``554cb1b``), with the build folder
empty at the start. The whole sign-off command ran on it with ``--record`` (``signoff run
signoff/zerotree_decoder.toml -j 10 --record``, 35 minutes), and wrote the first rows of
``runs/signoff.csv``.

Fixes since R07
---------------

* npc.2: ``sky130_fd_sc_hd__and2_0`` is barred from the repairs and padded by a site on each side
  in every legalization. The deck finds no marker.
* Antenna: the router counted the kit diode's gate area into every net that a diode joins, and
  sign-off does not, so the router passed nets up to eight times over the ratio. A run-time copy
  of the cell LEF drops that area, and the final stage repeats the antenna repair and route after
  its last timing repair. 21 nets fell to 1.
* Clocks: the placer left clock gates beside their enable logic, up to a bank's width from their
  registers, and the gated branches detoured across the banks. All 1,666 gates are moved to the
  median of their loads before the tree is built. Port skew fell from 1.97 to 0.17 ns at ss.
* Load: the list banks' read data pins faced a strip with no rows. Five rows under each list bank
  are kept for their buffers, and no pin is over its capacitance limit.
* Hold: a second routed pass repairs hold and the limits alone, since a round undone for setup
  had left scan links 0.04 ns short at ff.
* GDS: with the relative build folder of a clean checkout, the merge missed the macro LEFs and
  placed the turned SRAMs off their sites, which the first try of this run found in ``lvs``
  (26 cells differ). Paths are now absolute and the merge stops on that warning (``ecf78a9``).

Report
------

::

    PASS  lock, design, bench, size, grid, structure, coverage, placement, macros, crossings,
          parasitics, corners, equiv, exceptions, constrained, clocks, sdc, routing, power, ir,
          gatesim, mutants, lvs, rtl (25 checks)
    OPEN  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: g_lane[2].u_lane.u_banks.p0_wdata_q[1][16] on
            met4 at g_lane[2].u_lane.u_banks.g_bank[1].u_bank.u_macro/din0[16] (ratio 937.60, at most 400.00)
    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 31 pins over; worst clkbuf_leaf_2__002194_/A 1.574 ns (at most 0.75)
            fail slew/func/tt_025C_1v80: 3 pins over; worst clkbuf_leaf_2__002194_/A 1.097 ns
            fail slew/func/ff_n40C_1v95: 3 pins over; worst clkbuf_leaf_2__002194_/A 0.7998 ns
    FAIL  slack        45 of 46 items passed
            fail pending/*: nothing fails under the pending row zerotree_decoder:slack: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row zerotree_decoder:drc: remove the row
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row zerotree_decoder:record: remove the row
    SIGNOFF FAIL zerotree_decoder (not signed off): 25 passed; failed: drc, slack, record;
      open: antenna, electrical

The three failed checks fail only on their stale pending rows, which are now removed. What is left
is one antenna net and the slew misses, both listed in ``signoff/pending``.

Figures
-------

=================================  ==========================================================
figure                             value
=================================  ==========================================================
setup, func, ss / tt / ff          +0.204 / +1.577 / +2.123 ns, no endpoint misses
setup, shift, ss / tt / ff         +6.373 / +7.813 / +8.428 ns
hold, ss / tt / ff (both modes)    +0.338 / +0.158 / +0.086 ns
decoder loop at ss (DR-10)         +0.295 ns, ``offset_q`` to ``range_q``
clock, mean arrival at port regs   5.791 / 3.221 / 2.111 ns at ss / tt / ff
port skew, func ss / tt / ff       0.174 / 0.091 / 0.060 ns (at most 0.5)
clock-pin slew at tt               140.6 ps (at most 150)
slew, capacitance                  31 pins over at ss, 3 at tt and ff; capacitance 0
antenna, DRC, router violations    1 net; 0 markers; 0
LVS, routing                       pass; 122,561 nets, 0 opens, 0 shorts
static IR drop                     VGND 1.450% (26.1 mV), VPWR 1.264% (22.7 mV)
power on the workload              229.4 mW at tt (estimate: the SRAMs' power is Liberty's)
coverage                           98.3% of lines, 98.7% of branches
mutants                            30 of 30 and 20 of 20 in control logic caught
rtl comparison                     pass; 95 of 70,372 points rest on random cycles
cells (synthesis), registers       83,593 (synthesis report), 22,997
die, utilization                   3075.60 x 2050.40 um (6.306 mm2); 54.6% at the floorplan,
                                   63.1% after placement
cell area, wire length             1.279 mm2, 6.94 m
=================================  ==========================================================

Paths through the SRAMs rest on their typical-only timing view and are estimates.

The flow's own figures: placed WNS -8.95 ns before any timing repair (a lane 4 decoder path at
placement, with unbuffered wires), +0.30 ns after the tree and its repair, -0.04 ns at the route
stage, +0.100 ns and hold +0.061 ns at the final stage. The global router's congestion report
counts 24,439 tracks over the adjusted capacity, and the detailed router finished with no
violation.

Own checks on this layout
-------------------------

* ``make equivalence``: the synthesized netlist is EQUIVALENT to the RTL, and the final netlist
  EQUIVALENT to the synthesized one, register by register (``scan_en`` held at 0).
* ``make scan-test``: 22,997 scan flops in 16 chains of 1,437 to 1,438 (0.07% spread), all shift
  through 2,900 cycles in the simulator.
* ``make reset-test``: no control output is unknown after reset, in four-state simulation of the
  RTL and of the final netlist.
* ``make layout-reports``: region utilization, clock arrivals and the channel usage map below.
* CI (``.ci/run`` from a clean clone of commit ``5bb80db``, with an empty home folder): 8 passed,
  0 failed in 12 minutes. Its check of the final database reads setup +0.100 ns and hold
  +0.061 ns in ``func`` mode, with no wiring fault and no router marker. The first try, on
  ``fcb6fd5``, failed that check at -14.57 ns, since it timed ``scan_en`` as free; the check now
  reads the ``func`` mode.

Clock arrivals at ss from the tree stage (``flow/clock_report.py``):

================  ======  ==========  ===========  =========  ===========
sinks              count  first (ns)  median (ns)  last (ns)  spread (ns)
================  ======  ==========  ===========  =========  ===========
registers          22997       5.222        5.451      6.017        0.795
macro clock pins      30       5.281        5.478      5.887        0.606
clock gates         1666       2.014        4.664      5.368        3.354
================  ======  ==========  ===========  =========  ===========

Channel usage
-------------

Global-route usage of the macro channels in the final database, as a share of capacity, with
the tiles over capacity in brackets (``flow/channel_map.py``, picture in
``doc/images/channel_usage.png``). The band channel on met1 and met3 and the mouths between the
list banks of lanes 0 and 1 and of lanes 2 and 3 on met2 and met4 are the crowded places.

============  ===========  ==========  ===========  ==========
channel       met1         met2        met3         met4
============  ===========  ==========  ===========  ==========
north gap 0   84% (0)      87% (1)     69% (0)      73% (0)
south gap 0   82% (0)      87% (10)    71% (3)      70% (3)
north gap 1   84% (25)     94% (160)   68% (15)     84% (37)
south gap 1   82% (2)      92% (94)    68% (4)      81% (22)
north gap 2   83% (4)      90% (191)   66% (5)      77% (88)
south gap 2   83% (4)      87% (49)    70% (3)      73% (15)
north gap 3   81% (4)      88% (64)    68% (5)      72% (11)
south gap 3   80% (5)      93% (424)   66% (4)      81% (153)
north gap 4   81% (9)      88% (15)    65% (10)     75% (5)
south gap 4   82% (6)      93% (147)   69% (10)     85% (45)
north gap 5   83% (0)      86% (7)     69% (0)      70% (0)
south gap 5   83% (1)      90% (33)    70% (4)      78% (3)
mouth 1       64% (0)      120% (798)  46% (0)      107% (637)
mouth 2       61% (0)      86% (4)     36% (0)      63% (0)
mouth 3       62% (0)      109% (708)  40% (0)      103% (219)
mouth 4       63% (0)      97% (49)    40% (0)      81% (2)
strip         83% (43)     64% (46)    71% (6)      45% (15)
band channel  101% (4699)  82% (529)   100% (4333)  54% (56)
============  ===========  ==========  ===========  ==========

Open
----

* One antenna net into an SRAM data pin: sign-off reads 937.6 against 400 where the router reads
  259 against 2778, so the router's own check does not see it. A diode beside the banks' data
  pins is the likely fix, not yet tried.
* 31 slew misses at ss: the worst is a clock-gate net whose registers lie in two distant places,
  whose 4.5 mm route now also carries antenna load gates; most others are macro clock buffer feeds
  over long wires.
* Placed timing before repair is far from the trial netlist's target of -0.48 ns, since the flow
  repairs timing only from the tree stage on.
* Not run: the hand-off views of this layout.
