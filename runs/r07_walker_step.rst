R07: the walker's step path
===========================

Cause
-----

R05 and R06 missed setup at ss by 2.6 and 3.6 ns, and 579 endpoints failed in R05. Grouped by
start and end register, nearly all of them were one structure in every lane: the walker's next
state (``cur_kind_q``, ``cur_value_q``, ``frame_rest_q``, ``cand0_hot_q``, ``cand1_hot_q``) and
the list's push queue, started from ``u_coefgen.head_q``, ``u_walker.region_list_q``,
``u_walker.depth_q`` and ``u_coefgen.queue_count_q``. The worst path of R06 read, in order:

* the 8-entry select of the coefficient queue by ``head_q`` (fanout of about 60 select trees);
* the search for the next two decisions, written as a count through the sources in order;
* the compare of the committed write's position with the chosen position, and its select;
* the zero test of the chosen value, and the select of ``cur_kind_q``.

Fix
---

Commits ``9deccfc``, ``fc4a92e`` and ``eaed3a1`` change the walker and the coefficient order
generator, cycle for cycle the same:

* the two head entries of the queue are held in view registers loaded from the queue's next state;
* both picks are formed directly from the signals that decide them;
* the loaded value and its kind are formed from queue entry 0 before the choice;
* push entries no longer wait for the step, only their count does;
* the one-hot contexts are chosen from one-hot forms of each source.

Before the counting loop was removed, the new picks were compared with it by assertion at every
cycle of the bench's 12 runs, with no difference. The bench passes in both simulators with the same
cycle count (31,376 cycles for the workload, 93.7% decision rate). A lane synthesized alone with a
7 ns clock showed the gain in logic depth: the worst walker endpoint went from -2.12 to -1.10 ns.

The first layout of the change (``9deccfc``) missed by 4.9 ns at placement on a new path, from
the bank's read data through the queue's select into the view registers. The timing-driven
placement then moved about 2,000 of lane 4's registers to the middle of the die, and global
routing overflowed (GRT-0116, 1,753 nets against 1,340 tracks across lane 2's banks). Commit
``fc4a92e`` joins the read data after the selects, and the next layout placed every lane in its
own slice again.

Results
-------

Both layouts were built by the flow of commit ``695f6e0`` with six threads. The R06 column is
the layout of R06.

===============================  ===================  ===================  ===================
figure                           R06 (``81e783d``)    ``9deccfc``          ``fc4a92e``
===============================  ===================  ===================  ===================
cells, registers (synthesis)     85,762, 22,704       84,399, 22,997       85,587, 22,997
placed WNS, TNS (before repair)  -2.89, -911 ns       -4.94, -395 ns       -2.73, -1,052 ns
after the tree and its repair    -0.68, -16.8 ns      +0.45, 0 ns          +0.20, 0 ns
global route, after repair       -8.54 ns             overflow, stopped    -0.35, -5.5 ns
after antenna repair             not kept             not reached          -0.83, -18.3 ns
router violations                0                    not reached          0
final setup, TNS                 -3.552, -1,131 ns    not reached          +0.101, 0 ns
final hold (flow's corners)      +0.053 ns            not reached          +0.109 ns
===============================  ===================  ===================  ===================

Placed timing is before any timing repair. The flow's final figures are on extracted wires at
both corners; R05 showed them within 0.06 ns of sign-off's at ss.

Sign-off on the layout of ``fc4a92e``
-------------------------------------

A whole sign-off run (``signoff run signoff/zerotree_decoder.toml -j 6``, 38 minutes, not
recorded) on this layout gave SIGNOFF FAIL with 20 checks passed. Timing closed in both modes at
every corner:

::

    PASS  coverage     3 of 3 items passed
    FAIL  equiv        6 of 7 items passed
            fail pending/*: nothing fails under the pending row zerotree_decoder:equiv: remove the row
    OPEN  electrical   9 of 19 items passed
    FAIL  slack        45 of 46 items passed
            fail pending/*: nothing fails under the pending row zerotree_decoder:slack: remove the row
    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row zerotree_decoder:clocks: remove the row
    ERROR ir           0 of 2 items passed
            error drop/VGND: power.sources: ['met5', 1.0, 2031.965] lies on no wire of VGND
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  drc          3 of 4 items passed
    OPEN  rtl          4 of 6 items passed
            fail registers: 3326 of 22245 registers' next states differ from the RTL
    OPEN  antenna      0 of 1 items passed
            fail nets: 21 nets break an antenna rule

=================================  =========================================================
figure                             value
=================================  =========================================================
worst setup slack, both modes      +0.004 ns (ss, clock gate enable of lane 3)
worst hold slack                   +0.084 ns
decoder loop (DR-10)               +0.859 ns at ss, ``cur_lps_q`` to ``range_q``
slew, capacitance at ss            13 pins over 0.75 ns, 59 SRAM ``dout1`` pins over 27.6 fF
antenna, DRC                       21 nets, 26 npc.2 markers
power on the workload              228.9 mW
cells, die                         85,572, 3100.08 x 2066.72 um
=================================  =========================================================

The ``ir`` error follows from the outline, which grew with the netlist while the configuration
kept the feed points of R05. The outline is now frozen (R08). The ``rtl`` misses are discussed in
the record of the release run.
