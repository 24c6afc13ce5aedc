Integration notes
=================

The decoder is one flat hard block in sky130hd with fifteen SRAM macros inside. This note gives
what the chip needs to place, supply, clock and test it, for each revision of release 1.2. The
ports and their behaviour are in the interface document, and the timing budgets in the
specification.

Three revisions are delivered. They share the outline, pins, power grid, macros and clock tree.
The truncation (ECO) revision adds the truncation field of the configuration word, and the metal
revision reads packet type 0 as fill (``doc/eco.rst``).

============  =====================================  ==================================  ===========
revision      layout                                 sign-off                            state
============  =====================================  ==================================  ===========
base          ``make gds`` at commit ``da60659``     R24 (``runs/r24_release.rst``)      signed off
truncation    ``make eco-gds`` at commit             R24 (``runs/r24_release.rst``)      signed off
(ECO)         ``da60659``, ``eco/7_eco.tcl`` on the
              routed base database
metal         ``make metal-gds`` at commit           R24 (``runs/r24_release.rst``)      signed off
              ``da60659``, ``eco/8_metal.tcl`` on
              the routed base database
============  =====================================  ==================================  ===========

Their masks differ from the base as follows:

============  =====================================  =========================================
revision      masks against the base                 checked by
============  =====================================  =========================================
truncation    every layer: cells are added and       ``frozen`` (placement, clock tree, pins,
(ECO)         rewired, fill is laid again            outline, met5 and via4 kept)
metal         mcon, met1 to met4 and via to via3     ``frozen`` with ``base_layers``;
              only; every base layer, met5 and via4  ``make metal-xor`` on the GDS
              are the base's
============  =====================================  =========================================

``make metal-views`` writes the metal revision's views into ``build/metal/handoff/``, from its own
database and constraints. Its pins and obstructions are the base's, since no pin net is rerouted
by the fill change: in R24's release build the two abstract LEF files hold the same 169 pins,
each with the same text, and the same obstructions and header, and differ only in the order of
the pins. The antenna figures of the pins (``ANTENNAPARTIALMETAL*`` and the like) follow the
block's own wires to the port buffers, which each release routes anew, so the chip's antenna
check must take the LEF of the release that it places.

Figures below come from the run that the text names. Pin positions and straps were read from
release 1.0's final DEF (R12). The floorplan stage and its layout data are unchanged since, so
releases 1.1 and 1.2 place them as before, and the ECO and metal revisions leave all of them
unchanged, which the ``frozen`` check of R24 compares.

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

============  ===========  ===========  ===========  ===========================
revision      ss (ns)      tt (ns)      ff (ns)      run
============  ===========  ===========  ===========  ===========================
base          4.800        2.639        1.717        R24 sign-off, 23,059 pins
truncation    4.805        2.642        1.718        R24 sign-off, 23,063 pins
metal         4.800        2.639        1.717        R24 sign-off, 23,059 pins
============  ===========  ===========  ===========  ===========================

Release 1.0.1 had 6.512, 3.586 and 2.365 ns (base). At ss the mean is half the period. The
chip's tree must clock the port registers of the storage controller and of the inverse-transform
block this much later than it delivers the edge to the ``clk`` pin, at each corner, or the budgets
of 6.25 ns and 4.3 ns no longer hold.

