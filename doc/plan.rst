Zerotree decoder specification
==============================

The zerotree decoder turns compressed wavelet code-blocks back into coefficients for the quick-look
downlink. Segments arrive on a 32-bit AXI4-Stream on the west edge. Each segment carries one
independently coded block of 32 x 32 coefficients. A parser splits configuration packets from
segments, a dispatcher hands each segment to a free lane, and each lane decodes its block into one
of its two coefficient banks. An output merger drains finished banks and sends four coefficients a
beat, with position tags, on a 64-bit AXI4-Stream on the east edge. The block is one flat level in
sky130hd, clocked at 104 MHz (9.615 ns).

What is seen at the ports (packet layouts, flags, output order and tags) is in the interface
document. This document fixes the coding, the lane and the memories, the floorplan and the
clocking, and derives the main sizes and margins.

The RTL is frozen at commit ``eaed3a1``, and the outline with it (3075.60 x 2050.40 um, see
Floorplan). From freeze on, an RTL change needs a reason from a report, a review or a failing
test, and the runs record it.

Names
-----

============================  ==============================================================
item                          name
============================  ==============================================================
top module                    ``zerotree_decoder``
clock                         ``clk``, in both modes
reset                         ``rst_n``, active low, asserted asynchronously, released
                              through a two-flop synchronizer
modes                         ``func`` (104 MHz, ``scan_en`` = 0, ``test_mode`` = 0) and
                              ``shift`` (25 MHz, ``scan_en`` = 1, ``test_mode`` = 1)
sizing parameter              ``LANES``, 3 to 5
throughput figure             ``FIGURE decision_rate_pct N``, printed by the workload run
============================  ==============================================================

The decision rate is the binary decisions of all blocks, as the model counts them, over
``LANES`` x the cycles from the first word accepted to the last beat accepted. It is measured on
the workload: one configuration (``L`` = 4, ``P`` = 12, every lane enabled), 8 x ``LANES``
segments of 64 words each, header included, and a scene end, with both streams at full rate.
The goal is at least 85%.

Block geometry
--------------

A block holds 32 x 32 coefficients, addressed by row ``r`` and column ``c`` (0 to 31). The
configuration sets the number of subband levels ``L`` (1 to 5) and the number of bitplanes ``P``
(1 to 15). The low band (LL) is the top-left ``n`` x ``n`` square with ``n = 32 >> L``.

Level of a coefficient
  ``lvl(r, c) = 0`` for LL. Otherwise ``lvl`` is the level ``k`` in 1 to ``L`` for which
  ``max(r, c)`` lies in ``[32 >> k, 32 >> (k - 1))``.

Tree nodes
  Every position with ``r < 16`` and ``c < 16`` is a node, with index ``node = 16 r + c``
  (0 to 255). Only nodes have descendants, so there are exactly 256 of them for every ``L``.

Children of a node
  An LL node has three children, ``(r, c + n)``, ``(r + n, c)`` and ``(r + n, c + n)``, in that
  order. Any other node has four, ``(2r, 2c)``, ``(2r, 2c + 1)``, ``(2r + 1, 2c)`` and
  ``(2r + 1, 2c + 1)``, in that order. Child ``k`` of a node is the ``k``-th of this list.

Descendant set ``D(x)``
  All children of node ``x``, their children, and so on. ``D(x)`` is significant at plane ``b``
  when some coefficient in it has a magnitude of at least ``2^b``.

Coefficients are 16 bits, sign in bit 15 and magnitude in bits 14 to 0. A coefficient is
*tested on its own* once it is an LL coefficient or a child of a node that has been split.

Arithmetic decoder
------------------

Every binary decision is coded with an adaptive binary arithmetic coder of the kind used in
H.264/AVC (ITU-T H.264, clause 9.3.3.2). The decoder state is a 9-bit range ``R`` and a 9-bit
offset ``V``. Each context holds a 6-bit probability state ``s`` and a most probable symbol
``mps``.

At the start of a block ``R = 510``, ``V`` takes the first nine payload bits, and every context
is ``s = 0``, ``mps = 0``. Payload bits are read from the first payload word onwards, most
significant bit first. Once the segment's last word is used up, the decoder reads zeros.

One decision with context ``(s, mps)``::

    q     = (R >> 6) & 3
    rlps  = LPS_RANGE[s][q]
    rmps  = R - rlps
    if V >= rmps:                      # least probable symbol
        bin = 1 - mps
        V   = V - rmps
        R   = rlps
        if s == 0: mps = 1 - mps
        s   = NEXT_LPS[s]
    else:
        bin = mps
        R   = rmps
        s   = NEXT_MPS[s]
    while R < 256:                     # renormalization, 0 to 7 bits
        R = R << 1
        V = (V << 1) | next_bit()

``V`` is nine bits wide, and the bit shifted out of it in renormalization is dropped. Only a
corrupt payload can bring ``V`` up to ``R``, and decoding then goes on by the same rules.

The tables are generated by ``model/gen_tables.py``, which writes both the model's table and
``rtl/ztd_prob_table.sv``. With ``a = (0.01875 / 0.5) ^ (1 / 63)`` and ``p_s = 0.5 a^s``:

