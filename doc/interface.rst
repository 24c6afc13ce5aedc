Zerotree decoder interface
==========================

The decoder takes packets on a 32-bit AXI4-Stream slave and returns decoded blocks on a 64-bit
AXI4-Stream master. Both streams run on ``clk``. Every stream and flag output comes straight from
a flop, except ``m_axis_tdata`` in the truncation revision, which passes the half-step logic after
the output data registers (``doc/eco.rst``, Output merger). Each ``scan_out`` bit passes a gate
with ``scan_en`` after the last flop of its chain.

Ports
-----

==================  =====  =====  =====================================================
port                dir    edge   use
==================  =====  =====  =====================================================
``clk``             in     south  clock, 104 MHz in ``func``, 25 MHz in ``shift``
``rst_n``           in     south  reset, active low, asynchronous
``s_axis_tdata``    in     west   32-bit packet word
``s_axis_tvalid``   in     west   word valid
``s_axis_tlast``    in     west   last word of a packet
``s_axis_tready``   out    west   word accepted when high together with ``s_axis_tvalid``
``m_axis_tdata``    out    east   four coefficients
``m_axis_tuser``    out    east   block tag (bits 23 to 8) and beat index (bits 7 to 0)
``m_axis_tvalid``   out    east   beat valid
``m_axis_tlast``    out    east   last beat of a block (beat 255)
``m_axis_tready``   in     east   beat accepted when high together with ``m_axis_tvalid``
``irq``             out    north  interrupt
``err_flags``       out    north  sticky error flags, 4 bits
``scan_en``         in     south  scan shift enable, 0 in ``func``
``test_mode``       in     south  test mode, 0 in ``func``
``scan_in``         in     south  16 scan chain inputs
``scan_out``        out    south  16 scan chain outputs, 0 while ``scan_en`` is low
==================  =====  =====  =====================================================

Both streams follow the AXI4-Stream handshake (AMBA AXI4-Stream Protocol Specification, section
2.2). A transfer takes place on a rising edge of ``clk`` where valid and ready are both high.

Packets
-------

A packet is a run of words that ends with ``s_axis_tlast``. Bits 31 to 28 of its first word give
its type.

=====  =============  ======================================================================
type   packet         layout
=====  =============  ======================================================================
1      segment        first word: bits 27 to 12 the block tag, bits 11 to 0 reserved.
                      Then the payload words of one coded block, up to ``s_axis_tlast``
2      configuration  one word: bits 27 to 25 levels ``L``, bits 24 to 21 bitplanes ``P``,
                      bits 20 to 16 lane enables (bit 16 is lane 0), bits 15 to 12 the
                      truncation field, bits 11 to 0 reserved
3      scene end      one word, bits 27 to 0 reserved
other  unknown        any length
=====  =============  ======================================================================

Reserved bits are ignored. Senders write 0 into them and into the truncation field. The
truncation field counts the low bitplanes to drop, so 0 means no truncation, and the base
revision ignores it. With ``LANES`` = 5 every enable bit names a lane, so only the all-zero mask
selects no lane.

Segment
  The segment goes whole to one lane, which decodes one block from its payload with the
  configuration that is in force. A payload shorter than the coder needs is read as if zeros
  followed it, and payload words left over when the block is decoded are dropped. Neither case
  changes a flag. A segment whose first word carries ``s_axis_tlast`` has no payload. Its block
  decodes from zeros, which gives every coefficient 0, and is sent like any other, and flag 2
  is set.

Configuration
  A configuration is a barrier. It takes effect only after every block of every earlier segment
  has left on the output, and later packets wait behind it. It is accepted when ``L`` is 1 to 5,
  ``P`` is 1 to 15 and the enables select at least one lane below ``LANES``. An accepted
  configuration sets ``L``, ``P`` and the enables and clears every flag and ``irq``. A rejected
  one changes nothing but flag 1. Enable bits at or above ``LANES`` are ignored.

