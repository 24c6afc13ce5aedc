R01: first synthesis and the lane count
=======================================

Synthesis of the whole RTL ran at ``LANES`` = 5 and at ``LANES`` = 3, with the slow library and
registers kept by name (``make synth``, ``LANES`` on the command line), first with the first
synthesis script and again with the current one.

========================  =========  =======  =========  ==========  =========
synthesis                 ``LANES``  cells    registers  planned     over plan
========================  =========  =======  =========  ==========  =========
first, enable muxes       5          108,756  22,698     80,000      36%
first, enable muxes       3          67,781   14,353     52,000      30%
enables as clock gates    5          85,762   22,704     80,000      7%
enables as clock gates    3          54,470   14,351     52,000      5%
========================  =========  =======  =========  ==========  =========

The first script left every register enable as a mux in front of its flop. The script now bars
enable flops and turns each register group with a common enable into a clock gate on
``sky130_fd_sc_hd__sdlclkp_4`` (1,646 gates at five lanes), as the plan's clock gating asks,
which removed about 23,000 mux cells.

With the current script a lane takes about 15,600 cells and the shared logic about 7,700. A lane
synthesized alone with its hierarchy kept splits as the segment FIFO 4,766, the walker 3,179,
the list 2,950, the coefficient order 2,812, the decoder 2,757, the bit buffer 1,028 and the lane
control 2,236 (first script).

We keep ``LANES`` = 5. At five lanes the block is 7% over its planned 80,000 cells, which is
within the plan's "about 80,000", and it keeps the fifteen macros and the decode rate that the
chip was planned for. Three lanes would come 5% over their own plan of 52,000, which is nearer by
two points, but would give up two fifths of the decode rate for it. The planned size stays at
about 80,000 cells, corrected to 86,000 for the records. Nothing was added or removed to reach a
count.

Not done: no synthesis at ``LANES`` = 4.