* ``LPS_RANGE[s][q] = round(p_s x (288 + 64 q))``, at least 6;
* ``NEXT_MPS[s] = min(s + 1, 62)``;
* ``NEXT_LPS[s]`` is the state whose ``p`` is nearest to ``a p_s + (1 - a)``, by the rounded
  logarithm ``round(log((a p_s + 1 - a) / 0.5) / log(a))``, at least 0.

State 63 is never reached. The encoder in the model is the matching coder of the same clause
(10-bit low register, outstanding bits, and a flush that writes the final low with its stop bit),
and its payload is padded with zero bits to whole words.

Contexts
--------

Twenty-one contexts, held in flops in each lane and reset at the start of every block.

========  =======================================  ==========
index     decision                                 count
========  =======================================  ==========
0 to 5    significance of a coefficient tested     6, by ``lvl``
          on its own, in the coefficient pass
6         sign                                     1
7         first refinement bit (magnitude was      1
          below ``2^(b+2)``)
8         later refinement bit                     1
9 to 14   significance of a set ``D(x)``           6, by ``lvl(x)``
15 to 20  significance of a child just after its   6, by ``lvl`` of the child
          parent's split
========  =======================================  ==========

Coding order
------------

The order is fixed here, the model's encoder and decoder follow it, and the model checks that
decoding every bitplane returns the original coefficients exactly. Decoding a block::

    mag[*] = 0, sign[*] = 0, split[*] = 0
    list   = [ROOT(r) for every LL coefficient r, in raster order]
    for b = P-1 down to 0:
        coefficient_pass(b)
        list_pass(b)

    coefficient_pass(b):
        for x in LL coefficients, raster order, then
                 children of node p, child order, for p = 0 .. 255 with split[p] set
                 before this plane:
            if mag[x] == 0:
                if decode(ctx 0 + lvl(x)):
                    mag[x] = 2^b
                    sign[x] = decode(ctx 6)
            else:
                first = mag[x] < 2^(b+2)
                mag[x] |= decode(first ? ctx 7 : ctx 8) << b

    list_pass(b):
        K = number of entries in the list at the start of the pass
        repeat K times:
            process(pop_head(), b)

    process(entry, b):
        if entry is ROOT(r):
            if decode(ctx 9 + lvl(r)): split(r, b)
            else: push_tail(ROOT(r))
        else entry is GROUP(p, mask):
            for k = 0 .. 3 with mask[k] set:
                x = child k of p
                if decode(ctx 9 + lvl(x)):
                    mask[k] = 0
                    split(x, b)
            if mask != 0: push_tail(GROUP(p, mask))

    split(p, b):
        split[p] = 1
        for x in children of p, child order:
            if decode(ctx 15 + lvl(x)):
                mag[x] = 2^b
                sign[x] = decode(ctx 6)
        mask = {k : child k of p is a node}
        if mask != 0: process(GROUP(p, mask), b)

A significant set is split at once and its children are tested in the same plane, before the pass
goes on, so no coefficient is first tested one plane late. The four sibling sets that a split
creates stay together in one ``GROUP`` entry with a mask, so an entry is written to the list at
most once for each decision that reads it, and a split never needs more list writes than
decisions. ``split`` and ``process`` call each other, so a split is followed depth first. The
nesting is at most one group a level, and the lane keeps the entry being processed and the open
splits on a stack of six frames in flops.

The list bound
  Each list entry is named by one node: ``ROOT(r)`` by the LL node ``r``, ``GROUP(p)`` by the
  node ``p``. A ``ROOT(r)`` entry is dropped when ``r`` splits, and ``GROUP(p)`` is made only by
  that split. A node splits at most once, because its split flag is set and it leaves the list.
  So no two entries, in the list or on the stack, ever name the same node, and the list never
  holds more than 256 entries. This holds for any payload bits, corrupt ones included, so the
  list bank of 256 words can never overflow, and the lane has no overflow detection.

Termination
  The passes are bounded by the node and coefficient counts whatever the decisions are, so a
  lane finishes every block in bounded time. A payload that is too short reads zeros after its
  last word. Words left over after plane 0 are discarded through the segment's last word before
  the lane takes a new segment. Neither case raises a flag.

Lane
----

Each lane decodes one segment at a time, resolves at most one decision per cycle and writes its
block into the bank that is active for it. Its units are the segment FIFO (64 words of flops), the
bit buffer and arithmetic decoder, the tree walker with the split flags and the group stack, the
refinement unit and the bank control.

Arithmetic decoder loop
  A decision and the state update of its context close in one cycle. The walker selects the
  context of the next decision one cycle ahead, for both outcomes of the current decision. Each
  candidate is registered together with its four LPS ranges (one for each range quadrant) and
  their renormalization shifts, with a bypass when a candidate is the context being updated. The
  decision is then the sign of one sum of registered terms, and the loop is a select, one
  addition, the shift and the write-back mux.

Coefficient writes
  A coefficient occupies one half of a bank word, and a write sets only its own half through the
  byte write mask. Decode writes never need a read of the other half.

Hazard windows
  The walker reads the next decisions' operands ahead. A coefficient is read at least four
  cycles before its use, and can wait longer in the read queue, so every queued read takes each
  write to the same coefficient from its issue until its use. A read is never issued while a
  write to the same word is about to reach the macro, so the lane never relies on the macro for
  a read that meets a write. A list entry is read only after its write has reached the macro,
  and an entry pushed to an empty list goes straight to the head cache. The lane pipeline
  section below gives the cycles.

