Milksnake-FCE integration
=========================

The fast-clear eliminator is placed in each render backend as one hard block,
``fce_top``, 311.92 x 208.17 um, routed up to M7. It holds four
``fce_lane`` partitions along its north edge, ``fce_order`` on its south edge
and the top's own logic between them. Chip integration takes the views that
``make handoff`` writes (README, section Hand-off views) and builds the block
in as a macro. Nothing of it is re-placed or re-routed at the chip.

Figures below come from run R13, the sign-off of release 1.1 (commit
e7171b5), unless another run is named. Those that rest on the SRAMs' typical-only models are
estimates.

Pins
----

Signal pins sit on three edges. Coordinates are in the block's own frame,
with the origin at the lower-left corner.

=====  =====  =======  ===================================================
edge   pins   layers   contents
=====  =====  =======  ===================================================
north  3,652  M3, M5   color-cache links of lanes 0 to 3, in that order
                       from west to east, each straight above its lane
west   88     M4, M6   AHB-Lite slave, fabric_clk, fabric_rst_n
south  223    M3, M5   pending-write stream (under fce_order), metadata
                       port, core_clk, core_rst_n, scan and test
=====  =====  =======  ===================================================

The color-cache pins of lane ``n`` use the names ``ccN_*`` and lie within
the 74 um of that lane. The color cache's channels should therefore sit
north of the block in the same order, so that no link crosses another.

Color-cache pins
~~~~~~~~~~~~~~~~

Every lane's 913 color-cache pins follow one plan, and the block's ports
``ccN_*`` sit straight above lane N's pins, on the same layer, track and
shape. Within a lane the four links lie from west to east in the
interface's order, and within a link the fields follow in that order too,
each in ascending bit order. The color cache's channel for a lane can
therefore meet the pins without a crossing. ``ccN_col_data`` is the one
exception: its eight copies of each clear-color bit lie side by side, so
that pin ``k`` of the field (from the west, ``k`` = 0 to 511) carries
``ccN_col_data[64 * (k mod 8) + k div 8]``, which is bit ``k div 8`` of
pixel ``k mod 8``.

======  =====  ===================================================  ============
link    pins   order from west to east                              x in lane
                                                                    (um)
======  =====  ===================================================  ============
rd      34     rd_valid, rd_ready, rd_addr[0..31]                   12.732 -
                                                                    14.748
rdata   130    rdata_valid, rdata_ready, rdata[0..127]              14.805 -
                                                                    23.553
wb      162    wb_valid, wb_ready, wb_addr[0..31], wb_data[0..127]  23.661 -
                                                                    34.353
col     587    col_valid, col_ready, col_addr[0..31], col_data      34.461 -
               (copies side by side), col_slot[0..15],              73.356
               col_mask[0..7], col_stride[0..15], col_format
======  =====  ===================================================  ============

The pins use every third track of M3 and of M5, in the lane's frame at
``x = 0.549 + 0.108 n`` um on M3 and ``x = 0.636 + 0.144 n`` um on M5, and
take the free slots of both layers in order of x. No slot lies over a pair
of the lane's M5 supply straps (from ``0.78 + 5.4 m`` to ``1.092 + 5.4 m``
um, widened by a pin's width and spacing on its layer). The ports take the
913 slots at the east end, from 12.732 to 73.356 um: 518 pins on M3
(0.018 x 0.036 um) and 395 on M5 (0.024 x 0.048 um), on the north edge. In the block's frame lane N's
pins and ports are shifted by the lane's origin, x = 2.016, 80.064, 157.968
and 236.016 um, which are multiples of 0.144 um, so every pin stays on the
block's M3 and M5 tracks. ``make check-floorplan`` holds each level's north
pins to this order and pitch.

Lane partition pins
~~~~~~~~~~~~~~~~~~~

Inside the block each lane has its color-cache pins on its north edge, as
above, and its other pins on the south edge between x = 19.0 and 39.0 um in
the lane's frame, on M3 and M5, where the top's wires from the descriptor,
the tracker and the metadata router meet them.

