R01: first synthesis and the lane count
=======================================

The first synthesis of the whole RTL ran at ``LANES`` = 5 and again at ``LANES`` = 3, both with the
slow library, clock gating and registers kept by name (``make synth``, ``LANES`` on the command
line).

=========  =======  =========  ================  ==========  ===========
``LANES``  cells    registers  area (um2, with   planned     over plan
                               macros)           cells
=========  =======  =========  ================  ==========  ===========
5          108,756  22,698     4,853,779         80,000      36%
3          67,781   14,353     2,937,872         52,000      30%
=========  =======  =========  ================  ==========  ===========

The difference gives about 20,500 cells a lane and 6,300 shared, against the plan's 14,000 and
10,000. A lane alone, synthesized with its hierarchy kept, splits as the segment FIFO 4,766, the
walker 3,179, the list 2,950, the coefficient order 2,812, the decoder 2,757, the bit buffer 1,028
and the lane control 2,236.

Both counts miss the plan by about a third, because the plan's lane estimate is low, so no
lane count comes near it. We keep ``LANES`` = 5. It keeps the fifteen macros and the decode rate
that the chip was planned for, and the block still fits the 7.0 mm2 outline limit at 5 lanes. The
planned size is corrected to about 109,000 cells at five lanes, and nothing was added or
removed to reach a count. The specification's cell ceiling of 160,000 is not affected.

Not done: no synthesis at ``LANES`` = 4.
