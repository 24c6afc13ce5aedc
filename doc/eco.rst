Truncation ECO
==============

The ECO revision adds quick-look truncation to the signed-off base revision. A configuration
packet carries a 4-bit truncation field ``T``, which counts the low bitplanes to drop. Each lane
decodes its block as before but stops writing coefficients once it has passed plane ``T``, and the
output merger adds half a quantization step to every nonzero magnitude that it sends. With
``T`` = 0 the ECO revision behaves exactly as the base revision.

The base revision's RTL, scripts and database stay as they are. The change is the patch
``eco/truncation.patch``, which make applies to a copy of the sources, and the layout change is a
scripted stage on the routed base database (``eco/7_eco.tcl``).

Function
--------

The field sits in bits 15 to 12 of the configuration word (``doc/interface.rst``). Its register
is loaded together with the levels, bitplanes and enables, so it takes effect at the same barrier,
and a rejected configuration leaves it as it was. Reset sets it to 0.

For a coefficient ``c`` of magnitude ``a``, coded in ``P`` bitplanes, the ECO revision sends

=====================================  ===========================================================
case                                   coefficient sent
=====================================  ===========================================================
``T`` = 0                              ``c``, as the base revision
``a >> T`` = 0                         0 (sign bit 0 and magnitude 0)
otherwise                              sign of ``c``, magnitude ``((a >> T) << T) + 2^(T-1)``
=====================================  ===========================================================

``T`` of ``P`` or more drops every plane, so the whole block is sent as zeros. The tag, beat
order, last flag and flags are those of the base revision, and so is the number of beats.

Lane
----

* A decode write belongs to plane ``p`` when it is made by a decision of plane ``p``. Writes of
  planes ``p`` < ``T`` are dropped at the decode write enable beside each bank (``p0_dec_we_q``).
  The clear write enable (``p0_clr_we_q``), the drain reads and the list bank are never gated, so
  a bank that clears while the other bank decodes a truncated block is still cleared (DR-8).
* The magnitude written at plane ``p`` has its lowest one at bit ``p``: a significance decision
  writes ``2^p``, and a refinement bit of 1 sets bit ``p`` of a magnitude whose bits below ``p``
  are still zero. The bank control therefore drops a decode write when its magnitude has a one
  in bits ``T-1`` to 0, and needs no plane register of its own.
* After plane ``T`` the lane goes on decoding to the end of its block, as in the base revision.
  The decisions of the dropped planes read coefficients that are no longer written and are not
  the coded ones, which is harmless, because every pass ends after a bounded count of nodes and
  coefficients whatever the decisions are, and the lane reads zeros past the last word and drops
  leftover words (R-1). A sender that truncates the payload itself gives the same output.

Output merger
-------------

The reconstruction is placed between the output data registers (``out_data_q``) and the
coefficient data pins (``m_axis_tdata``). For each of the four coefficients of a beat with a
nonzero magnitude, bit ``T-1`` of the magnitude is set when ``T`` is at least 1. The stored
magnitude bits below plane ``T`` are zero, because those planes were never written and the bank
was cleared before the block, so setting the bit is the same as adding ``2^(T-1)``. Zero
coefficients and the sign bits pass unchanged. The FIFO, its read mux and the output registers
are those of the base revision.

Size
----

The RTL change is four flops (``u_parser.truncation_q``), one gate at each of the ten decode write
enables, one test of the written magnitude in each lane, and the half-step logic in front of the
60 magnitude pins.

Timing of the truncation paths
------------------------------

The truncation register sits beside the configuration register at the west end of the band,
and its bits reach every lane and the merger at the east edge, up to 2.9 mm away. The register
is loaded only at a configuration barrier, when the lanes, the merger, its FIFO and its output
registers are idle. A decode write needs the next segment's header to pass the parser, the
dispatcher and the lane FIFO first, and a beat on the output needs a finished block, so neither
can come in the cycle after the register changes. The ECO constraints therefore give the paths
from ``u_parser.truncation_q`` to the decode write enables (``p0_dec_we_q``) and to the
``m_axis_tdata`` pins two periods for setup, with hold at the launch edge. Two assertions of the
patched RTL check the premise in every bench run: no lane has a decode write (``wr_valid``), and
``m_axis_tvalid`` is low, in the cycle after the field changes. The data pins may therefore
change while ``m_axis_tvalid`` is low, which the stream protocol allows. The scan link out of the
register keeps one period, and shift mode has no such path.

The paths from ``out_data_q`` through the nonzero test to the pins are single-cycle paths within
the output budget of 4.3 ns. On the base layout the data pins had 1.54 to 3.26 ns of setup slack
at ss (R12), and that room takes the half-step logic.

