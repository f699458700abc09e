Milksnake-FCE integration
=========================

The fast-clear eliminator is placed in each render backend as one hard block,
``fce_top``, 311.92 x 208.17 um, routed up to M7. It holds four
``fce_lane`` partitions along its north edge, ``fce_order`` on its south edge
and the top's own logic between them. Chip integration takes the views that
``make handoff`` writes (README, section Hand-off views) and builds the block
in as a macro. Nothing of it is re-placed or re-routed at the chip.

Figures below come from run R10, the sign-off of release 1.0, unless
another run is named. Those that rest on the SRAMs' typical-only models are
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
fce_lane   0.53%       0.53%        limit 1.5%
fce_order  0.15%       0.15%        limit 1.5%
fce_top    0.80%       0.32%        limit 1.5%, the lanes' nodes 0.33%
=========  ==========  ===========  ==========================================

The block draws 172 mW on the all-dirty workload at 1.0 GHz (an estimate),
of which the four lanes take 41.6 mW each. The lanes' abstracts give each
supply strap in pieces of 5.4 um, so that a drop analysis at the chip draws
a lane's current at every crossing with the top's M6 straps (plan, section
Layers and power).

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
499 to 536 ps (mean 510 to 520 ps a level), at TT after 355 to 383 ps and at
FF after 272 to 296 ps. The fabric clock reaches the top's registers after
220 to 232 ps at SS (mean 224 ps). The chip's clock tree should be balanced
against these mean arrivals, because the port budgets count from them.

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

Steppings
---------

Both steppings ship, as ``fce_top`` (A) and ``fce_top_b`` (B), with the same
pins, abstract, constraints and ID register. They differ only in the code
that a lane writes when a tile is finished. Stepping A always writes
EXPANDED. Stepping B writes SINGLE (10) when every pixel of the tile ends
with one fragment (interface note, section Single-fragment tiles).

Resolve may skip a SINGLE tile only if no draw to that target was accepted
after the eliminate pass. Otherwise it must treat SINGLE as EXPANDED,
because nothing in the block changes SINGLE back when a later draw adds
fragments. Software cannot tell the steppings apart from the block, so the
driver must learn the stepping from the chip.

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
  meets setup by 16.5 ps at SS and hold by 12.7 ps at FF (run R09's
  layouts, the same as R10's).
* The top's setup slack at SS is 15.3 ps, on the color-cache ready inputs,
  whose budget counts from the top's mean clock arrival while the lanes
  capture them early in the on-chip variation of a 490 ps tree.
