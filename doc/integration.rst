Integration notes
=================

The decoder is one flat hard block in sky130hd with fifteen SRAM macros inside. This note gives
what the chip needs to place, supply, clock and test it, for both revisions. The ports and their
behaviour are in the interface document, and the timing budgets in the specification.

Two revisions are delivered. They share the outline, pins, power grid, macros and clock tree, and
differ only in the truncation field of the configuration word.

========  =====================================  ==================================  ================
revision  layout                                 sign-off                            state
========  =====================================  ==================================  ================
base      ``make gds`` at commit ``406ac1f``     R20 (``runs/r20_release.rst``)      signed off
ECO       ``make eco-gds`` at commit             R20 (``runs/r20_release.rst``)      signed off
          ``406ac1f``, ``eco/7_eco.tcl`` on
          the routed base database
========  =====================================  ==================================  ================

Release 1.0.1 (commit ``406ac1f``) has the layouts of release 1.0 (``ed8cf40``, R17), whose
final DEF files it rebuilds byte for byte, so the chip holds the same LEF and GDS.

Figures below come from the run that the text names. Pin positions and straps were read from a
rebuilt final DEF that is byte-identical to R12's (sha256 ``e6c1b69c...``). The ECO leaves all of them unchanged, which
the ``frozen`` check of R17 compares.

Views
-----

``make views`` writes the hand-off views of the base revision's final database into
``build/handoff/``, and ``make eco-views`` those of the ECO revision into ``build/eco/handoff/``.
Both name their files after the top, ``zerotree_decoder``:

==============================  ================================================================
view                            contents
==============================  ================================================================
``.gds``                        the merged layout, with the kit's cells and the SRAM macros
``.lef``                        the abstract, pins on met2 and met3, supply pins on met5
``_func_<corner>.lib``,         one timing model for each mode and corner (ss, tt, ff), written
``_shift_<corner>.lib``         from constraints without port drivers
``.v``, ``_power.v``            the final netlist with scan, without and with supplies, fill,
                                taps and decaps
``_<corner>.spef``              the parasitics of each RC corner
``_func.sdc``, ``_shift.sdc``   the constraints of each mode, resolved
==============================  ================================================================

The ``shift`` models carry the setup and hold arcs of ``scan_in[15:0]`` and the clock-to-output
arcs of ``scan_out[15:0]`` at the 25 MHz shift clock. They take ``scan_en`` and ``test_mode`` as
constants at 1, as the shift constraints hold them, so neither pin has an arc there. Each model
names the inputs that its mode holds in its library ``comment`` and gives each of them a
``held_value`` attribute. The chip's own shift analysis must hold both pins at 1 as well.

``scripts/check_views.py`` runs at the end of both targets and fails when a port of the netlist
is missing from the LEF or a Liberty model, has another direction or width there, or has no
timing arc in a model of its mode. It also fails when a ``shift`` model lacks a scan arc, or when
a held input has an arc or no ``held_value``. The limits of the views, and the reasons for the
held constants, are in ``doc/release.rst``.

The timing models leave out the constraints' 5% on-chip variation. Their setup arcs carry it,
since the block's own clock path is inside them, but their clock-to-output arcs are the nominal
delays, 4.7% below sign-off's at every corner (0.14 to 0.41 ns on the ports compared in R18).
The chip's analysis must therefore apply a 5% late derate to the block's cell delays
(``set_timing_derate -late -cell_delay 1.05`` on the instance) and none to its setup arcs.
``make compare-views`` sets one port of each interface against sign-off's timing of the same
layout after each sign-off run. The SPEF files come from the same extraction as sign-off's.

The SRAM macros ship with a typical timing view only. Every slow and fast figure on a path
through a macro is an estimate, timed with a 10% derate.

Outline and orientation
-----------------------

The die is 3075.60 x 2050.40 um (6.306 mm2), fixed at RTL freeze (R08). Data flows from west to
east, so the block is placed as drawn (R0), with the storage controller to its west and the
inverse-transform block to its east. Every edge name below holds for R0 only.

Pins
----

Pins on the west and east edges are on met3, and pins on the north and south edges on met2. The
positions below are pin centres, and the shapes are in the abstract LEF.

