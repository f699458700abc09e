R04: every level placed, the top from the partitions' views
===========================================================

The reshaped partitions and the top were placed at commit 1408b8c.

==========  ================  =======  ======  =======  ==========  ============
level       die (um)          cells    flops   buffers  setup WNS   utilization
==========  ================  =======  ======  =======  ==========  ============
fce_lane    64.26 x 122.58    10,594   2,405   1,173    +62.5 ps    49.3%
fce_order   162.00 x 53.00    24,813   5,295   807      +229.9 ps   47.2%
fce_top     273.04 x 183.60   16,815   2,077   7,476    +14.6 ps    19.3%
==========  ================  =======  ======  =======  ==========  ============

The top's fabric clock has +661.7 ps. 3,680 of the top's buffers are port
buffers on the color-cache and pending-write ports, one for each port, each
within 2 um of its partition pin. Hold reads about -5 ps everywhere, which is
expected before a clock tree and hold repair.

The first top placements missed by 156 to 172 ps on the ccN outputs and by
323 ps on the pass control's pixel adder. Three causes were found in the
partitions' timing views and one in the top:

* Views written from a database with no clock tree count the clock gates'
  unbuffered delay (about 500 ps) in every late arc. The slow-corner session
  now builds a tree for the views alone (183 to 210 ps of latency), and the
  other corners read it.
* An output whose driver also feeds other outputs got a late arc as if
  those outputs carried their full load (835 ps against 428 for the lane's
  color data). Every partition output now has its own buffer.
* The 128 lane outputs that are tied low (bit 2 of each rewritten sample
  index) have no arc and stopped the top's setup check, so the top's
  constraints hold them by case analysis.
* The pixel adder's inputs come from registers beside each of the four
  lanes. Setup repair now runs in the placement stage at every level.

Each level passes the project's floorplan and scan check. The top's chains
are 504 and 504 flops on core_clk and 1,053 on fabric_clk, balanced within
each clock domain.

Not yet done at this point: clock trees, hold repair, routing, and a proof
of the top's own netlist.