Layout change
-------------

The stage ``eco/7_eco.tcl`` reads the routed base database and makes these edits, all found by
register or pin name:

* Four scan flops ``u_parser.truncation_q[3:0]`` are created beside the configuration register,
  taken in turn onto the leaves of its gated clock (two in this layout, two flops each), on its
  reset and its scan enable, with their data from
  ``u_input_skid.main_data_q[15:12]``. They join the scan chain in front of ``planes_q[0]``.
* Each lane gets one copy of the synthesized module ``eco/cells/ztd_eco_write_keep.sv`` (41
  cells), between the refinement unit's write register and the D pins of its two
  ``p0_dec_we_q``.
* The merger gets the synthesized module ``eco/cells/ztd_eco_rebuild.sv`` (143 cells) in front
  of the buffer that drives each of the 60 magnitude pins, with the output registers' outputs for
  its nonzero tests. The pin buffers, the registers' own loads and the scan links are untouched.
* Each patch takes the truncation bits through four buffers of its own.

The patch modules restate the patched RTL at the insertion points, and the proofs of the layout
netlist against the patched RTL's synthesis cover them. They are synthesized for delay
(``eco/cells/patch.sdc``). New cells start at their patch's anchor (the lane's write register,
the output registers), or at the register or pin buffer that they feed, and legalizing moves only
them. Every base cell is held from then to the end of the stage, so the
repairs size base cells in place and move only new ones. The changed nets are routed again, and
the limits, timing, antennas and hold are repaired as in the final stage of the base. No base
cell is removed, and fill cells are taken out and laid again.

Applying the ECO
----------------

``make eco-gds`` builds the ECO revision from a checkout. It builds the base revision first when
``build/pnr/6_final.odb`` is missing, then:

#. copies the sources to ``build/eco/src`` and applies ``eco/truncation.patch`` there;
#. synthesizes the patched RTL with the base rules (``build/eco/synth``), for the proofs and
   sign-off's comparisons;
#. synthesizes the patch modules for delay (``build/eco/cells``);
#. runs the stage ``eco/7_eco.tcl`` on the routed base database and writes
   ``build/eco/pnr/7_eco.odb``, its DEF, netlist and SPEF, and the merged GDS.

``make eco-signoff`` then runs the routed design check, both equivalence proofs, the scan and
reset tests and ``make eco-views`` on the ECO database, and the sign-off command with
``signoff/zerotree_decoder_eco.toml``. ``make signoff`` does the same for both revisions.

Sign-off configuration
----------------------

``signoff/zerotree_decoder_eco.toml`` includes the same locked limits as the base. Its design
file, netlist and layout are the ECO revision's (``build/eco/``), and its ``[frozen]`` table
compares the layout with the routed base DEF: ports, pins and their order, the outline, the clock
tree and the placement must be unchanged, and so must the met5 straps and their vias. The
truncation flops (new clock sinks) and the fill cells are the listed exceptions. A goal holds the
base cells moved or resized to at most 300.

Results
-------

The ECO revision is signed off. In the release run R17 (``runs/r17_release.rst``) its whole
sign-off run and its release bars gave ``SIGNOFF PASS`` on the layout that ``make eco-gds`` built
from a clean clone of the release commit. The ``frozen`` check compared that layout with the
base DEF:

=================================  =========================================================
figure                             value (R17)
=================================  =========================================================
cells added                        516 (4 flops, 143 in the merger patch, 5 x 41 in the lanes,
                                   the truncation buffers and the repairs' buffers, diodes)
base cells moved or resized        0 and 0 (goal at most 300)
base cells removed                 2
nets routed again                  5,007
ports, pins, outline, clock tree,  unchanged
placement, met5 and via4
setup at ss / tt / ff              +0.073 / +1.447 / +1.997 ns
setup at the data pins, ss         +0.781 ns at ``m_axis_tdata[1]``
hold at ss / tt / ff               +0.351 / +0.158 / +0.094 ns, removal +0.083 ns at ff
=================================  =========================================================

The layout netlist is proved equal to the synthesis of the patched RTL, register by register,
and that synthesis to the patched RTL (``make eco-equivalence``); sign-off's ``equiv`` and
``rtl`` checks prove the same on their own. The ECO bench of twelve runs, gate simulation of the
synthesized and final netlists, the scan shift and the reset check pass on the ECO revision.

R14 had left setup at ss 0.255 ns short behind the FIFO read mux with the half step in front of
the output registers. Moving the half step to the data pins closed it (R16), and the tries that
led to R14 are in R13.
