Release 1.1
===========

Release 1.1 hands the zerotree decoder to chip integration in two revisions, built from one
commit: the base revision and the quick-look truncation ECO revision. The release commit is
``41389cd``, and the release run R22 (``runs/r22_release.rst``) built both revisions from a
clean clone of it, with the build folder empty. Its figures were first recorded from a clean build
of the candidate commit ``98d2cb6``. The layouts have a new clock tree, with the register clocks
1.7 ns earlier at ss and 2.3 mW less clock power than release 1.0.1.

Changes since 1.0.1
-------------------

==========================================================  ================================
change                                                      commits
==========================================================  ================================
clock tree: each lane gate fed from the root buffer         ``98d2cb6``
through clkbuf_16 chains of its own, slew aim 0.22 ns,
repeaters up to 2000 um apart, strong lane gates and gates
that drive repeaters (R21)
lane gate enables from a copy of the lane reset's OR gate   ``98d2cb6``
a tie cell for every constant load                          ``98d2cb6``
setup margin 0.15 ns in the repairs from the tree stage on  ``98d2cb6``
``make tree-makeup``, the tree stage's clock arrival level  ``0a9c72d``, ``98d2cb6``
by level
lane assertions held off while the lane reset is asserted,  ``3111144``, ``a01e319``
the random-start test (``make random-start-test``, part of
``make test``), the truncation patch without fuzz
==========================================================  ================================

The RTL edit changes no synthesized netlist: the base and ECO synthesis give the same files before
and after it, byte for byte (sha256 ``c45a7e5b...`` and ``515df356...``). The outline, pins, macro
placement and power grid are those of 1.0.1. The LEF keeps its size, pins and obstructions, but
the antenna figures of its pins changed with the block's new routing (``doc/integration.rst``).

Revisions
---------

========  ==============================================  ==============  ===================
revision  built by                                        verdict (R22)   release bars (R22)
========  ==============================================  ==============  ===================
base      ``make gds`` (``build/pnr/6_final.*``)           SIGNOFF PASS    SIGNOFF PASS
ECO       ``make eco-gds``, the stage ``eco/7_eco.tcl``   SIGNOFF PASS    SIGNOFF PASS
          on the routed base database
          (``build/eco/pnr/7_eco.*``)
========  ==============================================  ==============  ===================

The ECO revision sends the base revision's output when the truncation field is 0
(``doc/eco.rst``). Both revisions share the outline, pins, power grid, macros and clock tree,
which the ECO's ``frozen`` check compares with the base DEF.

Contents
--------

For each revision, ``make views`` (base, ``build/handoff/``) and ``make eco-views`` (ECO,
``build/eco/handoff/``) write, from the final database:

===========================================  ===================================================
file                                         contents
===========================================  ===================================================
``zerotree_decoder.gds``                     merged layout with the kit's cells and the macros
``zerotree_decoder.lef``                     abstract: pins on met2 and met3 at the edges,
                                             obstructions, met5 supply straps
``zerotree_decoder.v``                       netlist without supplies, fill, taps or decaps
``zerotree_decoder_power.v``                 netlist with supplies and every cell
``zerotree_decoder_<corner>.spef``           parasitics for ss, tt and ff
``zerotree_decoder_func_<corner>.lib``       timing model of the ``func`` mode for ss, tt and ff
``zerotree_decoder_shift_<corner>.lib``      timing model of the ``shift`` mode for ss, tt and ff
``zerotree_decoder_func.sdc``,               constraints of each mode, resolved
``zerotree_decoder_shift.sdc``
===========================================  ===================================================

Each timing model is named after its mode and corner, and so is its Liberty library
(``zerotree_decoder_shift_ss_100C_1v60``). The cell is ``zerotree_decoder`` in every model, so an
analysis loads one model for each mode and corner. Both modes are written by the same recipe, from
the same database and SPEF, with the constraints of their own mode.

``scripts/check_views.py`` runs at the end of both targets. It checks that every port of the
netlists is in the LEF and in each Liberty model with its direction and width, that each model
has a timing arc for every data port of its mode, and that the files are complete. In every
``shift`` model it checks that each ``scan_in[i]`` has a setup and a hold arc to ``clk`` and that
each ``scan_out[i]`` has an arc from ``clk``. An input that a mode holds by case analysis must have
no arc in that mode's models and must carry the held value. In R17, before the ``shift`` models
were added, it passed on both revisions (17 ports, 167 bits, 132 timed data bits). With them it
passes on both revisions' final databases with 132 data bits timed in ``func``, 164 in ``shift``
and the 32 scan bits at every corner. Its test (``make -C tests/checks views``) fails it on
sixteen broken view sets, among them a dropped pin, a dropped setup arc of ``scan_in[1]`` and a
dropped clock-to-output arc of ``scan_out[0]``. The views are built, not kept in the repository.

Shift models
~~~~~~~~~~~~