Six M3 tracks of that edge are reserved for inputs of later steppings, and
no stepping A net takes them. Pin placement keeps 0.15 um clear of each. The
lane closes the track and its spacing on each side (x +- 0.027 um) with a
routing blockage for 2 um from its edge, so that stepping B's ECO route
keeps it free, and the top closes the same band from each lane's edge down
to the spare clusters 6 um below, so that a later stepping's driver there
can reach the slot. Taking a slot removes the two blockages, which changes
no mask.

========  =====  =======  ==============================================
slot      layer  x (um)   state
========  =====  =======  ==============================================
cfg0      M3     22.005   free, among the cfg_* pins
cfg1      M3     26.505   free, among the cfg_* pins
tracker0  M3     28.521   free, beside the tracker link
tracker1  M3     31.509   free, beside the tracker link
cfg2      M3     32.985   stepping B1: cfg_expand_only
cfg3      M3     37.989   free, among the cfg_* pins
========  =====  =======  ==============================================

Stepping B1's ``cfg_expand_only`` takes the configuration slot nearest the
middle of the cfg_* pins. It is registered beside the pin behind two spare
delay cells, so it loads the top with about 2 fF, and it has the 500 ps
input budget of the cfg_* pins. In the top a spare buffer of the cluster
below each lane drives only the stub to the pin, and the other buffer of
that cluster repeats the chain along the lanes. ``make check-floorplan``
holds every slot free and blocked in each lane of steppings A and B, the
unused slots in B1, and the top's band below every lane.

Power
-----

VDD and VSS each come in on 29 M7 straps, 0.544 um wide and 10.8 um apart,
which run the full height of the block. The top's grid uses M1 to M7 and the
partitions' grids end on M5 (lanes) and M6 (fce_order).

The specification allows a static drop of 3% per rail inside the block,
shared as 1.5% in the top and 1.5% in each partition, because the drops of
the levels add. The sign-off analysis takes every M7 strap of a net as an
ideal supply. The chip's grid must therefore join all 29 straps of each net,
with vias along their length, and its own drop up to the straps comes on top
of the block's 3%.

=========  ==========  ===========  ==========================================
level      VDD         VSS          notes
=========  ==========  ===========  ==========================================
fce_lane   0.41%       0.44%        limit 1.5%; stepping B 0.41% and 0.45%
fce_order  0.13%       0.13%        limit 1.5%
fce_top    1.27%       0.32%        limit 1.5%, VDD at the clock root
                                    buffer in the row under fce_order;
                                    stepping B 1.28% and 0.32%
=========  ==========  ===========  ==========================================

The block draws 172 mW on the all-dirty workload at 1.0 GHz (an estimate),
245 mA on each net at 0.7 V, of which the four lanes take 41.6 mW each.
About 90% of a lane's current goes to its four SRAMs, whose power is an
estimate added to their timing views (5 mW for each metadata SRAM, 8 mW for
each tile-buffer SRAM).

The drop figures above rest on a model. The top's analysis draws a lane's
current through the lane's supply pins, which the lane's abstract gives as
pieces of 5.4 um, one for each crossing with the top's M6 straps (plan,
section Layers and power). It joins those pieces into one node, as if the
lane's own grid had no resistance, so the top's grid decides how the
current spreads over the crossings. The lane's own analysis shows a far
less even draw: under a piece it ranges from 0 to about 1 mA against an
equal share of 0.21 mA, and the straps over the SRAMs carry the most
(``make supply-map`` on the lane's sign-off run gives the map and the
largest difference; run R13 for release 1.1). With each lane drawn from its
own map, piece by piece, the top drops 1.35% on VDD and 1.29% on VSS at the
lanes' pieces over the tile-buffer SRAMs, against 0.34% in the sign-off
model (supply-map study, a scratch analysis of release 1.0's layout with the
same solver and layer resistances). Both fit the top's 1.5%, and with the
lane's own drop the path from the M7 straps to a lane's cells stays under
1.9%. The figure with the map is an upper bound, because a lane's own grid
moves some current to the neighbouring straps.

