R12: whole sign-off, signed off
===============================

The layout was built by ``make gds`` from a clean clone of commit ``7b7883d`` (frozen RTL
``eaed3a1``, outline of R08, the flow of R10 and R11 with the SRAM pin buffers of the open
antenna check), with the build folder empty at the start. The whole sign-off command ran on it
with ``--record`` (``signoff run signoff/zerotree_decoder.toml -j 10 --record``, 34 minutes) and
wrote ``runs/signoff.csv``. ``signoff/pending`` was empty.

Changes since R09
-----------------

* Placement: the placer counts legalization's padding and caps its local density at 0.80, and
  setup is repaired before legalization (R10). Placed WNS at ss went from -8.95 to +0.74 ns.
* Clock tree: the tree builder places its own repeaters at most 350 um apart, and each macro clock
  buffer stands beside the leaf driver that feeds it (R11). No clock pin is over the slew limit.
* Final stage: hold and the limits are repaired after the last antenna repair, and OpenROAD's
  antenna check runs on the routed DEF. It named two data pins of lane 2's bank 1 here, and a
  buffer beside each cleared them in one round.

Report
------

::

    PASS  lock, design, bench, size, coverage, grid, structure, antenna, placement, crossings,
          macros, parasitics, electrical, equiv, slack, corners, exceptions, constrained, clocks,
          sdc, routing, mutants, gatesim, power, ir, lvs, rtl, drc, goals (29 checks)
    N/A   frozen, rebuilt, levels, faults, record
    PASS  antenna      1 of 1 items passed
            nets : 0 nets break an antenna rule
    PASS  electrical   19 of 19 items passed
            slew/func/ss_100C_1v60 : 0 pins over; worst g_lane[4].u_lane.u_list.u_bank.u_macro/addr0[2]
            0.6495 ns (at most 0.75)
    PASS  slack        45 of 45 items passed
            setup/func/ss_100C_1v60 : 0.068962 ns (at least 0), s_axis_tdata[26] to
            u_input_skid.main_data_q[26]$_DFFE_PP_/D
            hold/func/ff_n40C_1v95 : 0.094546 ns (at least 0), g_lane[2].u_lane.u_fifo.word_q[5][18]
            to g_lane[2].u_lane.u_fifo.word_q[21][18]$_DFFE_PP_/SCD
            removal/func/ff_n40C_1v95 : 0.083034 ns (at least 0), u_reset_sync.sync_q to
            g_lane[1].u_reset_stage.stage_q$_DFF_PP0_/RESET_B
    PASS  clocks       10 of 10 items passed
            port_skew/func/ss_100C_1v60/clk : 0.13197 ns (at most 0.5), mean 6.512
    PASS  drc          3 of 3 items passed
            deck : ran 236 KLayout rules
    SIGNOFF PASS zerotree_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

=================================  ==========================================================
figure                             value
=================================  ==========================================================
setup, func, ss / tt / ff          +0.069 / +1.444 / +1.995 ns, no endpoint misses
setup, shift, ss / tt / ff         +15.317 / +17.500 / +18.291 ns
recovery, shift, ss / tt / ff      +3.669 / +6.352 / +7.473 ns (the 9.6 ns bound on ``rst_n``)
hold, ss / tt / ff (both modes)    +0.351 / +0.160 / +0.095 ns; removal +0.083 ns at ff
recovery, func, ss                 +0.705 ns
decoder loop at ss (DR-10)         +0.95 ns at ``range_q`` of lane 0 (see below)
clock, mean arrival at port regs   6.512 / 3.586 / 2.365 ns at ss / tt / ff
port skew, func ss / tt / ff       0.132 / 0.097 / 0.060 ns (at most 0.5)
port skew, shift ss / tt / ff      0.183 / 0.127 / 0.085 ns (at most 1.2)
clock-pin slew at tt               115.0 ps (at most 150)
slew, capacitance, fanout          0 pins over; worst slew 0.650 ns at an SRAM address pin
antenna, DRC, router violations    0 nets; 0 markers; 0
LVS, routing                       pass; 243,093 instances, 119,327 nets, 169 ports compared;
                                   0 of 119,120 signal nets open, 0 shorts
static IR drop                     VGND 1.446% (26.0 mV), VPWR 1.282% (23.1 mV)
power on the workload              231.1 mW at tt (estimate: the SRAMs' power is Liberty's)
coverage                           98.3% of lines, 98.7% of branches
mutants                            30 of 30 and 20 of 20 in control logic caught
rtl comparison                     pass; 23,242 of 23,337 next states proved, no difference
                                   in 64 random runs of 20,000 cycles
cells (synthesis), registers       83,578, 22,997
die, utilization                   3075.60 x 2050.40 um (6.306 mm2); 54.6% at the floorplan,
                                   63.3% after placement
cell area, wire length             1.269 mm2, 6.62 m
=================================  ==========================================================

Paths through the SRAMs rest on their typical-only timing view and are estimates. The decoder
loop was read with ``report_checks`` in OpenROAD on sign-off's own database and ss extraction,
with the ``func`` constraints; that session reads the worst path at -0.01 ns, 0.08 ns below
sign-off, so the loop's figure leans to the safe side.

