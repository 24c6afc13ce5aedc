R11: tree repeaters from the tree builder
=========================================

R11 replaces R10's clock wire repair. The tree builder places its own repeaters at most 350 um
apart (``-distance_between_buffers``), so that it balances them, and each macro clock buffer
stands beside the leaf driver that feeds it and drives the wire to its macro alone. Before, the
buffer stood at the macro pin and drew its feed net out by up to 1.2 mm (0.90 ns of slew in
R09). Hold and the limits are repaired after the last antenna repair. Placement is R10's.

=================================  ==========================  ==========================
figure                             R10                         R11
=================================  ==========================  ==========================
tree latency at ss, as built       4.87 to 5.20 ns             6.00 to 6.36 ns
tree skew, as built                330 ps                      358 ps
routed setup, hold (flow)          +0.098, +0.098 ns           +0.112, +0.092 ns
pins at or over limits (flow)      0                           0
sign-off slack                     -0.174 ns, 35 ends          pass, 45 of 45 items
sign-off electrical                5 slew pins over at ss      pass
sign-off clocks                    not run                     pass, 10 of 10 items
open antenna check                 0 pins                      1 pin after three rounds
=================================  ==========================  ==========================

The open antenna check named two SRAM data pins of lane 2's bank 1. A diode cleared one. The
other, ``din0[29]``, stayed at 1610 against 400 on met4 with three diodes on its net: its route
runs 58 um up met4 from the diodes' branch to the driver, and OpenROAD counts that met4 into the
pin's area but neither the driver's diffusion nor the diodes'. The check now puts a buffer beside
an SRAM pin that it names, so that the pin's own net is short. Tried on R11's routed database with
the diodes taken out, one buffer cleared the pin in one round.

Sign-off checks run: ``--only slack,electrical,clocks``. ``electrical`` failed only on its pending
row, which is removed. The antenna check of sign-off was not run on R11, since its flow run
predates the buffer.