==================================================  =====  =====  =====================================
ports                                               edge   layer  position (um)
==================================================  =====  =====  =====================================
``s_axis_tdata[31:0]``, ``s_axis_tvalid``,          west   met3   y = 816.34 to 912.22
``s_axis_tlast`` (in), ``s_axis_tready`` (out)
``m_axis_tdata[63:0]``, ``m_axis_tuser[23:0]``,     east   met3   y = 734.74 to 918.34
``m_axis_tvalid``, ``m_axis_tlast`` (out),
``m_axis_tready`` (in)
``irq``, ``err_flags[3:0]`` (out)                   north  met2   x = 60.03 to 89.93
``rst_n`` (in)                                      south  met2   x = 58.65
``scan_in[15:0]`` (in), ``scan_out[15:0]`` (out)    south  met2   x = 80.73 to 3012.31, in pairs
``scan_en``, ``clk``, ``test_mode`` (in)            south  met2   x = 1824.59, 1837.93, 1851.27
``VPWR``, ``VGND``                                  all    met5   horizontal straps, see below
==================================================  =====  =====  =====================================

The stream pins lie within the core band (y = 718.46 to 1340.96 um). Each ``scan_out[i]`` stands
13 to 27 um east of its ``scan_in[i]``, and the sixteen pairs are spread in groups below the gaps
between the banks.

Signals use met1 to met4 over the whole block, so the chip must not route over it on those layers.

Power
-----

The supply pins are the horizontal met5 straps, which the chip's grid continues. They are 4.0 um
wide and cross the whole die. Each supply repeats every 79.44 um, and VPWR and VGND alternate
39.72 um apart. The pitch is set so that the straps land on the ring strips of the rotated banks
(675.24 um = 8.5 x 79.44 um).

======  ======  ========================  ====================
supply  straps  centres (y, um)           feed points (x, um)
======  ======  ========================  ====================
VPWR    25      76.43 to 1982.99          1.0 and 3074.6
VGND    26      36.71 to 2022.71          1.0 and 3074.6
======  ======  ========================  ====================

Two shorter met5 straps at y = 736.1 um (VPWR) and 742.9 um (VGND) run from x = 126.1 to 2949.1
um inside the block and reach no edge.

The static drop was judged with each strap fed only at its two ends, so the chip must feed every
strap at both ends at least. In R12 the drop is 1.446% on VGND and 1.282% on VPWR, against the
3% per rail that belongs wholly to this block, since it has no level below it. The ECO gives
1.446% on VGND (R17). Any drop in the chip's grid up to the strap ends comes on top.

Clock
-----

``clk`` runs at 104 MHz (9.615 ns) in ``func`` and at 25 MHz in ``shift``. The block's own tree
drives every register and the 30 macro clock pins from the ``clk`` pin.

Insertion delay
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers, which the
constraints take from the built tree at every corner. That mean is over every register clock
pin, macros and clock gates left out, midway between the early and late arrival with 5% OCV. It
counts from the edge at the ``clk`` pin, which the constraints drive with a ``buf_4``.

========  ===========  ===========  ===========  ===========================
revision  ss (ns)      tt (ns)      ff (ns)      run
========  ===========  ===========  ===========  ===========================
base      6.512        3.586        2.365        R12 sign-off, 22,997 pins
ECO       6.520        3.590        2.367        R17 sign-off, 23,001 pins
========  ===========  ===========  ===========  ===========================

At ss the mean is 68% of the period. The chip's tree must therefore clock the port registers of
the storage controller and of the inverse-transform block this much later than it delivers the
edge to the ``clk`` pin, at each corner, or the budgets of 6.25 ns and 4.3 ns no longer hold.
Inside the block every port register is within 0.132 ns of the mean in ``func`` and 0.183 ns in
``shift`` at ss (R12), and within 0.127 ns and 0.179 ns in the ECO revision (R17).

