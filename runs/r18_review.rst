R18: release 1.0 review items
=============================

Four items from a reading of release 1.0 against the project's rules and an integrator's needs:
the locked files, the ECO revision's surviving mutant, the top-level test's simulator and the
hand-off views. None of them changes a layout. The commits are listed at the end.

Locked files
------------

The lock now holds the testbench (``tb/zerotree_decoder_tb.sv``, ``tb/macros/*.v``) and the
bench's case files (``tests/cases/*.hex``) beside the limits file, whose ``cells`` setting now
says that the ``size`` check allows 1.5 times it. Only the limits file differed from our copy.
After the copy ``signoff run signoff/zerotree_decoder.toml --only lock`` gave::

    PASS  lock         3 of 3 items passed, 0 s

The bench and its cases are now as released. New tests go into new files.

Top-level test on the project's simulator
-----------------------------------------

``tests/top`` built its bench with an open simulator directly. It now runs on the project's
simulator through the tools include (``TOP_SIM_RUN`` in ``tools/tools.mk``), with the four runs
and plusargs as before. All four end in ``BENCH PASS`` and take 1.5 s together, against 27 s for
the earlier build. No failure of the simulator was seen, so no open simulator stands in.

A failed assertion does not end a run of the simulator: the bench went on, printed ``BENCH PASS``
last and the simulator exited 1. A run of ``tests/top`` and of ``make bench`` now passes only on
exit 0 and ``BENCH PASS``. Both were seen to fail on bad inputs kept outside the repository:

* a copy of ``ztd_merger.sv`` that flips one data bit of beat 7: ``BENCH FAIL (129 errors)``,
  make exit 2;
* a copy of ``ztd_gather_stage.sv`` with its assertion inverted: ``two beats meet in a gather
  stage`` from 1135 ns on and ``BENCH PASS`` last, make exit 2 in ``tests/top`` and in
  ``make bench`` (``+test=workload``). Before the change, ``make bench`` passed it.

Views
-----

``make views`` and ``make eco-views`` now write a ``shift`` timing model at ss, tt and ff beside
the ``func`` ones (``zerotree_decoder_<mode>_<corner>.lib``). The shift constraints hold
``scan_en`` and ``test_mode`` at 1, and the models take them as those constants, with a
``held_value`` on each pin and a library comment (``doc/release.rst``, Shift models).
``scripts/check_views.py`` checks the setup and hold arcs of every ``scan_in[i]`` and the
clock-to-output arc of every ``scan_out[i]`` at every corner, and that a held input has no arc.
Its test now has sixteen broken sets and fails the check on each, among them a dropped setup arc
of ``scan_in[1]`` and a dropped clock-to-output arc of ``scan_out[0]``. On a view set of the R17
layout it passed: 17 ports (167 bits), 6 models, 132 data bits timed in ``func``, 164 in
``shift`` and 32 scan bits with their arcs.

The views' SPEF files came from the router's own extraction. We measured it against sign-off's
on the R17 layout, in one timing session with sign-off's constraints:

==================================================  ==============  ==============
figure                                              router's SPEF   sign-off's SPEF
==================================================  ==============  ==============
mean late register clock arrival at ss (22,997)     6.613 ns        6.840 ns
clock nets, total capacitance                       160.1 pF        151.3 pF
clock nets, capacitance to ground / coupling        99.6 / 60.5 pF  81.9 / 69.4 pF
clock nets, total resistance                        1.578 Mohm      1.628 Mohm
==================================================  ==============  ==============

The router's extraction thus gives 6% more capacitance on the clock nets, not less as R17's notes
said, and still reads the clock 0.227 ns (3.3%) early. None of its options moved that by more than
0.01 ns (``tools/README.rst``). The final layout's SPEF files now come from OpenROAD's
extraction with the same rules and cut resistances (``flow/handoff/extract.tcl``, ``make
parasitics``), which equals sign-off's net for net on the R17 layout (total capacitance ratio
1.0000 over all 118,865 nets). The views and ``make clock-breakdown`` read them.

``make compare-views`` (``scripts/compare_views.py``) then sets the models' port figures against
sign-off's timing of the same layout, for one port of each interface at every corner. On the R17
layout, with the views built from the new SPEF, it gave:

==================  ================  =====  ===============  =======  =======  =======  =======
interface           port              mode   figure           corner   model    sign-    model -
                                                                                off      sign-off
==================  ================  =====  ===============  =======  =======  =======  =======
stream input        s_axis_tdata[26]  func   input setup      ss       -3.686   -3.681   -0.005
                                                              tt       -2.154   -2.151   -0.003
                                                              ff       -1.456   -1.454   -0.001
stream input        s_axis_tready     func   clock-to-output  ss        7.973    8.364   -0.391
                                                              tt        4.341    4.554   -0.213
                                                              ff        2.838    2.978   -0.139
stream output       m_axis_tready     func   input setup      ss       -2.313   -2.308   -0.005
                                                              tt       -1.485   -1.482   -0.003
                                                              ff       -1.019   -1.017   -0.002
stream output       m_axis_tvalid     func   clock-to-output  ss        8.341    8.749   -0.408
                                                              tt        4.534    4.756   -0.221
                                                              ff        2.961    3.105   -0.144
flags               irq               func   clock-to-output  ss        8.445    8.859   -0.414
                                                              tt        4.604    4.830   -0.226
                                                              ff        3.013    3.161   -0.148
scan                scan_in[10]       shift  input setup      ss       -2.584   -2.579   -0.005
                                                              tt       -1.504   -1.502   -0.002
                                                              ff       -1.067   -1.066   -0.001
scan                scan_out[0]       shift  clock-to-output  ss        7.901    8.283   -0.382
                                                              tt        4.242    4.450   -0.208
                                                              ff        2.777    2.912   -0.135
==================  ================  =====  ===============  =======  =======  =======  =======

Figures are in ns from the clock edge at the ``clk`` pin. The setup arcs agree within 5 ps. The
clock-to-output arcs are 4.7% low at every corner (model over sign-off 0.953, that is 1/1.05):
the models leave out the constraints' 5% late derate, which sign-off applies to every cell and wire
delay of the path, while the setup arcs already carry it. With the derate taken out of sign-off's
session the outputs agreed within 9 ps. The integration notes now say that the chip's timing must
apply the same 5% late derate to the block's arcs. The script fails on a missing model, a
missing corner, a missing port or an unread report, and was seen to fail on each of these.

The ECO revision's surviving mutant
-----------------------------------

Sign-off's mutation check of the ECO revision catches 29 of 30 drawn mutants. The survivor is a
lost reset of ``lane_idle`` in lane 1: in the reference of the patched RTL the register is an
``$adff`` cleared by ``g_lane[1].rst_lane_n``, and in the mutant an ``$dff``.
``scripts/lost_reset.py`` writes a copy of ``ztd_lane.sv`` in which ``lane_idle`` has no reset
where ``LANE == 1``. The reference of that copy differs from the patched one in this cell alone.

``make eco-mutant-proof`` proves the references of the patched RTL and of the mutant each
against the ECO synthesis with the project's equivalence tool, from any start state through the
four-cycle reset of the specification and any inputs after, with ``scan_en`` and ``test_mode``
held at 0 as in the bench (settings in ``tools/README.rst``). The synthesis stands between the
two references because the tool refuses a reference as the candidate. ``MUTANT=ready_q`` takes
the reset off the skid buffer's ``ready_q``, which drives ``s_axis_tready``, as a mutant that the
job must find. Both ran on 4 threads in a build of the ECO sources of this commit's RTL:

=========================  ==============  ================  ========  ============
mutant                     proof           verdict           exit      wall time
=========================  ==============  ================  ========  ============
``lane_idle``, lane 1      patched RTL     EQUIVALENT        0         43 s
``lane_idle``, lane 1      mutant          INCONCLUSIVE      2         2,401 s
``ready_q``, skid buffer   patched RTL     EQUIVALENT        0         36 s
``ready_q``, skid buffer   mutant          NOT-EQUIVALENT    1         142 s
=========================  ==============  ================  ========  ============

An earlier run of the ``lane_idle`` proof also ended at its budget (2,393 s, exit 2). The tool's
last words on the survivor::

    diagnosis: no trace: runs made paired registers differ, but no port showed it; 13588
    registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share
    at 2398 s; no-proof no relation between the registers was found

and on the visible mutant::

    Found difference for PO: s_axis_tready (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

The proof did not decide, so the survivor stays listed as in R16. The relation that would prove
it is not a pairing of registers: the two ``lane_idle`` registers of lane 1 differ from each reset
until the first edge after it, and the proof needs the fact that lane 0's ``lane_idle`` is 0
whenever they differ. The tool searches for equal, constant or complementary registers, so a
longer budget is not expected to help. The twelve runs of the ECO bench in the simulator from a
random start gave the same logs for the mutant and the patched RTL.

Those random-start runs showed something else: the assertions in ``ztd_lane_coefgen.sv``,
``ztd_lane_walker.sv`` and ``ztd_lane_banks.sv`` fire at 5 ns, before the reset acts, with the
patched RTL as with the mutant, and the simulator then exits 1 on five of the twelve runs
although each prints ``BENCH PASS``. The bench itself starts from a known state and passes. This
is listed as a weak spot and was not looked into further.

Commits
-------

``15f2c35`` (lock copy), ``7b051a8`` and ``72c1c47`` (top-level test, bench exit status),
``be7c049`` and ``aa2e486`` (shift models, SPEF from OpenROAD's extraction), ``0b72e51``
(``make compare-views``), ``b310fd1`` and ``9764267`` (mutant proof).
