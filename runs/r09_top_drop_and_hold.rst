R09: the top's static drop and its hold cells at their cause
=============================================================

The top of run R08 stood open on its static drop, 3.16% on VDD and 3.62% on
VSS against its share of 1.5%, and held 1,581 cells from hold repair. Both
were read from that run's own files before anything was changed.

Drop at the lanes
-----------------

The current files of R08's drop analysis show where the lanes' current
went. The solver draws a partition's current at one node for each of its
pin shapes, at the shape's centre, so each lane's 59 mA entered its 14 M5
straps of a net at the lane's centre row (y = 152.962 um). From there it
crossed to the top's M6 through the nearest crossing of each strap, a V5
array of 2 cuts::

  M5,35.4480,152.6370,M6,35.4480,152.6370,3.360e-03    (V5, 2 cuts, 5.9 ohm)
  M6,36.7120,152.6370,M7,36.7120,152.5310,5.364e-03    (V6, 6 cuts)

About 3.4 mA through 5.9 ohm is 20 mV, most of the 22 mV read at the lanes'
nodes. The other 19 crossings of each strap carried almost nothing. The
lane's abstract now gives each supply strap as pieces of 5.4 um, the pitch
of the top's M6 straps, so that the current is drawn at every crossing as
the lane's rails draw it along the strap. A drop analysis of R08's top with
the new abstract, in a scratch session, read the lanes' nodes at 0.33% and
showed the top's own rows as the worst place, at 1.88%.

Drop in the top's own rows
--------------------------

That worst place was the port-buffer row along the north die edge. Its rail
lies under the color-cache pins on M5, which cut the top's M5 straps short
of it, and only three via stacks fed it over the 80 um above lane 0. The
core now ends one row below the north edge, so that row holds no cells, and
the highest rail left has a via stack every 5.4 um.

Hold cells
----------

In R08 the global-route stage put 1,429 hold buffers into the top to mend
128 endpoints, mostly the metadata and AHB-Lite inputs and the snapshot
registers, whose registers are clocked up to 40 ps after the mean arrival
that the port budgets count from. A scratch run of that stage showed the
repair stalling on one endpoint (u_md.port_request[21], 7.2 ps against its
margin of 20 ps) for 13 rounds while it padded other nets:

  ========  ==========  =========================
  round     buffers     worst hold slack (ps)
  ========  ==========  =========================
  1         302         7.203
  4         1,025       7.203
  14        1,428       19.445
  ========  ==========  =========================

1,231 of them went onto the links from the lanes' color-cache outputs to
the port buffers, whose hold slack was +35 ps at FF before any buffer and
+86 ps on R08's final layout. They were never needed. The stage now holds
those links out of the repair where they already meet its margin at every
corner (3,093 links), and the same stage then inserted 210 buffers. The
hold cells that remain sit on the top's input ports and the paths between
its own registers, where the registers are clocked after the mean.

The lanes and the top are clocked together: the lanes' clock pins arrive at
221 to 236 ps at SS, and with the lane's own insertion of 267 ps their
registers sit within 14 ps of the top's mean of 490 ps.

Channel at the keep-out
-----------------------

The target check of the plain channels found 18.0 um between fce_order and
the keep-out, against the specification's 12 um. The keep-out moves 6.5 um
west, to x 248.5 to 273.5 um, 11.5 um from fce_order.

Result
------

Sign-off run of the top at commit f255dba, the partitions as in R08::

  FAIL  ir           2 of 4 items passed
          fail pending/drop/VDD: nothing fails under the pending row fce_top:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row fce_top:ir:drop/VSS: remove the row
  PASS  drc          3 of 3 items passed, 1403 s
  FAIL  record       19 of 20 items passed
          fail cell_area_um2: 1883, recorded as 1959.8 (within 39.2)

Both pending rows were removed. The record is renewed by the next whole
run with ``--record``.

=============================  ===============  ===============
fce_top                        R08              R09
=============================  ===============  ===============
static drop, VDD               3.16% (lane 2)   0.80% (row under fce_order)
static drop, VSS               3.62% (lane 1)   0.32% (lane 1)
drop at the lanes' nodes       3.2 to 3.6%      0.33%
hold-repair cells              1,581            365
placed cells (own)             16,325           15,109
cell area                      1,960 um2        1,883 um2
setup slack, func SS           +20.9 ps         +15.3 ps
hold slack, func FF            +12.2 ps         +13.2 ps
power (workload)               172.0 mW         171.8 mW
=============================  ===============  ===============

The worst VDD drop is now 5.6 mV at the row under fce_order on the south
edge, which is fed along its rails from the straps beside fce_order.

Not checked in this run: flat timing and the clock insertion across the
hierarchy on the new top, and the scan shift at the top, which are taken in
the next whole sign-off run.
