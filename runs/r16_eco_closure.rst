R16: ECO setup closed at the data pins
=======================================

R14 left the ECO revision 0.255 ns short of setup at ss on 17 ``out_data_q`` bits, behind the
FIFO read mux and the half-step logic. The read mux output reaches the output registers at about
12.9 ns, and the base cells around it are held by the rules of the change. This run moves the
half step out of that path, to the other side of the output registers.

Room at the pins
----------------

On the base layout (R12, sign-off's ``slack`` at ss) the 64 ``m_axis_tdata`` pins had between
+1.54 ns (``m_axis_tdata[46]``) and +3.26 ns of setup slack against the east output budget of
4.3 ns, with ``out_data_q`` driving each pin through a chain of repeaters. A nonzero test of 15
bits and one gate a bit fit in that room, while the read side keeps the base's timing.

Change
------

* RTL (``eco/truncation.patch``): ``out_data_q`` is loaded from the read mux as in the base, and
  the half step is applied between the registers and ``m_axis_tdata``. The assertion of the
  output FIFO now checks that ``out_valid`` (``m_axis_tvalid``) is low in the cycle after the
  truncation field changes, which is the premise of the two-cycle paths from
  ``u_parser.truncation_q`` to the data pins. The paths to ``out_data_q`` lose their exception.
  The output registers are empty at every configuration barrier, so the pins never change under
  a valid beat.
* Patch module ``eco/cells/ztd_eco_rebuild.sv``: 143 cells, with the register outputs for the
  nonzero tests and the pin path as a separate input.
* Stage: the patch sits in front of the buffer that drives each of the 60 magnitude pins.

Tries
-----

=====================================  ==============  =============================================
try                                    stage WNS (ss)  sign-off
=====================================  ==============  =============================================
R14 layout, half step before the       -0.546 ns       setup -0.255 ns on 17 endpoints (R14)
output registers
patch driving the pins directly        +0.105 ns       slack met; ``electrical`` failed:
                                                       ``port_buffers``, 30 pins driven by a patch
                                                       gate with no buffer
patch in front of the pin buffers      +0.120 ns       SIGNOFF PASS (this record)
=====================================  ==============  =============================================

Sign-off
--------

The layout was built by ``make THREADS=8 eco-gds`` from a clone of ``54374c8`` carrying the ECO
files of ``ee17e4c``, on a base database with R12's DEF. The whole sign-off command ran from a
clean clone of ``4ebd446``, whose ECO files are those of the layout, with ``--record``
(``signoff run signoff/zerotree_decoder_eco.toml -j 14 -D build=... --record``, 34 minutes)::

    PASS  lock, design, bench, size, grid, structure, antenna, placement, macros, crossings,
          parasitics, electrical, slack, corners, equiv, mutants, coverage, exceptions,
          constrained, clocks, sdc, frozen, power, routing, ir, rtl, gatesim, lvs, drc, goals
          (30 checks)
    N/A   rebuilt, levels, faults, record
    SIGNOFF PASS zerotree_decoder_eco: 30 passed

=================================  ==========================================================
figure                             value
=================================  ==========================================================
setup, func, ss / tt / ff          +0.073 / +1.447 / +1.997 ns (stream inputs, as the base)
data pins, setup at ss             +0.781 ns at ``m_axis_tdata[1]``
hold, func, ss / tt / ff           +0.351 / +0.158 / +0.094 ns
removal, func, ss / tt / ff        +0.322 / +0.153 / +0.083 ns
setup / recovery, shift, ss        +15.3 / +3.669 ns
frozen base                        0 cells moved, 0 resized, 2 removed, 516 added;
                                   ports, pins, outline, clock tree, placement, met5 and via4
                                   unchanged
RTL comparison, equivalence        22,861 of 22,861 next states; 23,006 of 23,006 registers
bench, coverage                    12 runs pass; 98.8% lines, 99.0% branches
mutants                            29 of 30 and 20 of 20
IR drop, power                     1.446%; 231.2 mW
=================================  ==========================================================

The run wrote the ECO's 17 figures to ``runs/signoff.csv``. ``signoff/pending`` is empty. The
project's own checks on the same database passed: ``make eco-route-check`` (setup +0.120 ns,
hold +0.092 ns, 0 wiring faults, 0 router markers), ``make eco-equivalence`` (EQUIVALENT, both
proofs), ``make eco-scan-test`` (16 chains, 2,906 cycles) and ``make eco-reset-test``.

Surviving mutant
----------------

One of the 30 drawn mutants survives, a lost reset of ``lane_idle`` in lane 1, as in try 8 of
R13. The register reloads at the first edge of the lane clock after the release, and the input
skid buffer holds ``s_axis_tready`` low for the first four edges (checked by the ECO bench), so
no configuration word reaches the parser's barrier test before the register holds the same value
as with its reset. By this reasoning no port can see the mutant, and no test was added. This is
an argument, not a proof: sign-off's own proof did not decide within its time, and no simulation
beyond sign-off's runs was made.