Memories
--------

Each lane has three kit macros behind wrappers, so 15 at five lanes.

=====================  ===========================================  =========================  ===================
bank                   macro                                        port 0 (read/write)        port 1 (read)
=====================  ===========================================  =========================  ===================
coefficient bank 0, 1  ``sky130_sram_2kbyte_1rw1r_32x512_8``,       decode writes of the       decode reads of the
                       683.1 x 416.5 um                             active bank; drain reads   active bank; drain
                                                                    then clearing of the       reads of the
                                                                    finished bank              finished bank
list bank              ``sky130_sram_1kbyte_1rw1r_32x256_8``,       tail writes                head reads
                       479.8 x 397.5 um
=====================  ===========================================  =========================  ===================

Word ``a`` of a coefficient bank holds row ``a >> 4`` and columns ``2 (a & 15)`` (bits 15 to 0)
and ``2 (a & 15) + 1`` (bits 31 to 16). A list word holds one entry: bit 8 is the kind (0 for
``ROOT``, 1 for ``GROUP``), bits 7 to 0 the node and bits 12 to 9 the mask.

* The banks of a lane swap when a block is finished. The merger drains the finished bank, and the
  bank control then writes 512 zero words through port 0. A lane waits for a new segment only if
  its other bank is not yet drained and cleared.
* After reset every bank holds unknown data. Each lane clears both banks at once, each through its
  own port 0, in 512 cycles, and counts as free only after that.
* Decode writes and clearing writes have separate registered write enables beside each macro.
* Read data comes after the falling edge and is registered on the next rising edge, with at most a
  2:1 mux in front of the register.
* The kit ships these macros with a typical view only. Slow and fast figures on their paths are
  estimates, timed with a 10% derate.

Units and internal interfaces
-----------------------------

All units run on ``clk`` and share the synchronized reset. Control registers are reset
asynchronously, and data registers (FIFO words, bank capture registers, the gather chain data)
have no reset.

=========================  =====================================================================
unit                       file
=========================  =====================================================================
top                        ``rtl/zerotree_decoder.sv``
package                    ``rtl/ztd_pkg.sv`` (field positions, context indices, ``LANES`` range)
reset synchronizer         ``rtl/ztd_reset_sync.sv`` (wrapper, two flops)
clock gate                 ``rtl/ztd_clock_gate.sv`` (wrapper of ``sky130_fd_sc_hd__sdlclkp_4``,
                           test enable on ``scan_en``)
coefficient bank           ``rtl/ztd_sram_coef.sv`` (wrapper of the 512 x 32 macro)
list bank                  ``rtl/ztd_sram_list.sv`` (wrapper of the 256 x 32 macro)
input skid buffer          ``rtl/ztd_input_skid.sv``
parser and flags           ``rtl/ztd_parser.sv``
dispatcher                 ``rtl/ztd_dispatcher.sv``
lane                       ``rtl/ztd_lane.sv`` and its units ``rtl/ztd_lane_*.sv``,
                           ``rtl/ztd_arith_decoder.sv``, ``rtl/ztd_prob_table.sv`` (generated)
output merger              ``rtl/ztd_merger.sv``, ``rtl/ztd_gather_stage.sv``,
                           ``rtl/ztd_output_fifo.sv``
=========================  =====================================================================

Dispatch bus, dispatcher to lane ``k`` (registered in the dispatcher)

=================  ====  =================================================================
signal             bits  meaning
=================  ====  =================================================================
``disp_valid[k]``  1     a segment word for lane ``k`` is on the bus this cycle
``disp_data``      32    the word, header first
``disp_last``      1     the word is the segment's last
``seg_ready[k]``   1     from the lane, registered: its FIFO can take two more words
``lane_free[k]``   1     from the lane, registered: it holds no segment and its next bank
                         is cleared, so it takes a new segment
``lane_idle[k]``   1     from the lane, registered: it holds no segment and no finished bank
                         that the merger has not drained
=================  ====  =================================================================

The dispatcher sends a word only while ``seg_ready[k]`` is high. It chooses a lane at a segment's
first word, the lowest enabled lane with ``lane_free`` high and not claimed. It sets a claim bit
for that lane with the first word and clears it once ``lane_free[k]`` has fallen, so a lane is
never chosen twice for one free period.

Drain interface, merger to lane ``k``

===================  ====  ===============================================================
signal               bits  meaning
===================  ====  ===============================================================
``done_valid[k]``    1     from the lane, one cycle: a block is finished in a bank
``done_tag[k]``      16    from the lane, with ``done_valid``: the block's tag
``drain_issue[k]``   1     read beat ``drain_beat`` of the lane's finished bank
``drain_beat``       8     the beat (words ``2 drain_beat`` and ``2 drain_beat + 1``)
``drain_valid[k]``   1     from the lane, exactly ``DRAIN_LATENCY`` cycles after an issue
``drain_data[k]``    64    from the lane, with ``drain_valid``: word ``2i`` in bits 31 to 0
``drain_done[k]``    1     one cycle, with or after the last issue: the bank may be cleared
===================  ====  ===============================================================