Scene end
  A scene end is a barrier as well. Once every block of every earlier segment has left, ``irq``
  rises and stays high until the next accepted configuration or reset.

Unknown packet
  The packet is dropped through its last word and flag 0 is set. It is no barrier.

A configuration or scene-end packet longer than one word takes its fields from the first word and
takes effect as usual. The other words are dropped after that, and flag 3 is set, so a long
configuration that is accepted leaves flag 3 set behind its own clear.

After reset ``L`` = 5, ``P`` = 15, and every lane below ``LANES`` is enabled, so a segment may be
the first packet.

Flags and interrupt
-------------------

Flag ``i`` is bit ``i`` of ``err_flags``.

====  =======================================================
flag  set by
====  =======================================================
0     a packet of unknown type
1     a rejected configuration
2     a segment with no payload
3     a configuration or scene-end packet longer than one word
====  =======================================================

Flags are sticky. ``irq`` is high while any flag is set or after a scene end has completed.
Flags and ``irq`` are cleared by reset and by an accepted configuration.

Packets take effect in stream order. The decoder takes the first word of each packet in the
order of the stream, and the packet's flags, a configuration's settings and clear, and a scene
end's ``irq`` change at the rising edge where that word is taken. Segments go to the lanes in
stream order, and their blocks leave in the order in which the lanes finish them (Output).

* An unknown packet or a segment with no payload sets its flag at the rising edge after its
  first word is accepted. When earlier words are still held in the input registers, behind a
  waiting configuration or scene end or a segment waiting for room in a lane, the flag is set at
  the edge after the last of them is taken. A held unknown packet keeps ``s_axis_tready`` low
  until the edge before its flag. A held segment with no payload can wait with
  ``s_axis_tready`` high.
* A configuration or scene end takes effect, with its flags, its clear and ``irq``, at the
  second rising edge after the last beat of the earlier blocks is accepted, or at the edge after
  its first word is accepted if that is later. A segment whose payload runs on past its block
  holds it further, until its lane has dropped the last word. Packets held behind one another
  take effect one an edge, in stream order.
* Flag 3 of a long configuration or scene end is set at the edge where the packet takes effect,
  the edge of a configuration's own clear, and stays set. The words after the first change
  nothing.

An accepted configuration therefore clears the flags of every earlier packet and of no later one.

Output
------

Each block leaves as 256 beats of four coefficients, in raster order. Beat ``i`` carries row
``i >> 3`` and columns ``4 (i & 7)`` to ``4 (i & 7) + 3``. Coefficient ``j`` of the beat is in
``m_axis_tdata`` bits ``16 j + 15`` to ``16 j``, with its sign in the top bit and its magnitude
below. ``m_axis_tuser`` gives the block's tag and the beat index, and ``m_axis_tlast`` marks beat
255.

Blocks leave in the order in which lanes finish them, with ties going to the lower lane. Their
order is therefore free, and a receiver matches blocks by tag. The beats of one block are never
interleaved with another's, and within a block a beat follows in the cycle after each accepted
beat. ``m_axis_tvalid`` never falls before its beat is accepted.

Reset
-----

``rst_n`` must be held low for at least four cycles of ``clk``. Its assertion clears every
control register at once. Its release passes the two-flop synchronizer and one local stage
flop in each region, so the logic leaves reset at the third rising edge after ``rst_n`` rises.
``s_axis_tready`` rises at the fourth rising edge after ``rst_n`` rises, so the first word can
be accepted at the fifth. After reset each lane clears both
of its banks (512 cycles) before it takes a segment, so the first packet may be accepted at once
but a segment waits until a lane is free. ``m_axis_tvalid``, ``irq`` and ``err_flags`` are low
from the assertion of reset until the logic sends or flags something.

In ``shift`` mode ``test_mode`` holds the internal reset released and the memories deselected.