The ``shift`` models time the scan chains at the 25 MHz shift clock: setup and hold from
``scan_in[15:0]`` to ``clk``, and ``clk`` to ``scan_out[15:0]``. The functional ports keep arcs
there too, from the checks of the registers that they reach.

The shift constraints hold ``scan_en`` and ``test_mode`` at 1 by case analysis, and the models
take them as those constants. Neither pin has an arc in a ``shift`` model. Each model says so in
its library ``comment`` and gives both pins a ``held_value`` of ``"1"`` with a comment. The
``func`` models mark the inputs that their mode holds at 0 in the same way (``scan_en``,
``test_mode`` and ``scan_in[15:0]``). We chose the held constants over arcs from constraints that
leave the two pins free, for these reasons:

* The models then describe the mode that sign-off times, with the same constraints.
* In shift both pins are levels that are set before the first shift edge and kept until the last.
  An arc on them would describe a change that the mode does not have.
* Left free, ``test_mode`` would open the reset paths and the macro selects, and ``scan_en`` the
  test enables of the clock gates, so a model would carry paths of neither mode. The only constraints
  that leave them free are the flow's, which time at the 104 MHz clock with multicycle paths, and
  the models leave path exceptions out.

The change of either pin is therefore not in any model. The shift sessions report it instead,
with the case analysis lifted, in ``views_shift_<corner>.log``. At ss the worst path from
``scan_en`` runs 24.6 ns from the pin to the test enable of a clock gate, and the worst from
``test_mode`` 14.0 ns to the reset pin of a register, in both revisions. With the 20 ns shift
budget a change of ``scan_en`` misses the next edge by 6.6 ns at ss. The chip must therefore
change the two pins while ``clk`` is stopped, with at least one shift period free of rising edges
before and after the change (``doc/integration.rst``).

The documents for the integrator are ``doc/integration.rst`` (outline, pins, straps, clock,
reset, scan and what the chip must provide, for both revisions), ``doc/interface.rst`` (ports,
packets, flags) and ``doc/eco.rst`` (the change, how it is applied, proved and signed off).

Figures
-------

The clock figures are sign-off's mean register clock arrival and its clock network power. Release
1.1's figures are those of the record (R22), whose final DEF files the release run rebuilt byte
for byte.

==============================  ====================  ====================  ====================  ====================
figure                          base 1.0.1 (R20)      base 1.1 (R22)        ECO 1.0.1 (R20)       ECO 1.1 (R22)
==============================  ====================  ====================  ====================  ====================
setup at ss, ``func``           +0.069 ns             +0.221 ns             +0.073 ns             +0.232 ns
setup at tt / ff                +1.444 / +1.995 ns    +1.648 / +2.165 ns    +1.447 / +1.997 ns    +1.654 / +2.169 ns
hold / removal, worst corner    +0.095 / +0.083 ns    +0.068 / +0.091 ns    +0.094 / +0.083 ns    +0.068 / +0.091 ns
mean clock arrival ss/tt/ff     6.512 / 3.586 /       4.826 / 2.663 /       6.520 / 3.590 /       4.838 / 2.669 /
                                2.365 ns              1.731 ns              2.367 ns              1.735 ns
clock pin slew at tt            n/a                   147.4 ps              n/a                   147.4 ps
clock network power             38.1 mW               35.8 mW               38.1 mW               35.8 mW
power on the workload           231.1 mW              228.6 mW              231.2 mW              228.7 mW
IR drop                         1.446%                1.45%                 1.446%                1.45%
cells (logic, sign-off count)   82,939                82,939                83,768                83,768
base cells moved or resized     n/a                   n/a                   0 of at most 300      0 of at most 300
==============================  ====================  ====================  ====================  ====================

Coverage, mutants, DRC, LVS and antenna checks pass in both releases (``runs/r22_release.rst``).
Global routing at the list-bank mouths is given in R22.

Open items and weak spots
-------------------------

``signoff/pending`` is empty for both revisions.

* The clock's mean insertion delay is 4.83 ns at ss (2.66 tt, 1.73 ff), against a goal of 4.5 ns.
  Trees that read 4.42 to 4.50 ns at sign-off went over the power targets or failed a check
  (R21). What limits it is the tree under each lane gate at the slew that sign-off allows at tt,
  and the power of splitting it.
* Register clock pin slew at tt stands at 147.4 ps against sign-off's 150 ps.
* The flow picks the register that the port budgets count from as it reads the constraints, before
  it estimates any wire. With lanes fed over long wires this picked one 1 ns from the mean in two
  candidates (R21). The released flow's ECO stage passed without the fix, which is not in it.
* The mouths between the list banks stay over the global router's capacity on met2 and met4,
  which the detailed router closes.
* The open antenna check of the final stage stands in for the router's own, which passed a net
  that OpenROAD reads over the ratio (``tools/README.rst``).
