R03: sign-off timing of the first routed layout
===============================================

Sign-off's timing, electrical and parasitics checks ran on the routed layout of R02
(``signoff run ... --only slack,electrical,clocks,parasitics``).

Result
------

========================  ================================================================
check                     result
========================  ================================================================
parasitics                pass
setup, func, ss           -4.385 ns, 4,375 of 46,210 endpoints, ``g_lane[3].u_lane.state_q[0]``
                          to ``u_coefgen.row_split_q[15]``, through a buf_4 driving 975 fF
                          at a slew of 4.1 ns
recovery, func, ss        -2.141 ns, 1,836 of 5,240 endpoints, from ``u_reset_sync.sync_q``
                          through a chain of repair buffers across the die
slew, ss                  5,443 pins over the constraints' 0.75 ns, worst 5.18 ns
capacitance, ss           137 pins over
========================  ================================================================

Diagnosis
---------

* The flow's own final report did not extract the written database the way sign-off does, so
  it missed long unbuffered wires left by the late repair steps. Its figures cannot be used to
  judge a layout until they agree with sign-off's.
* The synchronized reset fanned out from one flop near the clock pin to every control register
  of the die. Repair strung buffers along it, and its run across the die did not fit the cycle.
  The synchronizer flop also sat on a late clock leaf (1.25 ns slew, 5.86 ns insertion against
  about 3.4 ns at the other registers).

Fix
---

* RTL: the synchronized reset now reaches each region through a local stage flop
  (``ztd_reset_stage``), one for the west units, one for each lane and one for the merger. The
  path across the die ends at seven flops, and each wide reset tree stays in its region. All
  twelve bench runs pass after the change.
* Flow: the late stages are to be judged with extracted parasitics, as sign-off does (R04).
