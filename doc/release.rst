Release 1.0.1
=============

Release 1.0.1 hands the zerotree decoder to chip integration in two revisions, built from one
commit: the base revision and the quick-look truncation ECO revision. The release commit is
``406ac1f``, and the release run R20 (``runs/r20_release.rst``) built both revisions from a clean
clone of it, with the build folder empty. Both layouts are those of release 1.0 (commit
``ed8cf40``, R17): the final DEF files are byte for byte the same. What changed is around them.

Changes since 1.0
-----------------

==========================================================  ================================
change                                                      commits
==========================================================  ================================
the lock's copies of the limits, the testbench and the      ``15f2c35``
bench's case files
the top-level test on the project's simulator, and every    ``7b051a8``, ``72c1c47``
bench run failing on the simulator's exit status
``shift`` timing models at ss, tt and ff, and their check   ``be7c049``, ``aa2e486``
SPEF files of the views and the clock make-up from the      ``be7c049``, ``aa2e486``,
same extraction as sign-off's                               ``36db859``
``make compare-views``: the models' port figures against    ``0b72e51``
sign-off's
``make eco-mutant-proof`` for the surviving mutant           ``b310fd1``, later
(undecided)
ECO stage: new flops on whatever leaves the configuration   ``3fd830d``
register has, a patch in front of a hold delay cell at a
pin
tree stage reports: port paths, fast-corner arrivals,        ``3fd830d``
stream input offset
==========================================================  ================================

The clock network was redesigned for a lower insertion delay (R19). Neither attempt reached the
4.5 ns goal, and neither signed off in both revisions in the time before this release, so the
release keeps 1.0's clock stage and settings (``doc/integration.rst`` gives its insertion delay).
The records of the attempts and what limits them are in ``runs/r19_clock_tree.rst``.

Revisions
---------

========  ==============================================  ==============  ===================
revision  built by                                        verdict (R20)   release bars (R20)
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

The layouts of 1.0.1 are those of 1.0, so sign-off gives the same figures in R20 as in R17. The
clock figures are sign-off's mean register clock arrival and its clock network power.

==============================  ===========================  ===========================
figure                          base, 1.0 (R17) and 1.0.1    ECO, 1.0 (R17) and 1.0.1
                                (R20)                        (R20)
==============================  ===========================  ===========================
setup at ss, ``func``           +0.069 ns                    +0.073 ns
setup at tt / ff                +1.444 / +1.995 ns           +1.447 / +1.997 ns
hold / removal, worst corner    +0.095 / +0.083 ns           +0.094 / +0.083 ns
mean clock arrival ss/tt/ff     6.512 / 3.586 / 2.365 ns     6.520 / 3.590 / 2.367 ns
clock network power             38.1 mW                      38.1 mW
IR drop, VGND / VPWR            1.446% / 1.282%              1.446% / 1.282%
power on the workload           231.1 mW                     231.2 mW
cells (logic, sign-off count)   82,939                       83,768
coverage, lines / branches      98.3% / 98.7%                98.8% / 99.0%
mutants                         30 of 30, 20 of 20           29 of 30, 20 of 20
DRC, LVS, antenna               0 markers, pass, 0 nets      0 markers, pass, 0 nets
base cells moved or resized     n/a                          0 of at most 300
==============================  ===========================  ===========================

Open items and weak spots
-------------------------

``signoff/pending`` is empty for both revisions.

* The clock's mean insertion delay stays 6.51 ns at ss (3.59 tt, 2.37 ff). The goal of 4.5 ns
  was not reached: the best layout that met the power targets read 5.61 ns and missed one check,
  and the tree builder's gate copies that reach 4.93 ns cost 10 mW of clock power (R19).
* Setup at ss has 0.069 ns in hand in the base revision and 0.073 ns in the ECO revision, on the
  stream inputs into the input skid buffer.
* The mouths between the list banks stay over the global router's capacity on met2 and met4 (up
  to 120%), which the detailed router closes.
* The open antenna check of the final stage stands in for the router's own, which passed a net
  that OpenROAD reads over the ratio (``tools/README.rst``).
* In the ECO revision one drawn mutant survives, a lost reset of lane 1's ``lane_idle``. The
  proof that no port sees it (``make eco-mutant-proof``) ended without an answer after 40
  minutes, twice, while the same job finds a visible mutant (R18). No test catches it.
* In simulator runs from a random start state, assertions in ``ztd_lane_coefgen.sv``,
  ``ztd_lane_walker.sv`` and ``ztd_lane_banks.sv`` fire at 5 ns, before the reset acts, and the
  simulator then exits 1 on five of the twelve ECO bench runs (R18). The bench itself starts
  from a known state and passes. The assertions are not yet qualified by the reset.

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
