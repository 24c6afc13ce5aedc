R02: first layouts and the starting utilization
===============================================

The first full-size layouts took the 108,756-cell netlist of R01 through floorplan, placement,
clock tree and routing with the flow's stage scripts (about 8 minutes from synthesis to GDS on 8
threads).

Cause
-----

With the outline sized for 54.3% utilization, global routing overflowed on 9 to 11% of the die.
The crowding was horizontal (met1 and met3) in the band channel and in the strip under the list
banks, and vertical in the narrow openings between list banks. Capping the placement density in
the band channel at 45% moved the crowding into the gaps (20% over). Ordering the scan chains in
narrow columns by location cut it to 9%.

Fix
---

We kept the column order of the chains and sized the outline for 53%. The strap pitch that lands
the met5 straps on the ring strips of every turned bank (64.30 um, k = 10) allows only some row
spacings, so the outline came out at 3185.76 x 2123.84 um (6.766 mm2) and 50.7% at the
floorplan, 53.9% after placement repair.

=====================  ==============  ==============
figure                 at 54.3%        at 53.0%
=====================  ==============  ==============
global-route overflow  9 to 11% of     none
                       the die
detailed-route DRC     not run         0
antenna violations     not run         0
=====================  ==============  ==============

The requirement asks for a starting utilization of 55%, and this outline starts lower. The item
stands as open in ``signoff/pending`` until a floorplan at 55% routes. The flow's own timing
report on this layout read +0.50 ns of setup slack, which R03 showed to be wrong.
