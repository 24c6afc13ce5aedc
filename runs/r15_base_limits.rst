R15: base revision under the outline goal
==========================================

The limits gained a goal on the die area (``die_area_um2`` at most 6,306,211 um2, the
3075.60 x 2050.40 um outline fixed at RTL freeze). The base revision was built again by
``make THREADS=8 gds`` from a clean clone of commit ``cd40e1c`` (the first commit with the new
limits), with the build folder empty, in 17 minutes. Its final DEF has the same sha256 as R12's
(``e6c1b69c...``). The whole sign-off command ran on it from a clone of the same commit with
``--record`` (``signoff run signoff/zerotree_decoder.toml -j 6 -D build=build -D views=build/views
--record``, 36 minutes).

Report
------

::

    PASS  lock, design, bench, size, coverage, grid, structure, placement, antenna, crossings,
          equiv, macros, parasitics, electrical, slack, corners, exceptions, constrained, clocks,
          sdc, routing, lvs, power, ir, gatesim, mutants, drc, rtl, goals (29 checks)
    N/A   rebuilt, frozen, levels, faults, record
    PASS  goals
            die_area_um2 : 6.3062e+06 (at most 6.3062e+06)
            bench_decision_rate_pct : 93.7 (at least 85)
    SIGNOFF PASS zerotree_decoder: 29 passed

The run wrote the same 15 figures to ``runs/signoff.csv`` as R12 did, so the file is unchanged.
Setup at ss is +0.069 ns (``s_axis_tdata[26]``), hold +0.083 ns, IR drop 1.446%, power
231.1 mW, coverage 98.3/98.7%, mutants 30 of 30 and 20 of 20, all as in R12.

Shift mode
----------

The ECO record R14 gave +3.669 ns as the shift setup at ss and R12 gave +15.317 ns. Both runs'
reports hold both figures: the ``setup/shift/ss_100C_1v60`` item reads +15.317 ns
(``m_axis_tready`` to ``u_merger.u_fifo.count_q[4]``), and the recorded figure
``setup_slack_shift_ss_100C_1v60_ns`` is +3.669 ns, which is the recovery of the ``rst_n`` path
under its 9.6 ns bound. The effective shift constraints of the two runs differ only in the
register that sign-off picks as the reference pin of the port delays. No constraint or connection
of the ECO differs in shift mode, and the two records now list setup and recovery apart.
