R10: placement that legalization keeps, and the first open antenna check
=========================================================================

The placed timing of R09 was -8.95 ns at ss (TNS -380 ns), far from the trial netlist's target
of -0.48 ns. R10 finds the cause in legalization, mends it, and tries two fixes for the slews of
R09: repeaters on long clock wires, and diodes for the nets that OpenROAD's antenna check reads
over a ratio. The runs were made from commit ``83d8922`` with the flow changes of ``d515587``,
``d9b73ee`` and ``4ce1863``, in a build folder that kept R09's synthesis. A build from a clean
clone of ``4ce1863`` gave a byte-identical final DEF (sha256 ``6c9ce79a...``).

Placement
---------

With a setup repair added before legalization, the repair itself reached +0.57 ns, and
legalization took it back to -5.40 ns. A DEF written before legalization showed why:

::

    moved >100um: 462  >50: 775  >20: 2753
    773 clockgate$_712 (2330.8,1690.9)->(1885.1,2018.2)
    765 g_lane[2].u_lane.u_fifo.word_q[26][11] (1187.1,1696.0)->(736.0,2010.1)
    738 _089147_ (2449.2,595.9)->(2904.0,312.8)

The placer did not count the one-site padding that legalization keeps beside every cell, and its
routability mode raised the density of the gaps between the banks to 0.95. Legalization found no
room there and took cells to the next free rows, one gap or one band away. On the worst path a
nand4 of lane 4's FIFO read mux moved 738 um to the east end, and its output net took 4.7 ns.

The placer now gets the padding (``-pad_left``, ``-pad_right``) and a cap of 0.80 on its local
density (``place_max_density``).

==============================  ==============  ===============  ==================
placement                       WNS at ss (ns)  TNS (ns)         largest move (um)
==============================  ==============  ===============  ==================
R09, no repair                  -8.95           -380             793
setup repair only               -5.40           -200             773
repair, padding and cap         +0.74           0                225
==============================  ==============  ===============  ==================

The first try, with the repair alone, failed global route (GRT-0232). With padding and cap,
global route leaves 29,753 tracks over the adjusted capacity, all with free tracks, and the
tightest tile is at 135% of what detailed routing fills, at the south-west corner of lane 1's
north bank (759.0, 1338.6). Detailed routing ends with no violation.

Clock wires and antennas
------------------------

``repair_clock_nets -max_wire_length 400`` after the tree cleared every clock slew miss of R09.
But it put 152 repeaters into 76 nets of the trunk and of some branches only, after the tree
was balanced. Sign-off's mean arrival rose from 5.79 ns (R09) to 7.51 ns, while the stream input
registers were clocked at 6.41 ns. Sign-off's ``slack`` failed on
35 input paths (-0.174 ns, ``s_axis_tdata[17]`` to ``u_input_skid.skid_data_q[17]``, TNS
-3.29 ns). This fix was replaced in R11.

The final stage now writes its DEF and has OpenROAD check the antennas, and puts a diode beside
each pin that OpenROAD names. On R09's database one diode cleared the net of R09 in one round.
On R10 the check found nothing, and sign-off's ``antenna`` check passed.

Five pins stayed over the slew limit at ss, by 5 to 24 ps, among them ``antload27/A`` and the net
of a merger data register that an antenna repair load gate had joined after the last repair of
the limits. The final stage now repairs hold and the limits once more after the antenna repair.

Sign-off checks run
-------------------

``--only antenna,slack,electrical,clocks`` and ``--early`` on the placed DEF. The early run
passed (lock, placement, exceptions, constrained, sdc). The other checks were not run.
