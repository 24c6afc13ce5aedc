Release 1.0
===========

Release 1.0 hands the zerotree decoder to chip integration in two revisions, built from one
commit: the base revision and the quick-look truncation ECO revision. Both are signed off. The
release commit is ``ed8cf40``, and the release run R17 (``runs/r17_release.rst``) built both
revisions from a clean clone of it, with the build folder empty. CI passed on that commit.

Revisions
---------

========  ==============================================  ==============  ===================
revision  built by                                        verdict (R17)   release bars (R17)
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
``zerotree_decoder_<corner>.lib``            timing model for ss, tt and ff (``func`` mode)
``zerotree_decoder_func.sdc``,               constraints of each mode, resolved
``zerotree_decoder_shift.sdc``
===========================================  ===================================================

``scripts/check_views.py`` runs at the end of both targets. It checks that every port of the
netlists is in the LEF and in each Liberty model with its direction and width, that each model
has a timing arc for every data port, and that the files are complete. In R17 it passed on both
revisions (17 ports, 167 bits, 132 timed data bits). Its test (``make -C tests/checks views``)
fails it on twelve broken view sets, a dropped pin among them. The views are built, not kept in
the repository.

The documents for the integrator are ``doc/integration.rst`` (outline, pins, straps, clock,
reset, scan and what the chip must provide, for both revisions), ``doc/interface.rst`` (ports,
packets, flags) and ``doc/eco.rst`` (the change, how it is applied, proved and signed off).

Figures
-------

==============================  ============================  ============================
figure                          base (R17)                    ECO (R17)
==============================  ============================  ============================
setup at ss, ``func``           +0.069 ns                     +0.073 ns
setup at tt / ff                +1.444 / +1.995 ns            +1.447 / +1.997 ns
hold / removal, worst corner    +0.095 / +0.083 ns            +0.094 / +0.083 ns
IR drop, VGND / VPWR            1.446% / 1.282%               1.446% / 1.282%
power on the workload           231.1 mW                      231.2 mW
cells (logic, sign-off count)   82,939                        83,768
coverage, lines / branches      98.3% / 98.7%                 98.8% / 99.0%
mutants                         30 of 30, 20 of 20            29 of 30, 20 of 20
DRC, LVS, antenna               0 markers, pass, 0 nets       0 markers, pass, 0 nets
base cells moved or resized     n/a                           0 of at most 300
==============================  ============================  ============================

Open items and weak spots
-------------------------

``signoff/pending`` is empty for both revisions.

* Setup at ss has 0.069 ns in hand in the base revision and 0.073 ns in the ECO revision, on the
  stream inputs into the input skid buffer.
* The mouths between the list banks stay over the global router's capacity on met2 and met4 (up
  to 120%), which the detailed router closes.
* The open antenna check of the final stage stands in for the router's own, which passed a net
  that OpenROAD reads over the ratio (``tools/README.rst``).
* In the ECO revision one drawn mutant survives, a lost reset of lane 1's ``lane_idle``, which
  no port can see by our reasoning (R16). No test catches it.
* The limits file calls ``cells = 160000`` a ceiling, while the ``size`` check reads it as the
  planned count and allows 240,000. Both netlists meet either reading.

Known limits of the views
-------------------------

* The Liberty models time the ``func`` mode only. Scan ports have no arcs, so there is no timing
  model for ``shift``.
* Path exceptions are left out of the models. The two-cycle paths from the truncation register
  to the ``m_axis_tdata`` pins of the ECO revision are therefore modelled as single-cycle arcs,
  which is pessimistic.
* The models carry no power data. SRAM timing is typical only, so slow and fast figures through
  a macro are derated estimates.
* The SPEF files are the flow's own extraction. Sign-off's extraction reads about 10% more
  capacitance on the clock nets, and the clock figures in ``doc/integration.rst`` use sign-off's.
* The SDC files are resolved for each mode. Their port delays use a reference register picked at
  tt, while sign-off picks one for each corner.