A lane reports a block with ``done_valid`` and then holds that bank until ``drain_done``, when it
starts the clear. It may meanwhile decode the next segment into its other bank, if that one is
cleared. The merger keeps finished blocks in a queue in completion order (ties to the lower lane)
and drains the oldest.

The gather chain has one registered stage for each lane, from lane 0 in the west to the output
FIFO in the east. Stage ``k`` takes either the beat from stage ``k - 1`` or lane ``k``'s
``drain_data`` with its tag, beat index and last flag. The merger times each issue so that two
beats never reach one stage in the same cycle: a beat issued to lane ``k`` enters the chain at
stage ``k`` and needs one cycle for each stage east of it, so when the drain moves to a lane further
east the new lane's first issue waits for the previous block's last beat to pass its stage.

Clocking, reset and test
------------------------

There is one clock, ``clk``, and no crossing but the reset. ``rst_n`` clears every control
register at once and is released through the two-flop synchronizer. The synchronized reset then
passes one stage flop in each region (the west units, each lane and the merger), so the long run
across the die is a recovery path to seven flops, and each wide reset tree stays inside its
region. The internal reset is released three edges after ``rst_n`` rises. The minimum reset length is four cycles, which covers the
synchronizer and leaves two cycles of margin. Every pipeline and handshake is cleared by the
assertion itself, because all control registers take the asynchronous reset.

Clock gating is used throughout. Each lane has its own gate, which stops the lane's logic while it
holds no segment, has no bank to clear and has nothing to drain. Register groups with a common
enable get gates inferred by synthesis. Every gate is a ``sky130_fd_sc_hd__sdlclkp`` cell whose
test enable is ``scan_en``, so every register shifts in ``shift`` mode.

The clock tree is built after placement in the order below (``flow/4_cts.tcl``, settings in
``flow/settings.tcl``).

#. Every clock gate moves to the median of its loads, the gates of register groups first and
   then the lane gates, so that no gated branch crosses a bank.
#. The 30 macro clock pins are taken off the tree.
#. The tree builder builds the tree from the root buffer at the ``clk`` pin in the south gap
   nearest the middle. It aims at 0.22 ns of slew at the registers at ss, which keeps sign-off's
   150 ps at tt on register clock pins, and its repeaters may stand up to 2000 um apart.
#. The lane gates, and every group gate that drives repeaters, take the strongest gate size.
#. Each lane gate is taken off the builder's trunk and fed from the root buffer through a chain
   of its own, a clkbuf_16 beside the root and one every 1500 um on the way. Trunk repeaters left
   with no load are removed, and those left driving a single repeater are bridged.
#. Each macro clock pin is fed by a clkbuf_16 of its own from the input of the nearest register
   leaf driver of its lane's gated clock.
#. If the registers outside the lanes come later than the lane registers on average, repeater
   links of their tree that drive one repeater each are bridged until they do not.
#. Stream input registers earlier than release 1.0's offset from the mean get a buffer ahead of
   them.
#. Each lane gate's enable reads a copy of its lane reset's OR gate beside the stage flop, not the
   end of a branch of the reset's buffer tree.

The builder's paths are 9 to 13 cells deep, and the registers' mean arrival is 4.83 ns at ss (R21,
candidate B). At the tree stage, averaged over every register, the trunk to the lane gate takes
1.85 ns in 3.3 cells, the lane gate 0.38 ns, the tree under it 1.75 ns in 4.2 cells, the group
gate 0.37 ns and the leaves 0.23 ns. Every cell costs 0.35 to 0.55 ns at ss and the wires only a
few ps, so the arrival is the cell count. The tree under each lane gate is what limits it: four
levels to cover a bank's height at the slew that sign-off allows at tt. Splitting each lane's
tree in two and building the tree outside the lanes on its own reached 4.42 ns, at 2 mW more
clock power, since each split lane adds a full-rate feed across the die (R21).

Full scan uses mux-D scan flops, swapped in after the floorplan and stitched into 16 chains by
location after global placement. The chains are balanced within 5%. In ``shift`` mode
``test_mode`` holds the internal reset released and the macros deselected, and ``scan_out`` is
0 while ``scan_en`` is low.

Floorplan
---------

Data flows from west to east. The input stage, parser and dispatcher sit at the west end of a
core band that runs east-west through the middle of the die, and the merger and output registers
at its east end. Lane ``k`` takes the ``k``-th slice of the band from the west. The floorplan
script (``flow/2_floorplan.tcl``) derives every position from the macro sizes, the strap grid,
``LANES`` and the outline, and finds macros and pins by query.

* Coefficient bank 0 of each lane stands in the north row and bank 1 in the south row, turned by
  90 degrees, since five unturned banks (5 x 683.1 um) do not fit the width. Alternate banks are
  mirrored, so that facing data pins belong to neighbouring slices in a fixed pattern.
* The list banks stand unturned in the middle of the band, near its south edge, so that the
  band above them is one continuous channel for the dispatch bus and the gather chain. Their read
  data pins face south, and each may drive only 27.6 fF, so the strip under each list bank holds
  five rows (13.6 um) between its halos, kept by a soft blockage for the read data buffers.
* Gaps between banks are 157.3 um wide at the frozen outline (at least 120 um), and hold each
  bank's port and capture registers and about half of each lane's logic. A lane's region is its
  band slice and the gaps beside its banks.