What the chip's grid must hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip reads the top's abstract, which gives the 29 M7 straps of a net
whole, so a chip-level analysis with the same kind of solver joins them into
one node and draws the block's current at the straps' centres (y = 104.2
um). It then shows neither how unevenly the straps share the current nor
that 96% of it enters north of y = 99.9 um, over the lanes. From the
supply-map study:

=============================  ============  ============  ============
per net                        sign-off      lanes drawn   equal share
                               model         from maps
=============================  ============  ============  ============
current of one M7 strap        7.1-8.9 mA    2.7-20.0 mA   8.5 mA
current per 10.8 um of strap   up to 0.90    up to 2.38    0.42 mA
                               mA            mA
=============================  ============  ============  ============

The straps over the lanes' tile-buffer SRAMs carry the most, 17 to 20 mA
each (VDD straps with left edges at x = 58.04, 133.64 and 295.64 um, VSS at
57.24, 132.84 and 294.84 um). The chip's grid must therefore:

* join every M7 strap of each net along its whole height, with a via array
  at every crossing, not only at the straps' ends or middles
* carry 20 mA into a single strap of each net, most of it between y = 100
  and 206 um
* take up to 2.4 mA per net into each 10.8 um of a strap

The chip's analysis should draw the block's current from a map, one current
source for each 10.8 um piece of each M7 strap, rather than through the
block's supply pins. With chip straps every 10.8 um and V7 arrays of about
120 cuts, the M7 drop under the hottest strap is 1.0 mV when its 19.9 mA is
drawn piece by piece and 15.5 mV when it is drawn at the strap's centre
(6.6 mV for a strap of 8.5 mA). These figures leave out the chip's own grid,
which is not known here.

The hand-off views hold a current map of every level (``LEVEL.current.csv``,
README, section Hand-off views), from that level's sign-off drop analysis.
A lane's map is its own analysis, piece by piece. The top's map rests on the
sign-off model above: it gives 7.1 to 8.9 mA per strap where the lanes'
own maps give up to 20 mA, so a chip analysis that draws the block from it
must add that difference at the straps over the tile-buffer SRAMs, or place
the lanes' maps at the lanes' origins (section Pins) and solve the top's
grid with them, as the supply-map study did.

Clocks and resets
-----------------

==========  ==========  ===================================================
clock       frequency   notes
==========  ==========  ===================================================
core_clk    1.0 GHz     everything but the AHB-Lite slave
fabric_clk  500 MHz     AHB-Lite slave and registers, asynchronous to
                        core_clk
scan clock  100 MHz     on both clock pins in shift mode
==========  ==========  ===================================================

The core clock reaches the registers of every level, read flat at SS, after
515 to 562 ps (mean 531 to 546 ps a level), at TT after 365 to 397 ps and at
FF after 279 to 305 ps, in both steppings. The fabric clock reaches the
top's registers after about 237 ps at SS (the sign-off command's mean
arrival). The chip's clock tree should be balanced against these mean
arrivals, because the port budgets count from them.

core_rst_n and fabric_rst_n are active low. Each is asserted asynchronously
and released through two flops of its own clock, so that clock must run
while the reset is released. Hold both resets low until both clocks run,
then release them in either order. core_rst_n must stay low for at least
8 fabric cycles. The block's core logic leaves reset 4 to 5 core cycles
after core_rst_n rises, and its ready outputs rise some cycles later. Either
reset can be asserted alone at any time, with the effects given in the
interface note, section Resets. In test mode (test_mode high) the reset pins
act directly, with no synchronizer.

Port budgets
------------

Each budget is the part of the cycle that the outside may take, counted from
the mean clock arrival at the block's port registers. The block assumes a
BUFx2_ASAP7_75t_R driving every input and a load of 10 fF on every output.

