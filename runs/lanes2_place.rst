.. ----------------------------------------------------------------------------
.. lanes2_place.rst
.. Two-lane floorplan, column order and placement
.. ----------------------------------------------------------------------------

==========================================
Floorplan and placement, NUM_LANES 2
==========================================

1. Runs
=======

The two-lane netlist of the RTL of commit ab106b8 (94,530 cells, 28,554 flip-flops, 4,735 clock
gates) was taken through ``make floorplan`` and ``make place``. The same netlist was placed a
second time with the four-lane column order, in a scratch folder, and both placements were routed
globally with the flow's layers (M2 to M7, no layer adjustment). Timing is at the SS corner with
ideal clocks and wires estimated from the placement, in functional mode.

.. image:: pictures/lanes2_columns_place.jpg
   :width: 100%

2. Cause of the congestion
==========================

With two lanes, lane l reads the groups l, l + 2, l + 4 and l + 6, which lie in columns l and
l + 2. In the four-lane order (columns 0, 1, the central column, 2 and 3 from west to east) the
two columns of each lane are two and a half columns apart, so every 256-bit read word of a lane
crosses the central column and one lane column on its way to the lane's read multiplexer. Over a
macro only M5 to M7 are free and M6 is the only horizontal layer there, so the words crowd M6 and
squeeze through the 0.24 um gap between the upper and the lower row of macros. The tightest
gcell of that placement lies in that gap, at (223.4, 179.0) um, beside the central column. The
earlier two-lane trial (record lanes4_place, 0.25 layer adjustment) showed the same, with 21% of
the die over capacity and up to 158% at the row gap beside the second channel.

3. Fix
======

The columns are now ordered by the lane that reads them, lane 0 to the west: columns 0, 2, the
central column, 1 and 3. Each lane's two columns then stand back to back, its read multiplexer
and word registers lie in and between its own two channels, and no read word crosses the central
column. The order follows from ``NUM_LANES``, so four lanes keep 0, 1, 2, 3, and the floorplan
check holds the placed design to the same rule.

The table compares the two orders on the same netlist and global route settings. The picture
below shows the placement with the four-lane order, the one at the head of this record the new
order.

.. image:: pictures/lanes2_lane_order_place.jpg
   :width: 100%

=====================================  ======================  ======================
Figure                                 0, 1, central, 2, 3     0, 2, central, 1, 3
=====================================  ======================  ======================
Overflow of the first global routes    251,877 tracks          116,167 tracks
Overflow after the global route        0                       0
Die above what detailed routing fills  20.2%                   9.8%
Tightest gcell                         132% at (223.4, 179.0)  121% at (342.0, 210.9)
Global route wire length               2,394,478 um            1,834,483 um
M6 usage                               36.4%                   26.6%
Setup WNS at SS (ideal clocks)         13.8 ps                 18.4 ps
=====================================  ======================  ======================

The channels and the density were left as they were: with the new order the last crowded places
are spread over the lane channels at about 120%, and detailed routing closed on them (record
lanes2_route).

4. Floorplan
============

The table gives the figures of ``build/flow/lanes2/2_floorplan.rpt`` and the stage's log.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Die                                    399.33 x 266.22 um
Core                                   395.01 x 261.90 um
Standard cells of the netlist          16,260.7 um2
Macros                                 47,848.1 um2
Utilization from the netlist           62.0%
Pin channels                           five of 18.954 um
Gap between back-to-back macros        0.122 um (two sites on the rounded widths)
Pins                                   472 south on M5, 121 west on M4
Taps                                   2,692 stock, 167 placed by script
Bumps                                  8 x 6 at a 50 um pitch, 144 feed points a net
Scan                                   28,531 flops in 16 chains, 14 synchronizer flops kept out
Scan enable tree                       3 levels, 2,184 buffers over 33,270 pins
=====================================  ==========================================

5. Placement
============

The placement meets setup at SS with 18.4 ps to spare and no failing endpoint. With ideal clocks
hold misses by 6.6 ps at SS and 7.5 ps at FF, which is left to the clock tree stage. The SLVT
share is 9.3% of the standard cells, and the design area is 67,501 um2 (65%). The trial route at
the end of the stage found the placement routable, with 10% of the die over 100% and the
tightest gcell at 122%.

6. Open
=======

Shift mode was not timed in the placement stage. The earlier two-lane trial and this run differ
in RTL and in the layer adjustment, so only the two runs of section 3 are compared figure by
figure.