* The core keeps a channel of 24 um to the die edge. Macros get a halo of 10 um beside their
  data pins and 15 um above and below.
* Pins: the stream input and ``s_axis_tready`` on the west edge and the coefficient output on the
  east edge, within the band's span, the flags on the north edge, and the scan ports, ``clk`` and
  ``rst_n`` on the south edge. ``clk`` sits in the south gap nearest the middle, since lane 2's
  bank covers the middle.

Power grid
~~~~~~~~~~

Rails are on met1, vertical straps on met4 and horizontal straps on met5, which are the block's
supply pins. A turned bank's met4 ring strips run parallel to the met5 straps, and met1 to met4
are blocked over the bank, so the ring can only be reached by via4 from a strap lying on it. The
strap pitch ``P`` and the bank rows are therefore chosen together, so that ``675.24 um =
(k + 1/2) P``. The frozen outline's grid uses ``k`` = 8 and ``P`` = 79.44 um, and the floorplan stage
fails if a strap misses a ring strip. The list banks stand unturned, and the met5 straps cross
their ring strips. Each strap is fed at its west and east ends.

Spare cells
~~~~~~~~~~~

From release 1.2 the base carries islands of spare cells, so that a logic fix found after the base
layers are made needs new metal masks only. They are created after global placement
(``flow/spare_cells.tcl``), named ``spare_<island>_<slot>_<kind>``, and held with ``dont_touch``
from then on. Each unit of an island has a tie cell in its middle (``spare_<island>_<unit>_tie``),
with a free site on each side, which ties the unit's inputs low and its flop's reset high. Outputs
stay open.

A unit is the usual ECO mix at drive 2:

===========  =====  ==============================================
cell         count  use
===========  =====  ==============================================
nand2_2      3      logic
nor2_2       3      logic
inv_2        2      logic, polarity
a21oi_2      1      and-or-invert
o21ai_2      1      or-and-invert
mux2_2       1      hold or select in front of a register
xor2_2       1      compare, parity
buf_4        2      long wires
sdfrtp_2     1      scan flop with asynchronous reset, as the design uses
diode_2      1      antenna repair in metal
===========  =====  ==============================================

The islands are sized from where the truncation ECO landed (R22: 514 cells added, about 143 in
the merger at the east edge, 41 at each lane's write enables, four flops and the long-wire buffers
at the west end), with a margin of about 1.3 to 1.5 on the merger and the lanes:

==========================  =======  =====  =====  ==========================================
islands                     count    units  cells  place
==========================  =======  =====  =====  ==========================================
``west_0``, ``west_1``      2        4      128    parser, configuration and flag registers,
                                                   60 um south and north of their median
``east_0`` to ``east_2``    3        4      192    merger and output registers, at their
                                                   quartiles in y
``lane<k>_bank<b>``         10       2      320    median of each bank's control registers
``even_<n>``                44       1      704    one every 250 um along the six columns,
                                                   the channel and the band's ends, where no
                                                   other island is within 125 um
==========================  =======  =====  =====  ==========================================

