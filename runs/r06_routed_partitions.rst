R06: partitions routed, the top not yet
=======================================

Both partitions were taken from placement through the clock tree, routing,
fill and GDS, and their views were written again from the routed blocks.
Slack is from extracted parasitics in the report stage; sign-off's own
``slack`` and ``electrical`` checks agreed within 11 ps.

==========  =========  =========  ======  ==========  =========  ============
level       setup SS   hold FF    DRC     hold cells  cells      utilization
==========  =========  =========  ======  ==========  =========  ============
fce_lane    +66.0 ps   +16.8 ps   0       1,042       11,861     53.4%
fce_order   +143.6 ps  +12.7 ps   0       437         25,635     48.7%
==========  =========  =========  ======  ==========  =========  ============

Sign-off's slack check read +69.2 and +15.9 ps for the lane, +154.5 and
+12.6 ps for fce_order. The shift mode gives the same hold and over 6.5 ns of
setup. No cell is SLVT.

Lane routing
------------

With the plan's layers, the lane did not route. Global routing on M2 to M5
ended with 2,574 gcell edges over capacity at a 15% reserve (6,404 at the
platform's 25%), all in the 13 um column between the SRAM stacks, which
1,129 nets had to leave across 1,072 tracks. A count of the route guides
across that column found about 530 nets at every height between the stacks
against about 535 tracks: the read and write bands of both tile buffers, the
metadata pins and the datapath cells placed next to them.

Rearranging the stacks within the floorplan rules did not close it. The
best arrangement (second metadata bank under the north band, the lower tile
buffer mirrored 6 um below the upper one) passed global routing, but
detailed routing stopped with 571 to 988 violations at the corner of the
metadata stack, and more time did not lower them.

With M6 over the whole lane, or over a band of it, the lane routed, but
that puts the lane's wires above M5 against the requirements, so those runs
were discarded. The lane was reshaped instead (R05) and routes on M2 to M5.
The figures in the table above are from the M6 run; the reshaped lane's are
in R07.

Hold padding
------------

The first routed fce_order had 2,814 hold cells, almost all on scan hops
between flops on different leaves of the tree, where the derates on the
unshared part of the clock paths took up to 30 ps. The clock tree stage now
stitches each clock's chains again, leaf by leaf: fce_order went to 409 hold
cells and the lane from about 1,900 to 1,042. Hold repair on global routes
aims at 20 ps in fce_order and 18 ps in the lane, because extraction read
port paths up to 17 ps worse than the estimates. At 12 to 15 ps, sign-off
read +1.4 and +3.1 ps.

The metadata and tile-buffer SRAMs are clocked 31 to 34 ps before the
registers' mean at FF (registers 169.5 ps), each through a buffer of its own.

Other findings
--------------

* The tree builder enlarged the clock gates up to ICGx8DC in LVT, which the
  scan shift simulation cannot model, so only ICGx1_ASAP7_75t_R is allowed.
* Sign-off's electrical check failed fce_order on eight inputs that fed
  logic directly (``cand_valid``, ``done_valid``). Such inputs now get a
  buffer in global placement.

Top
---

The clock tree stage of the top meets setup (+13.9 ps on core_clk at SS)
and hold on placement estimates, with 231 hold cells and the chains
stitched as in the partitions. Its tree reaches the top's own registers at
457 ps at SS, balanced by the tree builder to the lanes' largest clock tree
path, and at 535 to 591 ps on global routes, where the partitions' clock
pins gained much less. The lanes' registers then ran 60 to 100 ps before the
top's, global-route repair added 1,779 hold cells and overflowed
(GRT-0232), and setup read -140 to -189 ps at SS, worst on the
configuration paths from the top's registers to lane 3. The path from
``core_rst_n`` to the core-in-reset flag misses its 1 ns bound by 66 to
163 ps, because the input delay counts
from the registers' mean arrival and ``-ignore_clock_latency`` does not take
that off. One delay cell on each lane's clock pin at global routing
overshot by 25 to 109 ps and still left 1,568 hold cells, so it was taken
out again. The top stops at global routing.
