R14: whole sign-off of the ECO revision
=======================================

The ECO layout was built by ``make eco-gds`` in a clone of commit ``e648883``, on the base
database of ``make gds`` in the same clone (final DEF sha256 ``e6c1b69c...``, as R12). The whole
sign-off command ran on it with ``--record`` (``signoff run signoff/zerotree_decoder_eco.toml -j 8
--record``, 27 minutes), which added the ECO revision's rows to ``runs/signoff.csv``. The ECO
revision is not signed off: setup at ss misses on 17 endpoints, which ``signoff/pending`` lists.

Report
------

::

    SIGNOFF OPEN zerotree_decoder_eco (not signed off): 29 passed; open: slack;
                 not applicable: rebuilt, levels, faults, record
    OPEN  slack        44 of 45 items passed
            fail setup/func/ss_100C_1v60: -0.25463 ns (at least 0), u_merger.u_fifo.rd_ptr_q[0]$_DFFE_PP0P_/Q
            to u_merger.u_fifo.out_data_q[12]$_DFF_P_/D; 17 of 48349 endpoints miss, by 2.314 ns in all
    PASS  frozen       9 of 9 items passed
    PASS  goals        2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed

Figures
-------

=================================  ==========================================================
figure                             value
=================================  ==========================================================
setup, func, ss / tt / ff          -0.255 (17 endpoints, TNS -2.31) / +1.445 / +1.996 ns
setup, shift, ss / tt / ff         +15.317 / +17.501 / +18.290 ns, as in R12
recovery, shift, ss / tt / ff      +3.669 / +6.352 / +7.473 ns (the 9.6 ns bound on ``rst_n``)
hold, func, ss / tt / ff           +0.322 / +0.153 / +0.083 ns
hold, shift, ss / tt / ff          +0.351 / +0.159 / +0.094 ns
port skew, clock-pin slew          0.180 ns; 115.1 ps
frozen base                        0 cells moved, 0 resized, 2 removed, 550 added, 4,253 nets
                                   routed again; ports, pins, outline, clock tree, placement,
                                   met5 and via4 unchanged but for the four new clock sinks
equivalence, RTL comparison        pass (final netlist to the ECO synthesis and to the patched
                                   RTL)
bench, coverage, mutants           12 runs pass; 98.8% lines, 99.0% branches; 30 of 30 and
                                   20 of 20 caught; gate simulation 24 of 24 pass
antenna, DRC, LVS, routing         pass, 0 markers
static IR drop, power              VGND 1.446%; 231.2 mW at tt (estimate, SRAM Liberty typical)
cells (ECO synthesis), registers   84,227, 23,001
=================================  ==========================================================

The 17 failing endpoints are output data registers (``out_data_q``) behind the FIFO read mux and
the half-step logic. Sign-off reads the miss 0.29 ns smaller than the stage (R13).

Own checks on this layout
-------------------------

* ``make eco-route-check``: setup -0.546 ns (open, listed), hold +0.092 ns, no wiring fault, no
  router marker.
* ``make eco-equivalence``: the ECO synthesis is EQUIVALENT to the patched RTL, and the ECO
  layout netlist to the ECO synthesis, register by register.
* ``make eco-scan-test``: 23,001 scan flops in 16 chains of 1,437 to 1,441 (0.28% spread), all
  shift through 2,906 cycles.
* ``make eco-reset-test``: no control output of the patched RTL or of the ECO layout netlist is
  unknown after reset.
* CI (``.ci/run`` on a clean clone of ``e648883`` with an empty home folder): 11 passed, 0 failed
  in 13 minutes, with the ECO bench. The same CI on commit ``c7bb10d``, which adds these
  records, passed 11 of 11 in 13 minutes.

Not run: the hand-off views of the ECO revision (``make views`` writes the base's only).