The 84 units make 1,344 spares. At the tree stage the flops that no lane or ungated leaf within
60 um can take without passing 0.21 ns are removed again (22 in R24, the same as R23's trial x9b), so the base
holds 1,322 spares (62 flops) and 84 tie cells in 11,378 um2, 1.1% of the cell area. 1,322 spares
are 1.1% of the 116,000 cells of the routed block and 1.7% of the plan's 80,000. The islands keep out of the list-bank mouths and
the strips under the list banks. Every register lies within 441 um of an island, 96 um on average
(``spare_reach``, checked after legalization, limit 450 um). With two units each the west islands
were too small for the fill change, whose seven NOR gates must lie in one island (R23, trial x7).

* Spare flops join the scan chains when they are stitched. Their clock pins stay open while the
  tree is built, so the tree builder never sees them, and each is then hung on the leaf of a lane
  clock or of the ungated clock whose register lies nearest, if that leaf's clock pins stay
  within 0.21 ns at ss on the estimates. Group gates open for their own registers only, so their
  leaves are passed over. A change can then use a spare flop without touching the tree. The 62
  flops add 0.15 pF of clock pin load. The placed DEF, which the early checks read, has them on
  the clock port's net, so that it holds no unclocked register; the stage's database does not.
* A unit's inputs are tied low by its tie cell, and the flop's reset and the XOR's input B high.
  B is moved to the high tie net in the final stage, after the routed repairs, since with both
  XOR inputs on one net the router left two contacts 0.17 um apart (ct.2, R23).
* A change in metal cannot add a diode, so each unit holds a spare diode, which a patch connects
  to a net over the antenna ratio.
* ``make spare-access`` routes a net to every spare pin of the routed base in a scratch session,
  with the base's wiring held, to show that no pin is closed by it. On the release layout 15 of
  3,652 pins are (R24; 16 on R23's trial x9b), mostly open outputs, which stays open: met1 blockages over the open spare pins
  during the base's detailed routing left the route with thousands of violations (R23, x10 and
  x12).
* ``make spare-cost`` gives the power allowance (R23): the tree stage of the same placement with
  and without the spares, weighed at tt with sign-off's power engine and the workload's activity.
  It was 1.77 mW on the workload and 1.23 mW on the clock network, most of it the tree builder's
  different result on the two placements. The spare cells themselves take about 0.3 mW in
  sign-off.

A change of the truncation ECO's size could not be made in these islands in metal only. The lane
share fits in count (64 spares a lane against 41 cells) but its 15 cell types must be rebuilt from
two-input gates, which leaves little margin. The merger's patch has 60 ``o21bai`` cells against
12 or-and-invert spares in the east islands, and its long-wire buffers and repairs have no spare
counterpart. The islands suit changes of a few tens of gates, such as the fill change of the
metal revision (13 gates in ``west_1``).

Sizes and margins
~~~~~~~~~~~~~~~~~

* Macros: 10 x 683.1 x 416.54 um + 5 x 479.78 x 397.5 um = 3.80 mm2.
* Cells: about 86,000 after synthesis at ``LANES`` = 5, with 22,704 registers, about 1.2 mm2
  after scan, against the plan's 80,000 cells and 0.8 mm2 (run R01).
* Outline: core area = macros + halos + cell area / utilization, 1.5:1 along east-west and at most
  7.0 mm2. The outline was fixed at RTL freeze from the frozen netlist at 55%: 1,042,391 um2 of
  cells after the scan swap need 1,895,256 um2 of free core, and the first row spacing that meets
  the strap lattice with that much (1305.60 um) gives a die of 3075.60 x 2050.40 um, or
  6.306 mm2 (6,306,210 um2), with 54.6% of the free core in cells (run R08). The flow now holds
  the row spacing, so later netlists keep the die.
* Segment FIFO: 64 words, the design segment length with its header word, which the FIFO holds
  as well, so a lane never holds the stream while
  others wait. With a segment of ``S`` words and a FIFO of ``F`` the number of busy lanes is about
  ``S / (S - F)``.
* Output FIFO: 16 beats, the credit loop of 12 cycles plus one, with three to spare.
* List bank: 256 entries, the number of tree nodes, which bounds the list for any payload.
* IR drop: 3% of 1.80 V is 54 mV for each rail, all of it at this level.

Timing budgets
--------------

All figures are at ss, 1.60 V, 100 C, with the clock at 9.615 ns.

=================================  ==========================================================
path                               budget
=================================  ==========================================================
register to register               9.615 - 0.30 uncertainty - setup (about 0.2) - 5% OCV
                                   (about 0.45), so about 8.6 ns of logic and wire
west inputs to the first register  9.615 - 6.25 - 0.30 = 3.07 ns
register to ``s_axis_tready``      3.07 ns
east ports                         9.615 - 4.3 - 0.30 = 5.0 ns
north flags                        9.615 - 4.8 - 0.30 = 4.5 ns
SRAM read data to its register     9.615 - 4.81 (falling edge) - 0.58 (clock to data, 0.53 ns
                                   typical plus 10%) - 0.30 - setup, so about 3.8 ns
hold                               0.05 ns uncertainty, met at ff, -40 C, 1.95 V as well
=================================  ==========================================================

Port budgets count from the mean clock arrival at the registers. The block's own insertion delay
from ``clk`` to those registers is reported with each routed layout, and the chip's clock tree
must give the storage controller and the inverse-transform block the same latency.

Lane pipeline
-------------

A lane resolves one decision per cycle. The tree walker keeps the current decision and the next
two decisions of the coding order in view, and hands the arithmetic decoder the contexts of the
next decision for both outcomes of the current one. Coefficient reads run ahead of the walker
through a queue, and list entries through a head cache in flops, so the walker never waits for a
macro in steady state.

=========================  ====================================  ===============================
unit                       file                                  holds
=========================  ====================================  ===============================
segment FIFO               ``rtl/ztd_lane_fifo.sv``              64 words and their last flags
bit buffer                 ``rtl/ztd_lane_bitbuf.sv``            two payload words, bit pointer
arithmetic decoder         ``rtl/ztd_arith_decoder.sv``          range, offset, 21 contexts,
                                                                 current context with its rows
tree walker                ``rtl/ztd_lane_walker.sv``            current decision, set stack,
                                                                 plane, candidate contexts
coefficient order          ``rtl/ztd_lane_coefgen.sv``           split flags, read queue,
                                                                 head view
list                       ``rtl/ztd_lane_list.sv``              push queue, list bank, head
                                                                 cache
refinement unit            ``rtl/ztd_lane_refine.sv``            coefficient write register
bank control               ``rtl/ztd_lane_banks.sv``             bank states, port registers,
                                                                 capture registers
=========================  ====================================  ===============================

Decision loop
~~~~~~~~~~~~~

The decoder holds the current context in registers: its index, state and MPS, the four LPS
ranges and shifts of that state, and the state that follows an MPS and an LPS. The walker holds
two candidate indices, ``cand0`` and ``cand1``, the contexts of the next decision when the
current bin is 0 or 1. They are registered as binary indices and as one-hot selects.

In the decision cycle the following happens in parallel, all from registers:

* the LPS range and shift of the range quadrant are selected, and the decision is the sign of
  ``offset - range + rlps``, which is also the offset after an LPS;
* the state and MPS of both candidates are read from the context flops through their one-hot
  selects, and their four ranges, shifts and next states come from one table lookup each;
* the rows that the current context will have after an MPS and after an LPS come from one table
  lookup each on the registered next states.

The candidates are swapped by the current MPS so that the late select is by the LPS flag alone.
When a candidate is the current context, the bypass rows replace the context flops' rows. The
loop is then the quadrant select, one addition, the offset shift and the select of the next
context and of the write-back state. Synthesis at the slow corner meets the loop at 8.0 ns, so
the loop has about 1.6 ns of margin at 9.615 ns before placement.

The bit buffer forms the pointer after an LPS and after an MPS before the decision, and the
decision only selects one. The next six payload bits enter the offset through the same shifter
as the renormalization.

Walker
~~~~~~

Every decision has a kind: significance of a coefficient in the coefficient pass, refinement
bit, sign, significance of a child after a split, or significance of a set. A significance test
that gives 1 is followed by the sign of its coefficient, and a set that gives 1 by its split.
Both follow-ups are known from the current decision alone, so the candidate for bin 1 is fixed
one cycle ahead. The candidate for bin 0 is the first decision that the walk reaches without
follow-ups. The walker finds the first two such decisions every cycle: the first becomes the
next decision, and the context of the second becomes the next ``cand0``.

The search runs over, in this order:

#. the open sets on the stack, deepest first;
#. the coefficients of the current plane in the read queue;
#. the list entries of the current list pass, in the two head registers of the list;
#. the coefficients of the next plane in the read queue, or the end of the block after plane 0.

If a needed entry or coefficient has not arrived, the decision that needs it waits. The
candidate of bin 0 is then taken again once it is known, which costs one cycle.

The walker's next state is on the lane's longest paths, so the search is not written as a count
through the sources in order. Each of the two picks is formed directly from the few signals that
decide it: whether a frame is open and which is deepest, whether entry 0 of the read queue belongs
to the coefficient pass and has arrived, whether the list pass has entries left and its head has
arrived, and whether plane 0 is done. A coefficient is only ever taken from queue entry 0, so its
value after forwarding, and from it the kind of its decision, are formed before the choice. The
push entries of the frames that end are formed whether or not the walk moves on, and only their
count waits for the decision. The one-hot contexts are chosen from one-hot forms of each source,
so no decoder follows the choice (run R07).

The stack holds six frames: the list entry being processed and up to five splits, one for each
level from ``L`` down to 1. A frame records its node, the sets of its children that are still
insignificant, and the items not yet taken. When the walk moves past a frame, the frame ends and
its entry is pushed to the list if a set is left, so the pushes come in the order in which the
sets end, as the coding order requires. Several frames can end in one cycle, so the walker
passes up to six entries to the list at once. The list takes them into a push queue of eight
entries and writes one a cycle, and the walker waits while the queue holds more than two.

The list entries of the first plane are the LL nodes in raster order. The list does not write
them to the bank but counts them out as virtual entries, which saves up to 256 cycles at the
start of a block with one level.

Reads ahead and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~

The coefficient order generator issues one read a cycle on port 1 of the active bank while the
read queue (eight entries) has room. A read issued in cycle ``t`` has its address register at
edge ``t+1``, is read by the macro at ``t+2``, is captured at ``t+3`` and enters its queue entry
at ``t+4``. It emits the LL coefficients in raster order and then the children of the split nodes
in node order. It runs on into the LL coefficients of the next plane. The split part of a plane
waits until the walker has entered that plane, because the list pass before it may still split
nodes.

Coefficient writes are committed into the write register of the refinement unit at the edge
after their decision, reach the port registers of the bank one edge later and are written by the
macro one edge after that. Two rules keep every read correct:

* a read is not issued while the write register holds a write to the same word, so that the
  macro never reads a word that it writes in the same cycle;
* every queue entry takes each coefficient write committed from the edge of its issue until the
  walker takes the coefficient. A write committed in the cycle in which the walker takes the
  coefficient is merged into it.

The two entries at the head of the queue are also held in view registers, loaded from the
queue's next state at the next head, so that the walker reads them without a select by the head
pointer. Read data from the bank joins the view after the queue's selects, behind one 2:1 select,
since it arrives late in the cycle.

A coefficient is read at least four cycles before it is used and can wait longer in the queue
while the walker stalls, so the forwarding window is the whole time from issue to use, not a fixed
count of cycles. The walker also counts a sign decided
in the current cycle when it selects the context of the same coefficient in the next plane.

The list never reads an entry that is not yet written: the bank's count includes an entry only
from the edge at which its write enters the port register, and a read issued after that edge
reaches the macro after the write. When the bank holds no entries, a pushed entry goes straight
into the head cache. A list head read therefore never meets the tail write of the same entry.

Plane boundaries
~~~~~~~~~~~~~~~~

At the end of a coefficient pass the first list entry is already in the head registers, so the
list pass follows without a gap. At the end of a list pass the next plane starts with its LL
coefficients, which were read during the list pass. Where the next plane's split part follows
at once (``L`` = 5, with a single LL coefficient), the walker waits about four cycles for the
generator to scan the split flags and read the first children.

Bank control
~~~~~~~~~~~~

Each coefficient bank is free, active, finished or clearing. After reset both banks clear at
once. A block takes a free bank, and the bank becomes finished when the block ends and is
reported with ``done_valid``. ``drain_issue`` reads words ``2 drain_beat`` and
``2 drain_beat + 1`` through ports 0 and 1 of the oldest finished bank, and ``drain_valid``
follows exactly three cycles later, so ``DRAIN_LATENCY`` is 3. ``drain_done`` starts the clear of
that bank in the next cycle, after its last read. All inputs of each macro come from registers of
the bank control, and each port's read data goes into its own capture register with no logic in
front.

Clock gate
~~~~~~~~~~

The lane runs on a gated clock. The gate is open while the lane holds a segment, its FIFO is not
empty, a bank clears or a drain read is in flight, while any of ``disp_valid``, ``drain_issue``,
``drain_done`` or ``done_valid`` is high, for one edge after all of these end, and while the lane
is in reset. The edge after the end lets the status outputs take their idle values.

Output merger
-------------

The merger turns finished banks into the coefficient stream. It keeps a queue of finished blocks,
drains the oldest one beat per cycle, carries the beats east on the gather chain and buffers them
in the output FIFO in front of the pins.

Block queue
  Each ``done_valid`` is registered with its tag and then enters the queue. Blocks that finish in
  the same cycle enter in lane order, so ties go to the lower lane. A lane can hold two finished
  banks (it decodes into its other bank while the first one waits), so the queue has ``2 LANES``
  entries and never overflows.

Drain issue
  The merger takes the head of the queue and issues beats 0 to 255 to that lane, one a cycle while
  it holds a credit. ``drain_issue``, ``drain_beat`` and ``drain_done`` come straight from
  registers, and ``drain_done`` is asserted together with the issue of beat 255. The next issue to
  the same lane therefore always reads the next finished bank. Starting a block costs one cycle.

Westward issue path
  The issue registers reach every lane's bank control in one cycle, without registered hops. The
  longest run is from the merger at the east end to the bank control of lane 0, about 3 mm of
  buffered wire, which fits in the cycle with the bank control's address mux. Without hops the
  return latency is the same for every lane.

Gather chain
  Stage ``k`` stands beside lane ``k`` and holds one beat (64 data bits, tag, beat index, last).
  It loads lane ``k``'s ``drain_data`` when ``drain_valid[k]`` is high and the beat from stage
  ``k - 1`` otherwise. The tag, beat index and last flag of each issue travel in a separate
  pipeline of ``DRAIN_LATENCY`` stages in the merger and reach every gather stage in the cycle of
  the matching ``drain_valid``.

Output FIFO and credits
  The last stage writes the FIFO, and the FIFO feeds the output registers that drive
  ``m_axis_*``. The merger holds one credit for each FIFO entry, spends one per issue and gets it
  back one cycle after the beat leaves the FIFO for the output registers. ``m_axis_tready``
  therefore reaches only the FIFO read pointer, its count, the output registers and the credit
  return register. The output data registers take their own clock gate with ``pop`` as enable,
  so that the port drives a single enable and not the select of 88 bits.

Credit loop
~~~~~~~~~~~

The loop is longest for lane 0. A credit taken by an issue decision in cycle ``t`` can be spent
again in cycle ``t + 12``.

=====  ===========================================================  ======
cycle  event                                                        cycles
=====  ===========================================================  ======
t      issue decision, credit taken                                 1
t+1    ``drain_issue`` high at the lane                             3
t+4    ``drain_valid`` (``DRAIN_LATENCY`` = 3), stage 0 loads       5
t+9    stage 4 has written the FIFO                                 1
t+10   beat moves into the output registers (``pop``)               1
t+11   credit return register high, credit count incremented        1
t+12   the credit is spent again                                    
=====  ===========================================================  ======

The loop is ``DRAIN_LATENCY + LANES + 4`` cycles, 12 at five lanes. With at least that many
credits the merger issues one beat every cycle while ``m_axis_tready`` is high, so the FIFO holds
16 beats, which is the loop plus one with three to spare. In simulation 12 credits kept every
block free of gaps under random ``m_axis_tready`` and 11 did not.

Issue timing
~~~~~~~~~~~~

A beat issued to lane ``k`` in cycle ``c`` is in stage ``j >= k`` in cycle
``c + DRAIN_LATENCY + 1 + (j - k)``. Two beats never meet in a stage, and the blocks leave in
issue order, when the first issue ``c'`` of a block on lane ``k'`` after the last issue ``c``
of a block on lane ``k`` satisfies::

    c' - c > k' - k

A block on the same lane or further west can start in the next cycle. A block further east waits
one idle cycle for each lane that it moves. The merger keeps an east limit that is set to the
lane of every issue and rises by one lane in each cycle without an issue, and the first beat of a
block is issued only when its lane is at or below that limit.

Idle
~~~~

The merger is idle when its done registers, its queue and the current block are empty, every
credit is back and the FIFO and output registers are empty. The parser's barrier waits for this
together with the dispatcher and every ``lane_idle``.

Checks
~~~~~~

The RTL asserts that two beats never meet in a gather stage, that the FIFO is never written when
full, that the queue never overflows, that ``drain_valid`` arrives exactly ``DRAIN_LATENCY``
cycles after its issue, and that a beat follows every accepted beat of a block that is not its
last.