Make-up of the insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-breakdown`` traces the clock path of the earliest and the latest register of the
final database back to the ``clk`` pin and splits its arrival into stages, at ss, tt and ff. A
wire counts with the cell that drives it. The figures below come from that target on a rebuilt
final database whose DEF is byte-identical to R12's (sha256 ``e6c1b69c...``), with the
parasitics that sign-off extracted in R12::

    make clock-breakdown CLOCK_SPEFS="ss=build/signoff/full/parasitics/ss_100C_1v60.spef \
        tt=build/signoff/full/parasitics/tt_025C_1v80.spef ff=build/signoff/full/parasitics/ff_n40C_1v95.spef"

The target gives a register mean of 6.514, 3.586 and 2.365 ns, which agrees
with the sign-off figures within 2 ps. Its earliest and latest register are those of ss.

Latest register, ``g_lane[4].u_lane.u_fifo.word_q[27][30]`` at (1888.5, 172.7) um:

========================================  =====  ========  ========  ========
stage                                     cells  ss (ns)   tt (ns)   ff (ns)
========================================  =====  ========  ========  ========
``clk`` pin to the root buffer            0      0.200     0.112     0.077
trunk repeaters                           7      2.396     1.331     0.881
clock gates (lane, then register group)   2      0.726     0.364     0.228
repeaters between the two gates           5      1.921     1.086     0.716
leaf buffers and wire to the register     4      1.802     0.975     0.619
arrival                                   18     7.046     3.868     2.521
========================================  =====  ========  ========  ========

Earliest register, ``g_lane[0].u_lane.u_fifo.word_q[29][5]`` at (47.1, 1421.2) um:

========================================  =====  ========  ========  ========
stage                                     cells  ss (ns)   tt (ns)   ff (ns)
========================================  =====  ========  ========  ========
``clk`` pin to the root buffer            0      0.200     0.112     0.077
trunk repeaters                           8      2.888     1.625     1.079
clock gates (lane, then register group)   2      0.692     0.356     0.225
repeaters between the two gates           7      2.239     1.250     0.830
leaf buffer and wire to the register      1      0.286     0.159     0.107
arrival                                   18     6.305     3.501     2.316
========================================  =====  ========  ========  ========

The two paths set the spread of 0.741 ns at ss over all registers. Beyond the first hop, wire
delay adds about 0.08 ns at ss on each path, and the rest is cell delay. What sets the figure:

* Depth. Both paths are 18 cells deep, and each cell with the wire that it drives costs 0.26 to
  0.50 ns at ss. The ratio between the corners (6.51 : 3.59 : 2.37) is that of the buffers'
  delay.
* Repeater spacing. The tree builder places its repeaters at most 350 um apart (the flow's
  ``cts_buffer_distance``, set in R11 after a 640 um branch reached 1.57 ns of slew in R09). The
  hops on both paths are 280 to 350 um wherever the tree crosses the die. From the pin at the
  middle of the south edge across the 3075.60 x 2050.40 um outline, seven or eight repeaters
  bring the clock to the lane gates.
* Balance. The tree builder balances the levels, so a register near the pin gets as many stages
  as a far one. The latest register is only 223 um from the pin, but its path runs 4,197 um, east
  along the band to the gate of lane 4 at x = 2716 um and back west and south through that
  lane's tree. The earliest, at the west end of lane 0, is 3,211 um away along a nearly straight
  path of 3,616 um.
* Clock gates. Each register below a gate passes two integrated clock gates (``sdlclkp``), the
  lane's gate and the gate that synthesis infers for its register group, about 0.35 ns each at
  ss. Each gate roots a tree of its own, which adds the repeaters between and below the gates.
* Wire RC. The wires count mostly through the load they put on each repeater. The make-up reads
  the final SPEF files, which come from the same extraction as sign-off's, so its mean equals
  sign-off's. The router's own extraction read the mean 0.21 ns low at ss, from the way it
  spreads the same capacitance over the nets rather than from less of it (R18).
* Depth. A shallower tree was tried (R19). Repeaters up to 1000 um apart took the mean to
  5.6 ns at ss, and copies of the register-group gates beside their registers to 4.9 ns, but
  the copies cost 10 mW of clock power, and neither layout signed off in both revisions in time
  for this release.
* The first 0.200 ns at ss is the wire from the ``clk`` pin to the root buffer, timed with the
  ``buf_4`` that the constraints put at the pin. The chip's own driver replaces it.

