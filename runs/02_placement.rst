.. ==========================================================================
.. 02_placement.rst  Floorplan and placement at 12 lanes
.. ==========================================================================

==================================
Run 02: floorplan and placement
==================================

1. Purpose
==========

The run takes the synthesized netlist at 12 lanes through the floorplan,
scan swap, grid, global placement, stitching and detailed placement, and
judges timing and congestion before the clock tree.

2. Result
=========

The stage reports (``build/layout/logs``) give the figures below. Timing is
at the slow corner with ideal clocks, 5% derate and 0.25 ns uncertainty in
``func``.

==========================  ===================================
Figure                      Value
==========================  ===================================
Die                         2,990.0 x 2,685.0 um
Core                        2,239.2 x 1,931.6 um
Utilization, floorplan      50.9% (54.0% with scan flip-flops)
Utilization, placed         55.4%
Placed cells                56,943
WNS / TNS                   +0.594 ns / 0
Global placement overflow   0.10
Trial global route          no overflow
Scan chains                 4, spread 0.04%
IR drop estimate            1.50% VDD, 1.42% VSS (default activity)
==========================  ===================================

3. Diagnosis
============

The first placement at 16 lanes had crowded the west mouth of bank pair 0
(126% in the trial route). A density limit of 50% for 30 um on either side
of each bank channel's mouth and a hard blockage between the pairs cleared
it. The placer also left the south band almost empty and packed the logic
into the central channel and the north band, because no unit had a region.

4. Not checked
==============

Hold, the fast corner and the test modes were not timed at this stage. The
reset nets were still unbuffered in the trial route (one net of 8,806
loads).
