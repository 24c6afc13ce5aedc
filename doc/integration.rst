Integration notes
=================

The decoder is one flat hard block in sky130hd with fifteen SRAM macros inside. This note gives
what the chip needs to place, supply, clock and test it. The ports and their behaviour are in the
interface document, and the timing budgets in the specification.

Views
-----

``make views`` writes the hand-off views of the final database into ``build/handoff/``:

=============  ================================================================
view           contents
=============  ================================================================
GDS            the merged layout, with the kit's cells and the SRAM macros
LEF            the abstract, pins on met2 and met3, supply pins on met5
Liberty        one timing model for each corner (ss, tt, ff), written from an SDC
               without port drivers
netlist        the final Verilog netlist, with scan
SPEF           the parasitics of each RC corner
SDC            the constraints of each mode (``func`` and ``shift``)
=============  ================================================================

The SRAM macros ship with a typical timing view only. Every slow and fast figure on a path
through a macro is an estimate, timed with a 10% derate.

Placement and supply
--------------------

* The block is a rectangle 1.5 times as wide as it is high, with the compressed input on the
  west edge, the coefficient output on the east edge, the flags on the north edge and the
  scan ports, ``clk`` and ``rst_n`` on the south edge.
* Signals use met1 to met4. The supply pins are the horizontal met5 straps (``VPWR`` and
  ``VGND``), which the chip's grid continues. The block's static drop is judged with each strap
  fed only at its west and east ends, so the chip must feed every strap at both ends at least.
* The whole drop budget of 3% per rail belongs to this block, since it has no level below it.
  Any drop in the chip's grid up to the strap ends comes on top.

Clock and reset
---------------

* ``clk`` runs at 104 MHz in ``func`` and at 25 MHz in ``shift``. The block's own tree drives every
  register and the 30 macro clock pins. The port budgets count from the mean clock arrival at the
  registers, so the chip's tree must give the storage controller and the inverse-transform block
  the block's insertion delay at its port registers, which each routed layout reports
  (``clock.txt`` in the layout reports). In run R12 the mean arrival at the port registers is
  6.51 ns at ss, 3.59 ns at tt and 2.37 ns at ff, with every port register within 0.14 ns of it
  in ``func`` and within 0.19 ns in ``shift``.
* ``rst_n`` is asynchronous, active low, and must stay low for at least four cycles. The block
  synchronizes its release.

Test
----

* Sixteen scan chains of mux-D flops, balanced within 5%, run from ``scan_in[i]`` to
  ``scan_out[i]``. Shift at 25 MHz with ``scan_en`` = 1 and ``test_mode`` = 1. ``test_mode`` holds
  the internal reset released and the memories deselected.
* ``scan_out`` is 0 while ``scan_en`` is low.
* The SRAM macros have no built-in test and are not on the chains.