====================  ===========  =======  =======  ===========================
ports                 clock        in       out      outside
====================  ===========  =======  =======  ===========================
``cc*`` (links)       core_clk     400 ps   400 ps   color-cache channels
``pw_*``              core_clk     500 ps   550 ps   draw pipeline
``md_*``              core_clk     450 ps   450 ps   metadata requester
``ahb_*``             fabric_clk   0.9 ns   0.9 ns   AHB-Lite master
resets, scan, test    own clock    500 ps   500 ps
every port, shift     scan clock   3.0 ns   3.0 ns   tester
====================  ===========  =======  =======  ===========================

The color-cache and pending-write pins are joined to the partitions' own port
registers through one port buffer and a few um of wire, with no register of
the top between. A beat accepted at a lane's port is therefore accepted at
the block's pin, and the color cache must order an accepted write-back or
color beat ahead of any later draw write to the same tile. The ready inputs
of the lanes' output links drive their output and skid registers directly.

Keep-out
--------

The block leaves a keep-out of 25 x 25 um at x 248.5 to 273.5 um and y 8 to
33 um for the backend's process and thermal monitor. It has no rows and no
cells, and every layer from M1 to M6 is blocked over it, the power grid
included. Only the block's M7 supply straps cross it, and no signal wire of
the block passes over it on any layer. The monitor's connections must arrive
from above M7.

Scan and test
-------------

=========  ===========  ==========  ==================================
chains     owner        clock       flops a chain
=========  ===========  ==========  ==================================
0 to 15    lanes        core_clk    602, 602, 602, 599 in each lane
16 to 20   fce_order    core_clk    1,059
21, 22     top          core_clk    504
23         top          fabric_clk  1,053
=========  ===========  ==========  ==================================

Chain ``4n + c`` is chain ``c`` of lane ``n``. In shift mode scan_en and
test_mode are held high and both clock pins carry the scan clock. The clock
gates take scan_en as their test enable. The scan flops have only an
inverted output, so the data inverts from one stage to the next, and timing
repair left a few inverters on the scan paths as well. The scan shift check
traces every chain and writes its order, flop count and polarity to
``build/checks/scan/LEVEL/chains.txt``, from which the tester's patterns are
made. The reset synchronizers are not scanned. Stepping B adds one flop to
two of each lane's chains (chains 1 and 2 of every lane).

Spare cells
-----------

Every level of stepping A carries spare cells for metal-only changes, in
clusters of 20 cells on two rows: two scan flops that are already clocked
and chained, 16 gates with every input tied low and every output open, and
a tie-low and a tie-high cell (plan, section Spare cells). Instances are
named ``spare_CLUSTER_CELL_N``, and the cluster's tie nets
``spare_CLUSTER_lo`` and ``spare_CLUSTER_hi``.

The tables below are written by ``scripts/spare_inventory.py`` from each
level's final layout (``make spare-inventory``), which also fails when a
spare breaks the plan's rules or the spares take more than 1.3% of the
level's standard-cell area. They come from the layouts of run R18, the
sign-off of release 1.3. Coordinates are in the level's own frame, and the
clock column gives the clock tree's leaf net at the spare flops with the port
that it is traced back to. The top holds each lane's six clusters four
times, shifted by the lane origins (2.016, 99.90), (80.064, 99.90),
(157.968, 99.90) and (236.016, 99.90) um, and fce_order's seventeen
shifted by (75.024, 1.89) um.

fce_lane
~~~~~~~~

