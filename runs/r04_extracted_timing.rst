R04: late stages timed on extracted wires
=========================================

Cause
-----

R03 showed that the flow's final report read +0.50 ns where sign-off read -4.38 ns. The final
stage extracted the routed wires but never passed the result to the timer, so its figure had no
wires at all, and its repair worked on global-route estimates. The estimates also used flat met2
and met3 values that underrated long wires, antenna repair added repeaters after the last timing
repair, and nothing repaired slew and load after the clock tree or global route. The macro clock
pins hung straight on register leaves and overloaded one leaf (1.25 ns of slew), which was the
leaf of the reset synchronizer.

Fix
---

* Estimates follow the kit's max extraction rules and sign-off's via resistances.
* The final stage extracts with the max rules for the slow corner and the min rules for the fast
  one, reads the SPEF back, repairs on it and reports on it.
* Slew and load are repaired after the clock tree and after global route.
* Each macro clock pin has its own buffer, fed from the input of the nearest leaf driver.
* Ports are buffered after scan stitching.
* The flow's combined mode leaves ``scan_en`` and ``test_mode`` free. Their setup paths into the
  clock-gate enables set the worst slack there (-9.35 ns at global route) and made the repair give
  up early, so the flow cuts setup from these two ports. Both sign-off modes hold them by case
  analysis, so no signed-off path is affected.

Results
-------

Sign-off's timing checks (``--only slack,electrical,clocks,parasitics``) on the layout before and
after. The netlist after also has the reset stage flops of R03 and the clock gates of R01.

===========================  =====================  =====================
figure (func, ss unless      R03 layout             R04 layout
stated)
===========================  =====================  =====================
flow's final setup           +0.50 ns (no wires)    -2.566 ns
sign-off setup               -4.385 ns, 4,375 ends  -2.624 ns, 579 ends
setup tt / ff                +0.79 / +1.82 ns       +1.46 / +2.03 ns
recovery                     -2.141 ns              +0.596 ns
hold ss / tt / ff            +0.342 / +0.117 /      +0.273 / -0.010 /
                             +0.062 ns              +0.064 ns
output setup                 +1.42 ns               -0.507 ns
slew pins over, ss           5,443                  339
capacitance pins over, ss    137                    68
clock-pin slew, tt           894.9 ps               181.2 ps
port skew, ss                0.41 ns                2.40 ns
===========================  =====================  =====================

The flow's worst slack is now within 2.2% of sign-off's. Other tries in this round are not kept:
a clock-pin slew aim of 0.25 ns (14 levels, 5,470 buffers, 6.3 ns skew), macro clock feeds chosen
by arrival (the antenna repeaters moved the estimate to -7.29 ns), diodes alone for antennas
(1,974 diodes, detailed route stalled at 200 to 300 violations), and a tree built on flat wire
values (-2.2 ns of hold into SRAM ``din``).

Open
----

* Setup -2.62 ns in the lane walker (``region_list_q`` to ``cur_kind_q``, about 25 levels and one
  long net).
* Port skew 2.40 ns and output setup -0.51 ns: the output registers under the merger's clock gate
  are clocked at 8.14 ns against a mean of 5.75 ns. The gated branches (1,646 gates, 2.0 to
  5.2 ns) are not balanced against the free leaves, so the tree structure needs work.
* Slew and load at the feeds of three macro clock buffers (about 4 ns).
* Hold -0.010 ns at tt into an SRAM ``din``, since the flow does not time the typical corner.