The flow's own figures at ss: placed WNS +0.74 ns, TNS 0 (ideal clocks), +0.01 ns after the
tree and its repair, -0.05 ns (TNS -0.06 ns) at the route stage, and +0.112 ns with hold
+0.092 ns at the final stage. The global router counts 29,417 tracks over the adjusted
capacity, all with free tracks, and the detailed router finished with no violation.

Own checks on this layout
-------------------------

* ``make equivalence``: the synthesized netlist is EQUIVALENT to the RTL, and the final netlist
  EQUIVALENT to the synthesized one, register by register (``scan_en`` held at 0).
* ``make scan-test``: 22,997 scan flops in 16 chains of 1,437 to 1,438 (0.07% spread), all shift
  through 2,900 cycles in the simulator.
* ``make reset-test``: no control output is unknown after reset, in four-state simulation of the
  RTL and of the final netlist.
* ``flow/check_targets.py`` on the placed DEF: 0 failed, and its 32 planted faults of
  ``make -C tests/checks placed`` all fail it (run on the identical placed DEF of R10).
* ``make layout-reports``: region utilization, clock arrivals and the channel usage map below.
* CI (``.ci/run`` from a clean clone of commit ``b3413e5``, with an empty home folder): 10 passed,
  0 failed in 16 minutes. Its check of the final database reads setup +0.112 ns and hold
  +0.092 ns in ``func`` mode, with no wiring fault and no router marker, and the floorplan
  check and its 32 planted faults pass. The same CI on commit ``c6313b1``, with the clock report's
  tests, passed 10 of 10 in 15 minutes.

Clock arrivals at ss from the tree stage, on placement estimates (``flow/clock_report.py``). The
port register row was added after R12; it comes from a rebuild with the marking of port
registers in the tree stage, whose final DEF is byte-identical to R12's (sha256 ``e6c1b69c...``).

================  ======  ==========  ===========  =========  ===========
sinks              count  first (ns)  median (ns)  last (ns)  spread (ns)
================  ======  ==========  ===========  =========  ===========
registers          22997       6.212        6.413      6.609        0.397
port registers       170       6.343        6.438      6.469        0.126
macro clock pins      30       6.278        6.393      6.738        0.460
clock gates         1666       2.499        5.631      6.169        3.670
================  ======  ==========  ===========  =========  ===========

The port registers arrive -0.069 to +0.057 ns from the register mean of 6.412 ns, and the macro
clock pins -0.135 to +0.326 ns from the register median. Sign-off, on extracted wires, reads the
port registers within 0.132 ns of their mean.

Channel usage
-------------

Global-route usage of the macro channels in the final database, as a share of capacity, with the
tiles over capacity in brackets (``flow/channel_map.py``, picture in
``doc/images/channel_usage.png``). The band channel on met1 and met3 and the mouths between the
list banks of lanes 0 and 1 and of lanes 2 and 3 on met2 and met4 are still the crowded places,
at up to 120%. The detailed router closes them.

============  ===========  ==========  ===========  ==========
channel       met1         met2        met3         met4
============  ===========  ==========  ===========  ==========
north gap 0   80% (1)      83% (0)     66% (1)      68% (0)
south gap 0   80% (1)      87% (10)    72% (3)      71% (1)
north gap 1   81% (18)     89% (132)   64% (24)     75% (51)
south gap 1   81% (1)      92% (117)   69% (4)      81% (35)
north gap 2   81% (10)     83% (96)    66% (14)     67% (32)
south gap 2   82% (5)      88% (101)   73% (18)     76% (56)
north gap 3   80% (6)      87% (83)    70% (14)     70% (23)
south gap 3   80% (8)      93% (554)   68% (24)     80% (282)
north gap 4   78% (9)      84% (23)    64% (19)     69% (12)
south gap 4   79% (0)      89% (24)    66% (0)      75% (8)
north gap 5   81% (0)      84% (32)    66% (1)      68% (4)
south gap 5   80% (0)      87% (40)    69% (7)      72% (9)
mouth 1       64% (0)      120% (798)  45% (1)      108% (735)
mouth 2       62% (0)      92% (17)    40% (0)      72% (9)
mouth 3       63% (0)      114% (740)  41% (0)      105% (417)
mouth 4       64% (0)      99% (72)    41% (0)      83% (3)
strip         84% (107)    65% (59)    73% (61)     47% (37)
band channel  101% (4611)  84% (1144)  102% (5325)  59% (229)
============  ===========  ==========  ===========  ==========

Open
----

* ``make views`` wrote the hand-off views of this layout (GDS, abstract LEF, netlist, SDC, and
  Liberty and SPEF for each corner, one session a corner). The ``m_axis_tvalid`` clock-to-output
  at the tables' smallest slew and load reads 7.76, 4.20 and 2.75 ns at ss, tt and ff. Sign-off
  does not check these views.
* The mouths between the list banks stay over the global router's capacity on met2 and met4.
  Small changes of placement have flipped global route between pass and fail there (R10's first
  try failed with GRT-0232).