=======  ===========  ===========  ========================  ===========================================================  ======  =======  ======  =====  =======  =======  ======  ======  =====  =======  =======  =======  =======
cluster  x (um)       y (um)       beside                    CLK net (port)                                               SDFHx1  NAND2x1  NOR2x1  INVx1  AOI22x1  OAI22x1  AO22x1  XOR2x1  BUFx2  HB2xp67  HB4xp67  TIELOx1  TIEHIx1
=======  ===========  ===========  ========================  ===========================================================  ======  =======  ======  =====  =======  =======  ======  ======  =====  =======  =======  =======  =======
bank     28.30-32.67  17.55-18.09  u_bank.*                  clknet_leaf_52_core_clk, clknet_leaf_55_core_clk (core_clk)  2       2        2       3      1        1        2       1       1      2        1        1        1
elim     30.51-34.88  81.54-82.08  u_elim.*                  clknet_leaf_32_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
config0  28.30-32.67  0.54-1.08    cfg_* ports, 1 of 2       clknet_leaf_49_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
config1  33.64-38.02  0.54-1.08    cfg_* ports, 2 of 2       clknet_leaf_49_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
scan     28.30-32.67  33.75-34.29  u_scan.* u_queue.*        clknet_leaf_60_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
north    30.89-35.26  91.80-92.34  u_wb_link.* u_col_skid.*  clknet_leaf_48_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
total                                                                                                                     12      12       12      18     6        6        12      6       6      12       6        6        6
=======  ===========  ===========  ========================  ===========================================================  ======  =======  ======  =====  =======  =======  ======  ======  =====  =======  =======  =======  =======

6 clusters, 120 cells (12 flops), 14.08 um2, 0.85% of the level's 1655.9 um2 of standard cells (tap cells included, fillers and macros left out).

fce_order
~~~~~~~~~

========  =============  ===========  ===========================================================  ===========================================================  ======  =======  ======  =====  =======  =======  ======  ======  =====  =======  =======  =======  =======
cluster   x (um)         y (um)       beside                                                       CLK net (port)                                               SDFHx1  NAND2x1  NOR2x1  INVx1  AOI22x1  OAI22x1  AO22x1  XOR2x1  BUFx2  HB2xp67  HB4xp67  TIELOx1  TIEHIx1
========  =============  ===========  ===========================================================  ===========================================================  ======  =======  ======  =====  =======  =======  ======  ======  =====  =======  =======  =======  =======
entry0    14.58-18.95    28.35-28.89  u_elim.*, 1 of 6                                             clknet_leaf_44_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
entry1    21.11-25.49    26.46-27.00  u_elim.*, 2 of 6                                             clknet_leaf_44_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
entry2    30.83-35.21    27.00-27.54  u_elim.*, 3 of 6                                             clknet_leaf_48_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
entry3    127.44-131.81  22.14-22.68  u_elim.*, 4 of 6                                             clknet_leaf_96_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
entry4    135.59-139.97  27.00-27.54  u_elim.*, 5 of 6                                             clknet_leaf_100_core_clk (core_clk)                          2       2        2       3      1        1        2       1       1      2        1        1        1
entry5    142.83-147.20  28.89-29.43  u_elim.*, 6 of 6                                             clknet_leaf_101_core_clk (core_clk)                          2       2        2       3      1        1        2       1       1      2        1        1        1
pending0  42.34-46.71    25.38-25.92  u_pending.*, 1 of 5                                          clknet_leaf_51_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
pending1  58.75-63.13    26.46-27.00  u_pending.*, 2 of 5                                          clknet_leaf_55_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
pending2  77.54-81.92    26.46-27.00  u_pending.*, 3 of 5                                          clknet_leaf_69_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
pending3  95.20-99.58    24.57-25.11  u_pending.*, 4 of 5                                          clknet_leaf_86_core_clk, clknet_leaf_87_core_clk (core_clk)  2       2        2       3      1        1        2       1       1      2        1        1        1
pending4  114.21-118.58  26.46-27.00  u_pending.*, 5 of 5                                          clknet_leaf_88_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
lane0     50.98-55.35    26.19-26.73  g_lane*, 1 of 4                                              clknet_leaf_55_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
lane1     68.31-72.68    25.65-26.19  g_lane*, 2 of 4                                              clknet_leaf_63_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
lane2     91.53-95.90    25.65-26.19  g_lane*, 3 of 4                                              clknet_leaf_86_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
lane3     108.22-112.59  28.89-29.43  g_lane*, 4 of 4                                              clknet_leaf_88_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
grant0    50.54-54.92    33.75-34.29  cand_* lookup_* done_* pw_data_q* record_* replay_*, 1 of 2  clknet_leaf_51_core_clk, clknet_leaf_56_core_clk (core_clk)  2       2        2       3      1        1        2       1       1      2        1        1        1
grant1    120.91-125.28  34.56-35.10  cand_* lookup_* done_* pw_data_q* record_* replay_*, 2 of 2  clknet_leaf_98_core_clk (core_clk)                           2       2        2       3      1        1        2       1       1      2        1        1        1
total                                                                                                                                                           34      34       34      51     17       17       34      17      17     34       17       17       17
========  =============  ===========  ===========================================================  ===========================================================  ======  =======  ======  =====  =======  =======  ======  ======  =====  =======  =======  =======  =======

