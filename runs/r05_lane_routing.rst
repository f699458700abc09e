R05: the lane's column overflows on M2 to M5
============================================

The first global route of the 64.26 x 122.58 um lane stopped with
GRT-0232. The router reported 1,279 nets that had to cross the edges of the
column between the metadata stack and the tile-buffer stack, from (16.5,
70.1) to (30.8, 111.2) um, against 1,142 tracks, and an overflow of 819
(2,344 before its rerouting passes)::

  [WARNING GRT-1285] 1279 nets must cross the edge of the area from (16.5, 70.1)
  to (30.8, 111.2) um, but at these settings the router counts 1142 tracks
  across it, so the route can't finish.

The SRAMs close M1 to M4, and M5 is the lane's only vertical layer over
them, so a wire can move sideways only outside the SRAMs. In a 121 um lane
the 94 um tile stack and the 85 um metadata stack overlap over 67 um of
height, and the column between them, 14 um wide with 9 um of rows, had to
carry both stacks' pin bands and every wire between the north band and the
south part of the lane.

A run that let the lane's own wires use M6 over the SRAMs routed, but the
requirements keep the lanes on M1 to M5, so that run was discarded.

Fix: the lane is made wider and shorter, so that the column widens from 14
to 21 um at the same area, and the tile stack reaches down to the south
edge. The south pins are then kept between the two stacks, since a pin under
the tile stack has no horizontal way out. A placement density of 0.62 and a
routing reserve of 10% complete it. Global routing overflow, at placement
and with the settings of the route stage, in a scratch build:

==========================  ============  ========  =============
lane (um)                   south pins    overflow  result
==========================  ============  ========  =============
64.26 x 122.58, halo 1      20 to 64 um   5,029     GRT-0116
72.36 x 108.00, halo 1      20 to 72 um   640       routes
73.98 x 106.11, halo 1      20 to 74 um   454       GRT-0116
73.98 x 106.11, halo 1      19 to 39 um   499       routes
73.98 x 106.11, halo 2      19 to 39 um   94        routes
73.98 x 106.11, density .62 19 to 39 um   67        routes
==========================  ============  ========  =============

The last one, taken through the tree and the route stage, left 268 of
overflow after repair, which detailed routing cleared to 0 violations in 82
s. Setup had +46 ps and hold +12 ps at global route, with 182 hold buffers,
and the routed utilization was 52.8%.

The lane no longer fits a 3:2 top of its old height, so the top grows to
about 312 x 208 um, with a taller south strip, and the keep-out moves east
clear of fce_order.