* The lost reset of lane 1's ``lane_idle``, the ECO revision's surviving mutant in 1.0.1, is
  proved equivalent by sign-off's mutation check in R22 in both revisions (mutant 25, verdict
  ``equivalent``), so every drawn mutant is caught or proved. The project's own proof of it
  (``make eco-mutant-proof``) still ends without an answer (R22).

Known limits of the views
-------------------------

* The ``shift`` models hold ``scan_en`` and ``test_mode`` at 1, so they do not time a change of
  either pin. No model times a capture cycle.
* Path exceptions are left out of the models. The two-cycle paths from the truncation register
  to the ``m_axis_tdata`` pins of the ECO revision are therefore modelled as single-cycle arcs,
  which is pessimistic.
* The models carry no power data. SRAM timing is typical only, so slow and fast figures through
  a macro are derated estimates.
* The models' clock-to-output arcs leave out the constraints' 5% late derate, which their setup
  arcs carry: they read 0.14 to 0.41 ns below sign-off on the ports compared (R18). The chip's
  analysis must apply the derate to the block (``doc/integration.rst``). The SPEF files come from
  the same extraction as sign-off's.
* The SDC files are resolved for each mode. Their port delays use a reference register picked at
  tt, while sign-off picks one for each corner.

Release 1.2
-----------

Release 1.2 adds spare cells to the base and a third revision, the metal revision, whose fill
change is made on contact and metal layers only (``doc/plan.rst``, Spare cells; ``doc/eco.rst``,
Metal revision). Its figures were recorded by R24 (``runs/r24_release.rst``) on a clean build of
the candidate commit ``0ee1cbd``: ``SIGNOFF PASS`` for the base (28 passed), the ECO revision
(29 passed) and the metal revision (29 passed). The record commit ``da60659`` is the release
commit. From a clean clone of it ``make signoff`` and the release bars gave ``SIGNOFF PASS`` for all
three revisions (R24), and their final DEF files equal the record's.

==========================================================  ================================
change since 1.1                                            commits
==========================================================  ================================
spare islands after global placement, spare flops on        ``9c5273f``, ``6c8020f``,
existing leaves after the tree, ``make spare-cost`` and     ``a8744b9``, ``b27ceba``
``make spare-access``
spare flops on the clock port's net in the placed DEF,      ``8f6a134``
spare XOR input B tied high in the final stage
port budgets' reference picked after a wire estimate, and   ``9c5273f``, ``a8744b9``
on extracted wires in the ECO stage
bridges and lane feeds held to a slew on the estimates,     ``9c5273f``, ``a8744b9``
setup margin 0.25 ns, final hold margin 0.13 ns             ``b27ceba``, ``55eff56``
ECO stage: repair on global routes before detailed          ``7f3e5c0``, ``0ee1cbd``
routing, truncation flops on the nearest configuration
leaf
metal revision: ``eco/fill.patch``, the metal stage, the    ``2a348a7``, ``b3182b4``
DEF splice and comparison, the layer XOR, its sign-off
configuration
==========================================================  ================================

===============================  =====================  =========================
figure                           1.1, base (R22)        1.2, base (R24)
===============================  =====================  =========================
setup at ss                      +0.221 ns              +0.014 ns
hold at ff                       +0.068 ns              +0.001 ns
mean clock arrival at ss         4.826 ns               4.800 ns
register clock pin slew at tt    147.4 ps               141.9 ps
clock network power              35.8 mW                37.003 mW (limit 37.006)
power on the workload            228.6 mW               230.340 mW (limit 230.359)
ECO revision: workload, clock    228.7, 35.8 mW         230.460, 37.058 mW (limits
                                                        230.465, 37.060)
spare cells                      none                   1,322 (62 flops) and 84 tie
                                                        cells
===============================  =====================  =========================

The power limits are 1.1's figures plus the spares' allowance, measured before routing (R23);
the specification's caps (231.1 and 231.2 mW, 38.1 mW) are met with about 0.8 and 1.0 mW to
spare. Both goals of this release are met: a mean clock arrival of at most 4.90 ns at ss and
register clock pin slew of at most 145 ps at tt.

The channel map of the final base database comes from a global route of that database in R25
(``runs/r25_channel_usage.rst``), whose build has R24's layouts. The list-bank mouths 1 and 3
stay over the global router's capacity on met2 and met4 (118% and 113% on met2), which the
detailed router closes.

Open items of release 1.2:

* Margins are thin: hold at ff +1 ps and setup at ss +14 ps in the base, and the power limits met
  by 0.002 to 0.019 mW, while the tree builder's result moves by about 2 mW and 0.4 ns between
  small changes of its input (R23).
* 15 of the 3,652 spare pins have no access point on the routed base (``make spare-access``,
  hazard SP-8). A metal change that needs one of those spares must take another of its kind.
* The truncation revision does not use the spares; a change of its size would not fit the
  islands (``doc/plan.rst``).