The ECO hangs its four new registers on existing leaves and leaves the tree as it was, so its
make-up is the base's.

Reset
-----

``rst_n`` is asynchronous and active low, and must stay low for at least four cycles of ``clk``.
It reaches only the block's two-flop synchronizer, so the chip needs no timing relation between
``rst_n`` and ``clk``. The release passes the synchronizer and a stage flop in each region, and
the logic leaves reset at the third rising edge after ``rst_n`` rises.
``s_axis_tready`` rises at the fourth edge at the earliest. After reset every lane clears both of
its banks (512 cycles) before it takes a segment.

Test
----

Sixteen scan chains of mux-D flops run from ``scan_in[i]`` to ``scan_out[i]``. They hold 1,437 to
1,438 flops each in the base revision (22,997 flops, R12) and 1,437 to 1,441 in the ECO revision
(23,001 flops, R17), since the four truncation flops join one chain. The SRAM macros have no
built-in test and are not on the chains.

To shift, the chip holds ``scan_en`` = 1 and ``test_mode`` = 1 and clocks ``clk`` at 25 MHz.
``test_mode`` holds the internal reset released and the memories deselected. The block's shift
budgets are 20 ns on ``scan_in`` and on ``scan_out``, half the shift period. ``scan_out`` is 0 while ``scan_en`` is low. Loading every chain takes 1,438 cycles
in the base revision and 1,441 in the ECO revision. The project's own scan test shifts through
every chain of the final netlist (2,900 cycles in R12, 2,906 in R17). It does not simulate a
capture cycle.

In ``func`` both ``scan_en`` and ``test_mode`` must be held at 0.

No timing model covers a change of ``scan_en`` or ``test_mode``. At ss the worst path from
``scan_en`` runs 24.6 ns from the pin to the test enable of a clock gate, more than half the
shift period, and the worst from ``test_mode`` runs 14.0 ns to the reset pin of a register (the shift
sessions of ``make views`` report both). The chip must therefore change the two pins while ``clk``
is stopped, with at least one shift period (40 ns) free of rising edges before and after the
change.

Truncation field
----------------

The configuration word carries a 4-bit truncation field ``T`` in bits 15 to 12, which counts the
low bitplanes to drop. The base revision ignores it, and senders write 0 into it. In the ECO
revision a lane stops writing coefficients of planes below ``T``, and the output merger sets
bit ``T-1`` of every nonzero magnitude, which adds half a step (``doc/eco.rst``).

``T`` = 0 gives the base revision's output exactly. Reset and every configuration with the field
at 0 leave ``T`` at 0, no plane lies below plane 0, so no decode write is dropped, and the half
step is added only when ``T`` is at least 1. The tag, beat order, last flag, flags and beat count
never depend on ``T``. A chip that writes 0 into the field can therefore take either revision
without change.

The ECO's constraints give the paths from the truncation register to the decode write enables
and the output data registers two periods, because the register is loaded only at a
configuration barrier. This concerns the block alone.

What the chip must provide
--------------------------

* Placement in R0, with met1 to met4 left free over the block, and the met5 straps continued.
* A feed at both ends of every met5 strap, with the chip grid's own drop on top of the block's.
* ``clk`` at 104 MHz in ``func`` and 25 MHz in ``shift``, with the port registers of the storage
  controller and the inverse-transform block clocked 6.512 ns (ss), 3.586 ns (tt) and 2.365 ns
  (ff) after the edge at the ``clk`` pin.
* Stream timing within the budgets, counted from that mean arrival: the storage controller drives
  ``s_axis_tdata``, ``s_axis_tvalid`` and ``s_axis_tlast`` and samples ``s_axis_tready`` with
  6.25 ns of the period, the inverse-transform block has 4.3 ns on ``m_axis_*``, and the flags
  4.8 ns. The block was timed with a ``buf_4`` driving every input and 20 fF on every output.
* ``rst_n`` low for at least four cycles.
* ``scan_en`` and ``test_mode`` at 0 in ``func`` and at 1 in ``shift``, changed only while ``clk``
  is stopped for at least one shift period on either side, and the sixteen scan ports with 20 ns
  budgets in ``shift``.
* 0 in the truncation field for the base revision's behaviour in either revision.