Inside the block the port registers stand within these offsets of the mean at ss, from the
``clocks`` check of sign-off on the 1.2 layouts (R25, on layouts equal to R24's):

============  ==========  ===========  ==============================================
revision      ``func``    ``shift``    register furthest from the mean
============  ==========  ===========  ==============================================
base          0.321 ns    0.594 ns     ``u_merger.u_fifo.out_last_q`` 0.321 ns early
                                       (``func``), scan chain 0's first flop 0.594 ns
                                       late (``shift``)
truncation    0.322 ns    0.589 ns     the same registers
metal         0.321 ns    0.594 ns     the same registers
============  ==========  ===========  ==============================================

The output registers stand about 0.32 ns before the mean at ss.

Make-up of the insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-breakdown`` traces the clock path of the earliest and the latest register of the
final database back to the ``clk`` pin and splits its arrival into stages, at ss, tt and ff. A
wire counts with the cell that drives it. The figures below come from that target on the base
revision's final database in R25, whose layout equals R24's, with the parasitics that sign-off's
``clocks`` check extracted there (``CLOCK_SPEFS`` naming the three SPEF files of that run). The
target gives a register mean of 4.800, 2.639 and 1.717 ns, sign-off's figures. Its earliest and
latest register are those of ss.

Latest register, ``g_lane[4].u_lane.tag_q[6]`` at (2432.7, 1179.1) um:

========================================  =====  ========  ========  ========
stage                                     cells  ss (ns)   tt (ns)   ff (ns)
========================================  =====  ========  ========  ========
``clk`` pin to the root buffer            0      0.140     0.082     0.057
root buffer and lane feed                 3      1.701     0.959     0.629
clock gates (lane, then register group)   2      0.681     0.325     0.200
repeaters between the two gates           3      1.478     0.826     0.535
leaf buffers and wire to the register     3      1.477     0.803     0.502
arrival                                   11     5.477     2.995     1.922
========================================  =====  ========  ========  ========

Earliest register, ``g_lane[3].u_lane.u_fifo.word_q[39][3]`` at (2429.0, 1997.8) um, which its
register-group gate drives directly:

========================================  =====  ========  ========  ========
stage                                     cells  ss (ns)   tt (ns)   ff (ns)
========================================  =====  ========  ========  ========
``clk`` pin to the root buffer            0      0.140     0.082     0.057
root buffer and lane feed                 2      1.330     0.749     0.495
clock gates (lane, then register group)   2      0.901     0.439     0.263
repeaters between the two gates           5      1.870     1.052     0.699
arrival                                   9      4.241     2.321     1.513
========================================  =====  ========  ========  ========

The two paths set the spread of 1.236 ns at ss over all registers. What sets the figure:

* Depth. Each cell with the wire that it drives costs 0.3 to 0.8 ns at ss, and the wire itself
  under 0.07 ns a hop. The ratio between the corners (4.80 : 2.64 : 1.72) is that of the cells'
  delay.
* Lane feeds. Each lane gate is fed from the root buffer through clkbuf_16 repeaters of its own,
  rather than through the tree builder's trunk, which also serves the registers outside the
  lanes. Lane 3's gate is one repeater from the root and lane 4's, further east, two.
* Slew. The builder aims at 0.22 ns at the registers at ss, as sign-off allows 150 ps at tt on a
  register clock pin (141.9 ps reached, R24). Each cell therefore drives few loads, and both registers above sit five
  and six repeaters below their lane's gate, besides the register-group gate.
* Clock gates. Each register below a gate passes two integrated clock gates (``sdlclkp``), the
  lane's gate and the gate that synthesis infers for its register group, 0.31 to 0.54 ns each at
  ss.
* Wire RC. The make-up reads sign-off's own parasitics here, and ``make parasitics`` writes SPEF
  files from the same extraction, so its mean equals sign-off's.
* The first 0.140 ns at ss is the wire from the ``clk`` pin to the root buffer, timed with the
  ``buf_4`` that the constraints put at the pin. The chip's own driver replaces it.

Release 1.0.1's tree had 18 cells to every register and a mean of 6.512 ns (R20). The goal of
4.5 ns at ss was met only by trees over the power targets or with a failing check (R21).

The truncation revision hangs its four new registers on existing leaves and the metal revision
changes no cell, so both leave the tree as it was and their make-up is the base's.

Reset
-----

``rst_n`` is asynchronous and active low, and must stay low for at least four cycles of ``clk``.
It reaches only the block's two-flop synchronizer, so the chip needs no timing relation between
``rst_n`` and ``clk``. The release passes the synchronizer and a stage flop in each region, and
the logic leaves reset at the third rising edge after ``rst_n`` rises.
``s_axis_tready`` rises at the fourth rising edge after ``rst_n`` rises. After reset every lane clears both of
its banks (512 cycles) before it takes a segment.

Test
----

Sixteen scan chains of mux-D flops run from ``scan_in[i]`` to ``scan_out[i]``. The chains of
the 1.2 netlists, traced by the project's scan test on the final netlist of each revision (R25,
on layouts equal to R24's), hold:

============  ==========  ===============  ==============  ===============
revision      scan flops  flops a chain    load (cycles)   scan test shift
============  ==========  ===============  ==============  ===============
base          23,059      1,437 to 1,443   1,443           2,910 cycles
truncation    23,063      1,437 to 1,444   1,444           2,912 cycles
metal         23,059      1,437 to 1,443   1,443           2,910 cycles
============  ==========  ===============  ==============  ===============

The 62 spare flops are stitched into the chains, and the truncation revision's four truncation
flops join one chain. Loading every chain takes as many shift cycles as its longest chain holds
flops. The SRAM macros have no built-in test and are not on the chains.

To shift, the chip holds ``scan_en`` = 1 and ``test_mode`` = 1 and clocks ``clk`` at 25 MHz.
``test_mode`` holds the internal reset released and the memories deselected. The block's shift
budgets are 20 ns on ``scan_in`` and on ``scan_out``, half the shift period. ``scan_out`` is 0
while ``scan_en`` is low. The project's own scan test shifts through every chain of the final
netlist. It does not simulate a capture cycle.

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
  controller and the inverse-transform block clocked 4.800 ns (ss), 2.639 ns (tt) and 1.717 ns
  (ff) after the edge at the ``clk`` pin for the base and metal revisions, and 4.805, 2.642 and
  1.718 ns for the truncation revision.
* Stream timing within the budgets, counted from that mean arrival: the storage controller drives
  ``s_axis_tdata``, ``s_axis_tvalid`` and ``s_axis_tlast`` and samples ``s_axis_tready`` with
  6.25 ns of the period, the inverse-transform block has 4.3 ns on ``m_axis_*``, and the flags
  4.8 ns. The block was timed with a ``buf_4`` driving every input and 20 fF on every output.
* ``rst_n`` low for at least four cycles.
* ``scan_en`` and ``test_mode`` at 0 in ``func`` and at 1 in ``shift``, changed only while ``clk``
  is stopped for at least one shift period on either side, and the sixteen scan ports with 20 ns
  budgets in ``shift``.
* 0 in the truncation field for the base revision's behaviour in either revision.
