R13: ECO stage on the routed base database
==========================================

The ECO stage (``eco/7_eco.tcl``) was brought up on the routed base database of R12 (the
rebuild at ``2b50bcf``, byte-identical final DEF) and then on a fresh ``make gds`` of commit
``c38472d`` (final DEF sha256 ``e6c1b69c...`` again). Each try ran the whole stage on 8 threads,
in 12 to 15 minutes. The figures are the stage's own, on extracted wires at ss.

Tries
-----

====  =====================================  ============  =========  =====  ==============
try   change                                 setup (ns)    TNS (ns)   hold   limits
====  =====================================  ============  =========  =====  ==============
1     patch cells placed by averaging        -5.294        -172.2     +0.09  9 clock pins
2     anchored cells, buffers per patch      -5.681        -271.5     +0.09  0
3     two-cycle truncation paths             -5.638        -268.7     +0.10  0
4     constraints read again after edits     +0.100        0          +0.09  0
5     every base cell held                   -0.757        -19.2      +0.09  0
6     patch cells synthesized for delay      -0.546        -9.2       +0.09  0
7     only clock tree cells held             -0.535        -8.8       +0.09  0
8     half step at the FIFO write side       -3.069        -1120.8    +0.09  505 pins
====  =====================================  ============  =========  =====  ==============

* Try 1 placed the new cells at the mean place of their neighbours. Two of the four truncation
  flops went 580 um east of the configuration register, and the repair sized them up, so the
  leaf of the configuration clock gate reached 0.88 ns of slew against 0.75 ns. The rebuild
  cells moved up to 185 um in legalizing, since the output registers are packed.
* Try 2 placed every cell at its patch's anchor (the lane's write register, the output
  registers), the cells that feed a register beside it, and the truncation flops beside the
  configuration register, two on each leaf. Legalizing then moved no cell more than 66 um, and
  no pin is over a limit. The worst path still missed by 5.7 ns:

  ::

      Startpoint: u_parser.truncation_q[1]$_DFFE_PP0P_
      Endpoint: g_lane[4].u_lane.u_banks.p0_dec_we_q[0]$_DFF_PP0_
         6.658    6.658   clock network delay (propagated)
         0.912    7.570 ^ u_parser.truncation_q[1]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_2)
         ...      17.173 ^ eco_lane4_truncation1/X (sky130_fd_sc_hd__buf_4)
                  20.434   data arrival time
                  14.753   data required time
                  -5.681   slack (VIOLATED)

  The truncation bits cross 2.9 mm of the band through 16 repeaters (9.6 ns), and the gated
  clock of the configuration register arrives 0.66 ns later than the lane's.
* The register is quasi-static: it is loaded only at a configuration barrier, and no decode
  write or output register load can follow in the next cycle. The ECO constraints give these
  paths two periods, with two assertions in the patched RTL (``doc/eco.rst``). Try 3 read the
  constraints only at the start, before the flops existed, so the exception matched nothing
  (STA-0349, STA-0471).
* Try 4 reads the constraints again after the edits. Setup closed at +0.100 ns and hold at
  +0.092 ns in the stage. Sign-off's ``slack``, ``electrical`` and ``antenna`` checks passed on it,
  and its ``frozen`` check could not read the netlist, because a net and a cell had one name
  (``eco_lane0_truncation0``).
* With the net renamed, ``frozen`` found 6 clock buffers and 159 other base cells moved by up
  to 2.7 um. The legalizing steps of the routed repair had moved the neighbours of the cells
  that it sized up. Try 5 holds every base cell from the patch to the end, and the frozen table
  no longer names fill cells, which that check does not count. The repairs could then no longer
  move base cells beside the FIFO read mux, and the output data registers missed by 0.76 ns:
  the mux output arrives at 12.2 ns and the half-step logic, sized for area, took 3.9 ns more
  (an ``or4`` chain).
* Try 6 synthesizes the patch modules for delay (``eco/cells/patch.sdc``): 41 cells a lane and
  163 in the merger, 396 new cells in all. The half-step logic took 3.0 ns, and the miss fell to
  0.55 ns on ``out_data_q[12]``, with the mux output at 12.9 ns and the data required at
  15.37 ns. Try 7 let the repairs move base cells again, with the clock tree held, and gained
  0.01 ns, so base cells stay held.
* Try 8 moved the half step to the FIFO write side, behind the last gather stage's register,
  with the two-cycle paths ending at the FIFO entries. Its bench passed with 29 of 30 mutants
  (the survivor is a lost reset of ``lane_idle`` that no port can see, as the stage flops of
  every region release together and the register reloads at the first edge). But the patch
  then sat in the crowded gather stage beside the east edge, 131 um from its anchor, and drove
  the FIFO's buffer trees: 505 pins went past their limits, most repair rounds did not route
  (RCX-0953), and setup missed by 3.07 ns. It is not kept.

The layout of try 6 is the ECO revision's layout. The setup miss of 0.55 ns at ss stands in
``signoff/pending``. Closing it needs the output registers' read mux to be faster, which means
moving or sizing base cells in the packed FIFO, or a FIFO with the half step stored per entry,
which needs more flops than the four of the change.

Equivalence
-----------

On try 4, the ECO synthesis was proved equal to the patched RTL, and the ECO layout netlist to
the ECO synthesis, register by register, once the proof took clock gates as enables: the ECO
synthesis numbers its clock gates anew, and the layout keeps the base's names.