17 clusters, 340 cells (34 flops), 39.91 um2, 0.97% of the level's 4103.8 um2 of standard cells (tap cells included, fillers and macros left out).

fce_top
~~~~~~~

==========  =============  ===========  ====================================  ======================================  ======  =======  ======  =====  =======  =======  ======  ======  =====  =======  =======  =======  =======
cluster     x (um)         y (um)       beside                                CLK net (port)                          SDFHx1  NAND2x1  NOR2x1  INVx1  AOI22x1  OAI22x1  AO22x1  XOR2x1  BUFx2  HB2xp67  HB4xp67  TIELOx1  TIEHIx1
==========  =============  ===========  ====================================  ======================================  ======  =======  ======  =====  =======  =======  ======  ======  =====  =======  =======  =======  =======
registers0  16.42-20.79    83.16-83.70  u_registers.*, 1 of 4                 clknet_leaf_24_fabric_clk (fabric_clk)  2       2        2       3      1        1        2       1       1      2        1        1        1
registers1  22.09-26.46    83.70-84.24  u_registers.*, 2 of 4                 clknet_leaf_24_fabric_clk (fabric_clk)  2       2        2       3      1        1        2       1       1      2        1        1        1
registers2  31.00-35.37    81.00-81.54  u_registers.*, 3 of 4                 clknet_leaf_26_fabric_clk (fabric_clk)  2       2        2       3      1        1        2       1       1      2        1        1        1
registers3  40.39-44.77    81.27-81.81  u_registers.*, 4 of 4                 clknet_leaf_26_fabric_clk (fabric_clk)  2       2        2       3      1        1        2       1       1      2        1        1        1
ahb         4.75-9.13      82.62-83.16  u_ahb.*                               clknet_leaf_14_fabric_clk (fabric_clk)  2       2        2       3      1        1        2       1       1      2        1        1        1
pass        33.10-37.48    79.65-80.19  u_pass.*                              clknet_leaf_42_core_clk (core_clk)      2       2        2       3      1        1        2       1       1      2        1        1        1
router      89.32-93.69    71.55-72.09  u_md.* u_link.*                       clknet_leaf_34_core_clk (core_clk)      2       2        2       3      1        1        2       1       1      2        1        1        1
lanes0      32.40-36.94    93.69-94.23  partition:u_lane*/cfg_format, 1 of 4  clknet_leaf_42_core_clk (core_clk)      2       2        2       3      1        1        2       1       2      2        1        1        1
lanes1      110.43-114.97  93.69-94.23  partition:u_lane*/cfg_format, 2 of 4  clknet_leaf_45_core_clk (core_clk)      2       2        2       3      1        1        2       1       2      2        1        1        1
lanes2      188.35-192.89  93.69-94.23  partition:u_lane*/cfg_format, 3 of 4  clknet_leaf_26_core_clk (core_clk)      2       2        2       3      1        1        2       1       2      2        1        1        1
lanes3      266.38-270.92  93.69-94.23  partition:u_lane*/cfg_format, 4 of 4  clknet_leaf_14_core_clk (core_clk)      2       2        2       3      1        1        2       1       2      2        1        1        1
total                                                                                                                 22      22       22      33     11       11       22      11      15     22       11       11       11
==========  =============  ===========  ====================================  ======================================  ======  =======  ======  =====  =======  =======  ======  ======  =====  =======  =======  =======  =======

