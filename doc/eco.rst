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

Truncation ECO on base 1.2
--------------------------

From release 1.2 the truncation revision is rebuilt on the base with spare cells, by the same
stage and under the same rules. It adds its own cells and does not use the spares: the truncation
change is larger than the islands (``doc/plan.rst``, Spare cells), and the ECO revision has its own
base masks anyway. The stage skips the spares, which are held with ``dont_touch``.

On the first bases with spares the stage, which then routed the patch first and repaired it on
routed wires only, ended 0.16 to 3.2 ns short (R23). After routing it met 2.8 ns of negative
slack and 388 pins over their limits; the routed rounds that mended most of it left three shorts
where the new wires crowded a list bank's corner and were undone, and the stage ended at
-0.23 ns on the coefficient data pins. Two changes closed it on the same base (R23, trials e1 and
e2):

* The limits and setup are repaired on the global routes before detailed routing, with the
  constraints read again on those estimates so that the truncation register's paths take their
  two periods. Base cells are held from resizing during that repair, so only new cells change.
  The routed repair then starts from +0.15 ns and 16 pins over their limits (trial e2).
* The truncation flops are legalized without the padding of one site on each side, and each
  goes onto the configuration leaf whose buffer lies nearest to where it landed. Taken in turn,
  one flop hung 90 um from its leaf buffer and took that leaf's clock pins to 169 ps at tt,
  over the limit of 150.

The routed repair reads the constraints once more on extracted wires, which pick the port
budgets' reference register as sign-off does.

Metal revision
==============

The metal revision reads a packet of type 0 as fill. A fill packet is dropped through its last
word like an unknown packet, and like one it is no barrier, but it sets no flag, raises no
``irq`` and changes nothing else. Types 4 to 15 stay unknown and set flag 0. The base and truncation revisions keep
type 0 as unknown.

The change is ``eco/fill.patch`` over the base sources: the unknown-flag term of the parser
leaves out type 0, the packet table of ``doc/interface.rst`` gains the fill row, the model reads
type 0 as fill, and the patched copy of the testbench adds the run ``+test=fill`` on the cases
``fill_stream`` and ``fill_unknown`` (``tests/cases/README.rst``), with a status trace that checks
``irq`` and every flag after each packet in every run. The patched RTL is synthesized with the base
rules (``build/metal/synth``) and proved equal to the patched RTL.

Change in metal
---------------

The layout change is made on the routed base 1.2 database by ``eco/8_metal.tcl``. No cell is
added, removed, moved or resized, fill and tie cells stay, and the clock tree and power grid are
untouched.

#. Flat synthesis renames gates and nets, so a structural diff of the two netlists flags nearly
   everything. An equivalence run pairs the base and patched syntheses register by register
   (``make metal-registers``) and names the registers whose next state changes:
   ``u_parser.flags_q[0]`` and ``u_parser.irq_q``. The stage stops unless the patch drives the D
   pins of exactly those.
#. The patch (``eco/fill_metal.tcl``) is written at those D pins from existing nets, the outputs
   of registers and the nets on the D pins in the base. A fill packet is taken in ``HEAD`` with the
   input valid and type bits 0, so flag 0 then holds, and ``irq`` takes the OR of the flags and the
   scene flag. It needs 7 NOR, 3 NAND, 1 inverter and 2 muxes.
#. The patch goes onto the free spares of the island nearest to the registers that it reads and
   drives, within ``spare_reach``, and the whole patch stays in one island (``west_1``, 48 um
   away). A patch that no island in reach can hold stops the stage with a plain message
   (``make metal-planted-test`` asks for twelve XOR gates).
#. The spares' inputs leave their tie nets, which go when they have no load left, and the
   registers' D pins move to the mux outputs.
#. The router moves neighbouring wires and clock trunks when it routes a few nets on a routed
   database, whatever is fixed or held. The changed nets are therefore routed on met1 to met4 in a
   scratch session of the same database in which every other routed net is held as special
   wiring, shape for shape (``flow/metal/held_wiring.tcl``). The stage stops on a routing or
   antenna violation of a changed net.
#. Their wires are spliced into the base's own DEF (``flow/metal/def_splice.py``), and the
   metal revision's DEF is compared with base 1.2's final DEF net by net
   (``flow/metal/def_compare.py``). Exactly the changed nets may differ, and components, pins,
   special nets and every other section must be equal.
#. ``eco/8_metal_final.tcl`` reads the spliced DEF back, extracts it and times the change. The GDS
   is merged from the DEF, and a layer-by-layer XOR with base 1.2's GDS
   (``flow/metal/gds_xor.py``, ``make metal-xor``) names every layer that differs. Only mcon,
   met1 to met4 and their vias may differ.

Sign-off configuration of the metal revision
--------------------------------------------

``signoff/zerotree_decoder_metal.toml`` includes the same locked limits. Its design file,
netlist and constraints are the patched copy's (``build/metal/``), and its layout is
``build/metal/pnr/8_metal.def``. Its ``[frozen]`` table compares the layout with base 1.2's final
DEF and keeps ``base_layers`` (the same cells in the same places, fill too), ports, pins and their
order, the outline and the clock tree, with met5 and via4 unchanged. ``equiv`` and ``rtl`` compare
with the patched sources, and every other check has the base's targets.

Results of release 1.2
----------------------

The three revisions of release 1.2 were recorded by R24 (``runs/r24_release.rst``) on a clean
build of commit ``0ee1cbd``, each with ``SIGNOFF PASS`` in its whole sign-off run. The metal
revision on base 1.2:

=================================  =========================================================
figure                             value (R24)
=================================  =========================================================
registers whose next state         ``u_parser.flags_q[0]``, ``u_parser.irq_q``
changes
island, distance                   ``west_1``, 50 um from the registers of the patch
spares used                        13 (7 NOR, 3 NAND, 1 inverter, 2 muxes); 51 left in
                                   ``west_1``
nets changed                       30, 13 of them new, none removed; the DEF comparison
                                   lists exactly these
sign-off ``frozen``                0 cells added, removed, moved or resized, 30 nets
                                   rerouted; base layers, ports, pins and their order,
                                   outline, clock tree, met5 and via4 unchanged
whole sign-off run                 ``SIGNOFF PASS``, 29 passed; setup +0.014 ns at ss, hold
                                   +0.0009 ns at ff, 230.341 mW, 37.003 mW
own proofs                         metal synthesis EQUIVALENT to the patched RTL; metal
                                   layout EQUIVALENT to the metal synthesis (R23, x9b)
=================================  =========================================================

The truncation revision on base 1.2 adds 681 cells and removes one, moves and resizes none:
setup +0.129 ns at ss, hold +0.100 ns at ff, 230.460 mW on the workload and 37.058 mW of clock
network power, ``SIGNOFF PASS`` with 29 checks passed. In the metal revision sign-off's mutation
check left one mutant surviving, the lost reset of lane 1's ``lane_idle`` (29 of 30, control 20 of
20, passing), the same mutant that survived in the ECO revision up to R20. No test was added: by R16's
reasoning no port can see it, and R22's mutation check proved it equivalent in the base and
ECO revisions, but neither the project's own proof (``make eco-mutant-proof``) nor this run's
check decided it for the metal revision. It is listed as a weak spot.