11 clusters, 224 cells (22 flops), 26.11 um2, 1.16% of the level's 2259.1 um2 of standard cells (tap cells included, fillers and macros left out).

A metal-only change takes each new gate from the cluster nearest the logic
that it joins, moves the gate's inputs off the tie-low net and wires its
output to its loads, and the x and y ranges above give the length of wire
to expect. A new register uses a spare flop, whose D leaves the tie-low net
while its clock, scan enable and place in the chain stay, so the chains
keep their lengths and order.

The clusters are placed on the scan stage's first placement, which is not
timing driven. The top's register bank, AHB-Lite slave and pass control are
held in regions around their clusters' anchors through the timing-driven
placement, and the spare inventory fails any cluster more than 20 um (in x
plus y) from the centre of the registers that it serves (plan, section Spare
cells); R18's top reads 7.9 to 17.4 um for those six clusters. The four
clusters named lanes sit 6 um below each lane's configuration pins and hold
a second BUFx2, which drives only the stub up to the lane's pin slot.

.. figure:: images/fce_lane.spares.png
   :width: 300

   fce_lane's final layout, north up, with its six spare clusters ringed in
   magenta. Supply and signal wires are hidden (``make spare-pictures``).

.. figure:: images/fce_order.spares.png
   :width: 600

   fce_order's final layout with its seventeen clusters ringed.

.. figure:: images/fce_top.spares.png
   :width: 600

   fce_top's final layout with its eleven own clusters ringed. The clusters
   inside the lanes and fce_order are not shown.

Steppings
---------

Three steppings ship, as ``fce_top`` (A), ``fce_top_b`` (B) and
``fce_top_b1`` (B1), and all three are handed off from one run. A and B have
the same pins, abstract, constraints and ID register. B1 adds EXPAND_ONLY
(FORMAT[1]) and the lane pin ``cfg_expand_only``, and its ID register's
version field reads 2 (interface note, section Registers). Views of
different releases must not be mixed. Steppings A and B differ only in the
code that a lane writes when a tile is finished. Stepping A always writes
EXPANDED. Stepping B writes SINGLE (10) when every pixel of the tile ends
with one fragment, as the interface note's section Single-fragment tiles
(stepping B) describes.

Resolve may skip a SINGLE tile only if no draw to that target was accepted
since the START of the pass that wrote that code. Otherwise it must treat
SINGLE as EXPANDED, because nothing in the block changes SINGLE back when a
later draw adds fragments. A later pass leaves an earlier pass's SINGLE tiles
as they are. Software cannot tell steppings A and B apart from the block, so
the driver must learn the stepping from the chip.

Limitations
-----------

* The SRAMs are the platform's fake macros. Their Liberty is typical only
  (derated 10% in timing), they have no layout, and LVS treats them as
  black boxes, so every figure that rests on them is an estimate.
* The kit has one set of extraction rules, so the SPEF files of the three
  corners are the same.
* The top's timing views leave out path exceptions given with ``-through``
  or ``-to``, so they can be pessimistic. Paths inside the partitions are
  timed in the flat timing of the whole block (``make flat-timing``), which
  meets setup by 13.5 ps at SS and hold by 14.0 ps at FF (stepping B 18.2
  and 13.3 ps).
* The top's setup slack at SS is 27.0 ps, on the color-cache ready inputs
  (``cc1_col_ready`` into lane 1), whose budget counts from the top's mean
  clock arrival while the lanes capture them early in the on-chip variation
  of a 540 ps tree.
