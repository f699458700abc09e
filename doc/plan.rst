Milksnake-FCE plan
==================

The fast-clear eliminator (FCE) belongs to one render backend of the GPU, and
each of the 16 backends has one. A fast clear only marks 8x8 tiles CLEARED in
the tile metadata. Before a 4x MSAA target is sampled, the driver starts an
eliminate pass on it. The FCE finds every CLEARED tile, waits until earlier
draw writes to that tile have retired, reads the tile's fragment mask, puts
the clear color into each affected pixel's lowest free fragment slot,
rewrites the sample indices and marks the tile EXPANDED.

The block is built in ASAP7 for a core clock of 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C). It has about 110,000 placed cells and 16 SRAM macros in
three levels. What is seen at the ports and registers is specified in the
Milksnake-FCE interface note. This plan gives the structure, the floorplan,
the clocking and the budgets behind it.

Levels
------

==========  =========  ================  =====================================
level       instances  estimate          contents
==========  =========  ================  =====================================
fce_top     1          10,000 own cells  AHB-Lite registers, crossings, pass
                                         control, metadata pipeline, link
                                         stage, reset and test control
fce_lane    4          20,000 cells,     metadata banks, scanner, dirty-tile
                       4 SRAMs           queue, tile buffer, eliminate array,
                                         color-cache links
fce_order   1          20,000 cells at   pending-write tracker
                       64 entries
==========  =========  ================  =====================================

The lanes (u_lane0 to u_lane3) and the ordering partition (u_order) are
hardened once and instantiated with no parameter override. A lane learns its
number from the static pins ``lane_id``, tied at the top. The tracker size is
the parameter TRACKER_ENTRIES (48 to 96 accepted, 64 planned), set in the
package ``fce_pkg`` once the first synthesis has counted the cells.

Clocks and modes
----------------

==========  ==========  ================  ===================================
clock       port        period            logic
==========  ==========  ================  ===================================
core_clk    core_clk    1.000 ns          everything but the AHB-Lite slave
fabric_clk  fabric_clk  2.000 ns          AHB-Lite slave and register bank
==========  ==========  ================  ===================================

The two clocks are asynchronous. Uncertainty is 30 ps for setup on core_clk,
60 ps on fabric_clk and 8 ps for hold. The modes are ``func`` and ``shift``.
In shift both clock ports carry the 100 MHz scan clock, and scan_en and
test_mode are held at 1 by case analysis. Timing uses 5% on-chip variation
on cells and nets, and 10% on the SRAMs, whose Liberty is typical only.

Resets
~~~~~~

core_rst_n and fabric_rst_n are active low. Each is asserted asynchronously
and released through a two-flop reset synchronizer (``rst_sync``) in its own
domain. Every other flop has a synchronous reset or none, because no ASAP7
scan flop has an asynchronous reset. In test mode the synchronizer is
bypassed by the pin. The synchronized core reset passes through two pipeline
flops in the top before it reaches each partition's ``rst_n``, which the
partition registers once more. The top's own core logic is reset by the
synchronizer output and by the end of that pipeline together, so it enters
reset at once and leaves it on the same edge as the partitions. Otherwise a
partition still running for three cycles could hand the freshly reset top a
credit or a done pulse.

The effect of each reset alone is specified in the interface note. The
core-in-reset flag on fabric_clk is set asynchronously by core_rst_n and then
passes through a second two-flop synchronizer, so that STATUS, the ERROR
response and the START logic see it change on the same fabric edge.

Lane pipeline
-------------

A lane serves one color-cache channel and the tiles whose ``tile_x[1:0]``
equals its number. In steady state it finishes one tile every 8 cycles.

1. The scanner reads the active target's metadata words, one word (32 tiles
   of one tile row) per read, rows 0 to HEIGHT-1, and pushes every CLEARED
   tile inside the width into the dirty-tile queue (16 entries), one a cycle.
   A clean word costs one read.
2. The queue head is offered to the tracker as a candidate, with a free
   tile-buffer slot (0 to 31). A lane has at most 2 candidates not yet
   granted.
3. On the grant the lane issues 8 fragment-mask reads, one per cycle.
4. Read data fill the slot, two rows per 256-bit word. Rows 0, 1, 4 and 5 go
   to tile-buffer bank 0 and rows 2, 3, 6 and 7 to bank 1, at word
   ``{slot, row[2]}``, so each bank sees 2 writes and 2 reads per tile.
5. The eliminate array reads one word and processes one row of 8 pixels per
   cycle.
6. Each row gives one write-back beat and, where any pixel changed, one color
   beat. The color beat is accepted before the row's write-back beat is
   offered, so that a core reset between them never leaves a fragment mask
   that points at an unwritten slot. Both output links have skid buffers. The 512 color data bits are
   eight copies of the clear color, static during a pass, so they are driven
   from the lane's 64-bit clear-color register through buffers and only
   address, slot, mask and valid go through the skid buffer.
7. When the tile's last beats are accepted at the lane's ports, the finish
   stage writes EXPANDED into the tile's two bits by a read-modify-write
   during which the bank takes no other access. The lane then sends done
   with the slot to the tracker and frees the slot.

At each metadata bank the finish stage has priority over metadata requests,
which the credits bound, and over the scanner, so a finished tile waits at
most a few cycles. Tiles finish in grant order, and at most one finished
tile waits for its metadata write: the eliminate array holds a tile's last row while the
previous tile's write is pending. That write lands well within the 8 cycles
of the next tile, so the rate is kept.

Throughput
~~~~~~~~~~

Each of the three color-cache links carries 8 beats per tile, so one tile
per 8 cycles is the links' rate. Four lanes at 64 pixels per 8 cycles give 32
pixels per cycle. The requirement of 28 leaves a lane 64 / 7 = 9.1 cycles per
tile, so at most one lost cycle per tile on average.

The tile buffer hides the read latency. A tile holds its slot from the grant
to its done, about 8 read cycles, the read latency, 3 cycles of fill and
eliminate, 8 output cycles and 4 cycles of finish. With 32 slots and one tile
every 8 cycles, a read latency of up to about 220 cycles is covered.

Ordering partition
------------------

The tracker holds each dirty tile until earlier draw writes to it retire, and
refuses draws aimed at a tile under elimination.

* Pending table: TRACKER_ENTRIES entries indexed by write id, each with valid
  and tile.
* Elimination table: 4 lanes by 32 slots, each with tile and HELD or GRANTED.
* Every HELD candidate (at most 8) waits until no valid pending entry and no
  allocate written in the same cycle matches its tile, and is then GRANTED.
* A registered allocate is compared with every HELD and GRANTED entry. On a
  match it is answered busy and not recorded, and the replay state starts.

The rules for the pending-write stream and for requests that meet are in the
interface note. The compare of every candidate with every pending entry is
the one-cycle critical loop of the design. Each candidate keeps a vector of
the pending entries that block it. The vector is filled by comparing the new
candidate with every valid entry and with the allocate recorded in the same
cycle, and then kept up to date as allocates are recorded and retires clear
entries. A candidate is granted when its vector is empty. If placed timing
misses here, the RTL is restructured, never given a multicycle path.

Protocol model
~~~~~~~~~~~~~~

Two Murphi models check these rules before and beside the RTL: one of the
messages between the draw pipeline, the tracker and a lane, in which a
message that a state does not expect is an error, and one of the tracker's
pipeline cycle by cycle with all its tables and registers. They check
ownership (no tile granted while an earlier write to it is pending, no
allocate accepted while its tile is under elimination), order (writes to one
tile never overtake each other, across refusals and replays), the grant
bounds and deadlock. The rules as planned hold in both. Each check was seen
to fail on a broken rule: without the replay state a younger write overtakes
an older one (DR-02), and with the same-cycle rule reversed a tile is
granted with a write pending (DR-03).

Writing the models settled these points:

* A lane's grant link carries one slot per cycle, so two grants of one lane
  can fall due in one cycle, when a retire unblocks a held entry as a new
  unblocked candidate arrives. One of them waits one cycle. No more than two
  ever fall due together.
* The refusal of an allocate to a HELD tile is not needed for ownership or
  order. It is kept for progress, since without it a stream of draw writes
  could hold a candidate for ever.
* A done reaches the tracker's input register three cycles after the tile's
  last beats were accepted, and an allocate is compared one cycle after its
  transfer. The data order therefore holds with two cycles to spare even
  though an allocate compared in the done's cycle still sees the entry.
* An erroneous allocate is checked before the replay rule, is answered not
  busy even during a replay, and changes no table.
* A candidate and a done for the same slot in one cycle are allowed, and the
  candidate's write to the entry takes precedence.

The RTL compares a new candidate with the pending table in a register stage
of its own, for timing, so its candidate path is one cycle longer than the
model's, and it stays within the 3 cycles from input register to grant
register that the latency below allows. The retire path has a cycle to
spare, so when a retire unblocks a held entry in the cycle in which a new
unblocked candidate is ready, the RTL grants the new candidate first and the
held entry one cycle later, the reverse of the model's choice. Order and
ownership do not depend on that choice, and both grants stay within the
bound.

The models leave out the cross-lane compare of up to 8 candidates, the 32
slots of a lane, core reset and scan. They use 3 write ids, 2 tiles and one
lane with 2 slots, and prove liveness as reachability of completion from
every state, not under fairness, so starvation is not checked.

Latencies
~~~~~~~~~

An allocate transfers at cycle 0, lies in fce_order's input register in
cycle 1, is compared in that cycle, and its answer leaves the output register
in cycle 2, as the interface promises. The requirement allows 3 cycles.

A grant leaves fce_order's output register at most 3 cycles after the
candidate, or the retire that unblocks it, entered its input register. The
top's link stage and the lane's input register add one cycle each, so a grant
reaches the lane within 5 cycles, as required.

Top
---

* The AHB-Lite slave and register bank run on fabric_clk.
* A CTRL write with START copies the target's descriptor and clear color into
  a held register, which has no reset, and raises a four-phase request. The
  core takes the held data when it sees the synchronized request, so later
  register writes cannot reach a running pass.
* Status and counters return by a snapshot of the same kind, repeated while
  the core runs. Error events travel in the snapshot as events, so that the
  sticky ERROR bits can be cleared.
* Pass control on core_clk waits until every accepted metadata request has
  reached the banks, starts all lanes with the descriptor, and collects each
  lane's done.
* The metadata pipeline has two stages and selects the lane by
  ``md_addr[1:0]``. Requests to the active target wait until the pass ends,
  so a fast clear accepted during a pass is never overwritten by the pass.
* One register stage sits on each link between a lane and the tracker.
* The color-cache ports of the top are joined to the lanes' ports by wires
  and port buffers only. A beat accepted at a lane's port is therefore
  accepted at the block's port, which makes the lane's done safe.
* The pending-write ports of the top are joined to fce_order's registered
  ports in the same way, so the answer keeps its two-cycle latency.

Crossings
~~~~~~~~~

===========================  ===============  ================================
signal                       scheme           notes
===========================  ===============  ================================
START request and ack        synchronizer     four-phase levels
held descriptor              qualified        taken on the synchronized
                                              request
snapshot request and ack     synchronizer     four-phase levels
snapshot data                qualified        taken on the synchronized
                                              request
core_rst_n into fabric       reset, then      core-in-reset flag
                             synchronizer
===========================  ===============  ================================

No multi-bit value is synchronized bit by bit.

Port registers
~~~~~~~~~~~~~~

Every port of every level is registered with no logic between the port and
its register, and no path runs from an input port to an output port, with
three exceptions:

* the color-cache and pending-write ports of the top, which are wired to the
  partitions' registered ports;
* the ready inputs of the lane's output links, which drive the output and
  skid registers directly, because a full-rate valid/ready output cannot use
  a registered ready;
* the AHB-Lite address-phase decode, which sets HREADYOUT and HRESP for the
  data phase, because AHB-Lite wants an OKAY with no wait state for IDLE and
  a wait state that is decided in the address phase.

Memories
--------

==============  ================  ===============  ========  ===========
use             macro             size (um)        per lane  wrapper
==============  ================  ===============  ========  ===========
metadata bank   fakeram_256x64    16.72 x 42.0     2         mem_meta
tile buffer     fakeram7_64x256   33.25 x 46.8     2         mem_tile
==============  ================  ===============  ========  ===========

These are the platform's fake SRAMs. Their Liberty is typical only and they
have no layout, so every figure that rests on them is an estimate. The kit's
model of fakeram_256x64 ORs each write into the word, and fakeram7_64x256 has
no model, so the project writes both models and names them as the macros'
models. All pins sit on the west edge in M4 and the macros obstruct M1 to
M4, so they are only mirrored, never rotated. Every input asks for 50 ps of
hold, so the SRAM clock pins are taken from an earlier point of the tree
(about 30 ps early at FF).

Scan and clock gating
---------------------

Clock gates are ICGx1_ASAP7_75t_R or larger behind the wrapper
``clock_gate``, with the test enable on scan_en. Flops are swapped to
SDFHx1 after the floorplan and stitched by location after the first global
placement. Chains stay in one clock domain, are balanced and hold at most
about 1,200 flops. A lane has 4 chains, fce_order 5 and the top 3 of its own
(2 core, 1 fabric), and the top brings every partition chain to its own
ports, so it has 24. fce_order has 5 chains rather than 4 because it holds
5,295 flops at 96 entries, which would give 1,324 flops a chain. Synchronizer flops are not scanned and no chain ends on
one. SDFHx1 has only QN, so a chain inverts between stages.

Floorplan
---------

Utilization is the placed standard-cell area (taps, ties and buffers
included, fill and decap excluded) over the core area less the macro
footprints, on the final routed layout, within 2 points of the target. The
macro area of a lane is 2 x 702.2 + 2 x 1556.1 = 4,516.7 um2.

==========  ======================  ===========  ==============================
level       std-cell area estimate  utilization  core
==========  ======================  ===========  ==============================
fce_lane    3,000 um2               52%          5,770 + 4,517 = 10,300 um2
fce_order   2,900 um2               50%          5,800 um2
fce_top     1,650 um2 own           about 50%    3,300 um2 own
==========  ======================  ===========  ==============================

These were the plan's first estimates. The first synthesis found the lane
at well under half of its estimate, so the outlines below are redone from
the measured sizes.

Measured sizes
~~~~~~~~~~~~~~

Cells from the first synthesis of each level at the slow corner, and after
placement of the partitions, at TRACKER_ENTRIES = 96:

==========  ==========  ======  ===============  ============================
level       synthesis   flops   placed           placed std-cell area
==========  ==========  ======  ===============  ============================
fce_lane    8,473       2,405   10,514           1,540 um2
fce_order   22,379      5,295   24,928           3,940 um2
fce_top     5,115 own   2,077   not placed yet   884 um2 at synthesis
==========  ==========  ======  ===============  ============================

With four lanes the block comes to about 73,000 placed cells, against the
estimate of 110,000, even at the largest accepted tracker of 96 entries. The
lane holds 2,405 flops against the estimate of 4,000: the color data are not
registered (DR-08), a tile's slot tag is 16 bits, and the queue and output
stages are small. Nothing is added to reach a size.

The outlines follow from the utilization targets with 6% added for the
clock tree and repair. A lane needs 1,630 / 0.52 = 3,130 um2 of free core
beside its 4,517 um2 of SRAM, about 7,650 um2. fce_order needs 4,180 / 0.50
= 8,360 um2. The top's own logic needs about 1,900 um2 at 50%. A row of four
lanes of width ``w`` and height ``7,650 / w`` over a south strip of 61 um
(fce_order 53 um high, channels and margins) is 3:2 when
``4w + 16 = 1.5 (7,650 / w + 61)``, so ``w`` is about 64 um and the lane
about 121 um high.

That lane did not route on M1 to M5 (runs R05). The SRAMs close M1 to M4,
so every wire that runs north or south beside them uses the column between
the two stacks, which was only 14 um wide. The lane is therefore made as
short as the tile stack and the north band allow, 106 um, and widened to
74 um at the same area, which widens the column to 21 um. The top then
takes a taller south strip to stay at 3:2, and the top's own logic fills the
band between fce_order and the lanes.

==========  ================  ==============  ==========================
level       die (um)          die area goal   notes
==========  ================  ==============  ==========================
fce_lane    73.98 x 106.11    7,851 um2       52% target
fce_order   162.00 x 53.00    8,587 um2       50% target
fce_top     311.92 x 208.17   64,933 um2      3:2 (1.498)
==========  ================  ==============  ==========================

These outlines were fixed at RTL freeze, and the specification's limits
hold each level's die area to them as a goal.

The top's own logic fills only a small part of the room that the lanes and
the 3:2 outline leave it in the south strip, against the first estimate of
about 50%. The requirements set no utilization for the top.

The lane of 150 um height in the first estimate would make the top about
232 x 204 um, or 1.14:1, once the lane shrinks to its measured size, so the
lane is made shorter and its SRAMs are rearranged (section Lane).

Top
~~~

The top is 311.92 x 208.17 um (3:2). Lanes 0 to 3 sit from west to east
along the north edge, each 73.98 x 106.11 um, with 4 um channels and 2 um
between the lanes and the north die edge. Their color-cache pins are on the
lane's north edge, and the top's ports sit straight above them. The south
strip of about 100 um holds fce_order on the south edge in the middle,
under lanes 1 and 2, with the pending-write pins on its south edge. The
top's own logic sits in the band between fce_order and the lanes, where
the lane links, the configuration and the metadata pipeline meet, and at
the west end (AHB-Lite pins on the west edge, md_* pins on the south edge)
and the east end. The keep-out for the backend's process and thermal
monitor is 25 x 25 um east of fce_order, at x 248.5 to 273.5 um and y 8 to
33 um, off the centre line. Its west edge stands 11.5 um from fce_order,
within the 12 um that a plain channel may take. It has a placement
blockage, no rows, and a routing blockage on M1 to M6, the power grid
included. Lane 3's tracker wiring runs around it.

Lane
~~~~

A north band of about 10 um holds the link registers and skid buffers under
the color-cache pins. The tile-buffer SRAMs are stacked on the east edge
below it, pins west, down to the south edge. The metadata SRAMs are stacked
at the west edge from the south corner, both mirrored so that their pins
face east, because a 42 um SRAM does not fit under the tile stack. The
21 um column between the two stacks holds the fill logic and the eliminate
array next to the tile buffer's pins, and the bank controller, scanner and
finish stage next to the metadata pins, and carries every wire that runs
north or south. The south pins lie between the two stacks, since neither
stack leaves a way out beneath it. Placement density near the metadata
write path is kept below the lane's average, so that the stepping B change
finds room there. Tracker, metadata and configuration pins are on the south
edge.

Pins per edge
~~~~~~~~~~~~~

=========  ==========  =====  ================================================
level      edge        pins   contents
=========  ==========  =====  ================================================
fce_lane   north       913    cc_rd 34, cc_rdata 130, cc_wb 162, cc_col 587
fce_lane   south       359    configuration 164, metadata 141, tracker 34,
                              status 6, clock, reset, lane_id and scan 14
fce_order  north       138    cand 88, grant 24, done 24, err_pw, stat_refused
fce_order  south       42     pw 28, clock, reset and scan 14
fce_top    north       3,652  four lanes' color-cache links
fce_top    west        88     AHB-Lite, fabric clock and reset
fce_top    south       223    pw 28, md 143, clocks, resets, scan 52
=========  ==========  =====  ================================================

On M3 and M5 (pitches 36 and 48 nm) a lane's 74 um north edge has about
2,050 and 1,540 tracks. Its 359 south pins lie in the 20 um between the two
SRAM stacks, about 550 tracks on M3 and 420 on M5.

The north pins follow a published order (integration note, section Pins).
The links lie from west to east in the interface's order, each field in
ascending bit order, and the eight copies of each clear-color bit side by
side, so that the color cache meets them without a crossing and each
clear-color register drives eight neighbouring pins. They take every third
track of M3 and of M5 (0.108 and 0.144 um), skip the pairs of M5 supply
straps, whose via stacks land on M3 and M4, and fill the edge from 12.7 um
to its east end. The data links then end at 34.4 um, over the column between
the stacks where the fetch and write-back logic sits, and the top's port
buffers spread over 61 um above each lane. Denser plans served the lane
better and crowded the top's rows above it; wider ones moved the data links
away from the column. The candidates and their figures are in the run
record Pin plan of the lane's north edge. The top's ports copy the lanes'
pins, and a lane's origin at the top is a multiple of 0.144 um, so every pin
lies on the top's tracks.

Layers and power
~~~~~~~~~~~~~~~~

Lanes route on M1 to M5, fce_order on M1 to M6 and the top up to M7. M1 rails
and M2 follow-pins run everywhere. In the lane only M5 straps cross the
SRAMs, joined through V4 to their M4 supply stripes, and M4 straps stop at
the macro halos and stay clear of the SRAM pin bands. fce_order has straps up
to M6. The top runs M6 and M7 over the lanes and its own area, and M7 alone
over fce_order and the keep-out. The static IR-drop budget of 3% is shared
as 1.5% in each partition and 1.5% in the top, since the drops add.

A lane draws 41.6 mW on the workload at the power corner, 59 mA on each
net at 0.7 V. Its 14 M5 straps of each net, 5.4 um apart, are crossed by the
top's M6 straps of the same net every 5.4 um, so each net of a lane lands on
the top's grid at about 280 points, each a V5 array of 2 cuts (5.9 ohm).
The top's drop analysis draws a partition's current at one node for each
pin shape, at the shape's centre. With each strap given whole, the 59 mA
left through the 14 crossings nearest the lane's centre row, about 4 mA
through 5.9 ohm at each, and the lanes' nodes read 3.2% on VDD and 3.6% on
VSS (run R08). The lane's abstract therefore gives each supply strap in
pieces of 5.4 um, one for each crossing, as the lane's rails draw the
current along the strap. Each crossing then carries about 0.2 mA, 1.3 mV
across its cuts, and the M6 and M7 paths add about as much again, so we
expect about 0.4% at the lanes' nodes.

The top's own rows are fed from M6 through M5 straps, which stop at the
lanes and the keep-out. Above the lanes the color-cache pins on M5 cut
those straps short of the rail at the north die edge, which only three via
stacks fed over 80 um, so the port-buffer row there read 1.9%. That row is
left out of the core, and the highest rail left has a via stack every
5.4 um.

Timing budgets
--------------

The top's port budgets count from the mean clock arrival at the port
registers, with a BUFx2_ASAP7_75t_R driver and 10 fF: color-cache links
400 ps, pw_* 500 ps in and 550 ps out, md_* 450 ps, ahb_* 0.9 ns.

The partitions' budgets follow from the top floorplan:

* A lane's ``cc_*`` ports are the top's ports through a port buffer and at
  most 3 um of wire, about 30 ps, so the lane is given 430 ps in and out.
  That leaves 540 ps inside the lane after the 30 ps uncertainty.
* fce_order's ``pw_*`` ports are the top's through a port buffer and about
  10 um of wire, about 40 ps, so fce_order is given 540 ps in and 590 ps
  out.
* A lane's scan outputs end at the top's own scan ports on the south die
  edge, with no register of the top between, so the lane is given the top's
  500 ps plus about 100 um of the top's wire and its port buffer, 620 ps.
* Every other partition port faces a register of the top. The path from the
  top's register to a lane's pin runs up to about 150 um (lane 0 to the link
  stage beside fce_order), so it gets 500 ps, and the partition the other
  500 ps less the uncertainty.

The top's tree reaches the lanes' clock pins earlier than its own
registers by about the lane's own insertion (267 ps at SS), so that the
lanes' registers and the top's are clocked together: in run R09 the lane
pins see 221 to 236 ps and the top's registers 474 to 498 ps, with a mean
of 490 ps. The top's insertion follows from the way to the farthest lane
pin plus the lane's own tree. Its hold cells belong on the paths from the
top's inputs into registers clocked after that mean, from which the port
budgets count with a minimum delay of 0. The links from the lanes' outputs
to the port buffers meet hold by 35 ps or more before repair, so the
global-route repair leaves them alone (R09: 365 hold cells, 1,581 before).

The top's own core registers read 244 to 486 ps at SS in release 1.2's
hierarchy clock lines, against a mean of 477 ps. The early ones were the ten
spare flops of the clusters by the register bank and the AHB-Lite slave
(244 to 246 ps), which hang on fabric_clk by design and were counted with
the core registers because the script sorted registers by name. Without
them the core registers ran 465.7 to 486.2 ps. None of the ten is a port
register, and ``at_mean_arrival`` takes each clock's own registers, so no
core port budget counted from them. The script now sorts registers by the
clock that reaches them. Of the top's core registers, 145 are port
registers of the metadata port and scan tails, at 471.9 to 480.5 ps, within
6 ps of the mean.

Repair on global routes reads some hold paths better than extraction does,
most of all a long wire from an input port to a hold buffer: a lane's
configuration input read +15.8 ps there and +1.2 ps once routed. Every level
therefore has a stage after detailed routing that reads its own extracted
parasitics and gives the endpoints under a final margin hold cells by ECO,
12 ps in the lane, which flat timing reads a few ps worse inside the block
than alone, and 8 ps in fce_order and the top. The same stage repairs slew
on the scan enable nets, which both modes hold constant, so that no repair
before it sees their slew (run record Pin plan of the lane's north edge).

Partition input transitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Through release 1.2 each partition was closed with a BUFx2 at every input
pin and nothing else, so neither level bounded the transition at the pin.
A budget equal to BUFx2's own slew into the pin would leave the top no wire
at all, since each micrometre of wire adds 1.2 to 1.7 ps at SS. Each class of
input therefore takes the model driver, a BUFx2, plus the longest wire that
the top's floorplan gives that class, plus a margin:

=========  ==========================  =========  ======  =====
level      class                       top wire   margin  model
=========  ==========================  =========  ======  =====
fce_lane   color-cache links (cc_*)    3 um       3 um    6 um
fce_lane   south pins and clock        10 um      5 um    15 um
fce_order  every input and clock       10 um      5 um    15 um
=========  ==========================  =========  ======  =====

A color-cache input hangs from the top's port buffer right above the lane.
The south pins of a lane are driven from the top's rows in the 6 um between
the lane and its spare clusters, anywhere along the 20 um pin window, and
fce_order's pending-write pins hang from port buffers about 10 um away. At
0.173 fF/um the model wires are 1.04 fF and 2.60 fF, and their resistance
adds under 0.3 ps, so the wire counts as load.

The partition's constraints give setup this driver and wire
(``set_load -max -wire_load``) and keep the bare BUFx2 for hold, because the
top may drive a pin faster than its budget. The timing view of each corner
carries, as every input pin's max transition, the transition that the model
gives at that pin with its own load inside the block at that corner
(``flow/views.tcl``). The top's repair and its sign-off hold that limit, so
a long top wire gets a buffer. Read from the views of run R16a:

=========  ==========================  ============  ============  ============
level      class                       SS            TT            FF
=========  ==========================  ============  ============  ============
fce_lane   color-cache links           19 to 59 ps   12 to 37 ps   9 to 26 ps
fce_lane   south pins                  25 to 206 ps  16 to 130 ps  11 to 87 ps
fce_lane   clock                       57 ps         37 ps         26 ps
fce_order  pending-write pins          29 to 84 ps   18 to 53 ps   13 to 37 ps
fce_order  other inputs                25 to 153 ps  16 to 96 ps   11 to 66 ps
fce_order  clock                       49 ps         32 ps         23 ps
=========  ==========================  ============  ============  ============

The upper ends are pins that feed a long wire inside the block, which the
block's own repair holds under the 320 ps limit with the model driver.

The clock pins take the south pins' model, where the BUFx2 alone gave
26 ps at SS. The top's tree drives each partition's clock pin from a leaf
buffer of its own (BUFx12f, 30.4 ps at SS in release 1.2), and repair does
not buffer clock nets, so the budget is held by the tree's settings and
checked at the pin by the top's sign-off.

The flat slew of 340 ps at ``u_config.slot_stride_q[1]`` that release 1.2
read inside every lane was not the top's wire. The lane's final hold stage
had put an HB1xp67 beside the south pin, which drove 125 um of wire to the
register in the north band, and the lane alone read the same 340 ps with
the flow's extraction. That stage now repairs the slew of the nets of its
hold cells once more. On the new base one gate of stepping B's patch read
321.5 ps once routed, where placement's estimate read its net well under
the limit, so stepping B's ECO reads its new gates' nets from extraction
after the route and gives a gate over 304 ps the next size.

The top's setup margin
~~~~~~~~~~~~~~~~~~~~~~

The top's worst setup slack at SS fell from +27.0 ps in release 1.1 (R13)
to +3.3 ps in release 1.2 (R15), on ``cc2_rd_ready`` into lane 2. Between
the two runs lane 2's clock pin moved 46 ps earlier and the top's mean
arrival 51 ps earlier, a net gain of 4 ps, and the port buffer's stage grew
by 1.3 ps. The lane's setup at that pin in its view grew from 193.7 to
220.3 ps. The lane's hold repair on global routes had put a BUFx2 and an
HB2xp67, 79 ps at SS, on the port net of ``cc_rd_ready``, ahead of every
load, for the hold of one branch to ``u_fetch.read_valid_q``, so the setup
branch to ``u_fetch.request_index_q`` paid for it too. The lane alone read
that input at +34 ps against +73 ps in R13. Hold repair now leaves alone
the port nets of the lane's color-cache inputs that feed logic, and their
input buffers, and puts its delay cells on the branch that needs them. The
lane alone reads ``cc_rd_ready`` at +74 ps again.

With that cause gone, the top's worst path moves to the lanes' scan
outputs, which cross about 100 um of the top and fce_order's M7 to the
top's own scan ports with the top's 500 ps budget in functional mode. Two
things of the new layouts bound it:

* Placement pulled the driver of a lane's scan output towards the chain's
  last flop, 60 um from the pin, so the top met 18 fF of the lane's own wire
  at the pin and missed by 47.5 ps at SS. The lane now holds those drivers
  ten rows from their pins (held at the pins' own rows they left the router
  16 violations).
* Each level's budgets count from its own mean arrival, and the 5% clock
  derate on the top's branches of the tree, to a lane's pin and to the
  top's registers, costs a lane's ports 30 to 50 ps at the top that the
  lane alone does not see. Adding 25 ps to every lane budget was laid out
  once (run R16a): the lane's own setup fell to +3.6 ps and the top read
  +4.8 ps, so the budgets stay as they are.

In run R16a the top reads +13.9 ps at SS in the flow's report, on lane 2's
``scan_out[3]`` into ``scan_out[11]``, short of R13's +27.0 ps. Read the
same way, with the flow's extraction, the color-cache inputs come to
+25.8 ps or more, where R15's layout read +5.4 ps at ``cc2_rd_ready``. The lane's chains end on flops in its north
band, 100 um from the scan pins, and a chain that ends by its pin is the
next step.

Stepping B
----------

In stepping B a finished tile in which every pixel has all four samples on
one slot is marked SINGLE (10) instead of EXPANDED. Eight equality terms per
row, taken from the rewritten indices, feed one flop that accumulates over
the tile, and a second flop carries the result beside the metadata SRAMs to
the write data of the finish stage. The change is about 60 gates and two
flops. Stepping A already has the finish stage from the eliminate array to
the bank controller as a named register stage, and finishes tiles in grant
order with at most one tile waiting (DR-07), so the change is local.

In the RTL the equality terms read the rewritten row in the eliminate
array's result register (``element_row_q`` in ``lane_elim``) rather than the
row on its way in, because the path into that register has only about
150 ps of setup slack at SS on the signed-off lane. The accumulating flop
(``tile_single_q``) takes each row as it leaves for the links and restarts
after a tile's last row and on reset. The result flop (``finish_single_q``)
sits in ``lane_bank`` beside ``finish_tile_q``, is loaded on ``close_start``
with the last row's terms included, and drives the high bit of the tile's
code in the finish write data. The change is a patch in ``eco/`` that make
applies to a copy of the frozen RTL (``make eco-rtl``). Synthesis of the
patched lane gives 8,597 cells against 8,506 for stepping A, so the change
is about 90 cells with its two flops rather than 60. About 40 of them carry
the result into the write data of the 32 tile positions of both banks.

The change is made by a script on the lane's routed database. At most 300
cells per lane are added or moved, the new flops join existing clock leaves
and scan chains, and macros, clock tree, partition pins, fce_order and the
top are frozen.

.. figure:: images/fce_lane_b.final.png
   :width: 300

   Stepping B's routed lane (run R13), north up, with the 190 cells that
   the ECO adds ringed in blue: a group at the north end of the column
   between the SRAM stacks, and a column in the zone along the east edge of
   the lower metadata SRAM. Supply and signal wires are hidden
   (``make picture-b``).

Spare cells
-----------

Every level of stepping A carries spare cells in its base layers, so that a
late change can be made in the metal layers alone. Steppings B and B1 inherit
them. They stand in clusters of one mix, 20 cells and 2.35 um2 on two rows:

============  =====  =============================================
cell          count  use
============  =====  =============================================
SDFHx1        2      new register, already clocked and chained
NAND2x1       2
NOR2x1        2
INVx1         3      also the select inverter of a 2:1 multiplexer
AOI22x1       1
OAI22x1       1
AO22x1        2      2:1 multiplexer with an inverter (the kit has none)
XOR2x1        1
BUFx2         1
HB2xp67       2      hold delay, as the hold stage uses
HB4xp67       1      hold delay
TIELOx1       1      ties every gate input and the flops' D
TIEHIx1       1      for a change that needs a constant 1
============  =====  =============================================

The four clusters below the lanes' configuration pins at the top carry a
second BUFx2 (21 cells, 2.42 um2), so that one buffer can repeat a wire
along the lanes while the other drives only the short stub up to a lane
pin. Instances are named ``spare_CLUSTER_CELL_N``, and a cluster line's
extra cells are numbered on from the mix's cells of the same kind, here
``spare_lanes0_BUFx2_1``.

Only sizes that the flow's dont-use list allows are used, and the delay
cells are those that the hold stage frees for itself. We size the spare
area at about 1% of each level's cell area, since stepping B's lane sits
0.7 points under its 54% bound and every cluster counts towards the
utilization of both steppings:

=========  ========  ======  ==========  ====================================
level      clusters  cells   area        where
=========  ========  ======  ==========  ====================================
fce_lane   6         120     14.08 um2   bank controllers, eliminate array,
                                         two at the south cfg_* pins, scanner
                                         and queue, north link band
fce_order  17        340     39.91 um2   six along the tracker entries, five
                                         along the pending writes, four by
                                         the lane ports, two by the grant
                                         and lookup registers
fce_top    11        224     26.11 um2   four by the register bank and one
                                         by the AHB-Lite slave (fabric_clk),
                                         one by the descriptor and pass
                                         control, one by the metadata router,
                                         one below each lane's configuration
                                         pins
=========  ========  ======  ==========  ====================================

The scan stage places them once the first placement has put the logic in
place (``flow/spares.tcl``). Each cluster line in the level's settings names
the registers that the cluster serves by pattern, or the ports (the lane's
``cfg_*`` pins), and how many clusters serve them; the registers that match
are cut along the longer side of their extent into that many slices of equal
count, and a cluster goes on the nearest free rows to each slice's centre,
clear of macro halos, blockages and the sparse zone that stepping B uses. We
put them where late changes are likely: along the lane's metadata write
path and bank controllers, beside the configuration inputs, and by the
register bank, descriptor and metadata router of the top, and below each
lane's configuration pins, 6 um below the lane so that a metal-only route
can reach them, where a new lane input needs a driver for its long wire. A metal-only change reaches about 20 um on M2 to M5 without
costing a timing path anything that matters at 1 GHz, which is about the
spacing of the clusters inside each group.

The anchors come from the scan stage's first placement, which is not timing
driven. The global stage then places every cell again from the start, on a
netlist with 3,722 port buffers more, and left to itself it puts the top's
register bank, AHB-Lite slave and pass control 30 to 47 um east (the means
of their registers). Timing does not cause the move, since a placement that
was not timing driven moved them the same way and one that started from the
scan stage's places kept them. Two other fixes failed. Spares placed after
the timing-driven placement took stepping B's lane to 54.3% utilization and
the top's setup slack at SS to -6.5 ps, and placing the logic again around
fixed clusters gave -7.4 ps in the lane and -51.3 ps in the top.

We therefore hold the groups that the top's ``spare_regions`` names (the
register bank, the AHB-Lite slave and pass control) in placement regions
during the global placement. The scan stage makes one inclusive region for
each group, the extent of its registers as the first placement put them,
counting only the registers within ``spare_region_margin`` (40 um) of the
group's anchors. The margin comes from pass control, whose flops around the
register bank lie within 37 um of its anchor, while its 34 flops by the
lanes' done and status pins lie 74 um and more away and stay free. The
place stage removes the regions before legalization, because the legalizer
keeps every other cell out of a region, even an inclusive one, and would
push the groups' logic away from them. The lanes and fce_order have no
regions.

Each cluster must lie within 20 um, in x plus y, of the centre of its slice
on the final layout, with the registers cut again as the scan stage cuts
them (a partition pin counts where it is, so the clusters below the lanes
read 6 um). The spare inventory reads these distances from the final DEF
and fails otherwise. Every cluster of every level meets the rule, so it
judges all of them, not only the three groups at the top. A top layout from
the spare-anchor change, against release 1.2's, in the flow's report after
extraction:

=================================  ======================  ======================
figure                             release 1.2             spare-anchor change
=================================  ======================  ======================
registers0 to 3 from their slices  60.3, 58.0, 54.7, 50.0  14.5, 14.1, 13.9, 12.8
ahb from its slice                 35.6                    4.7
pass from its slice                43.0                    12.6
farthest other cluster             router, 7.7             router, 9.4
setup at SS, func / shift          +5.3 / +653.9 ps        +11.0 / +663.1 ps
hold at FF                         +13.4 ps                +11.9 ps
utilization                        9.0%                    9.2%
spare cells                        220, 25.82 um2 (1.23%)  224, 26.11 um2 (1.21%)
router violations                  0                       0
=================================  ======================  ======================

Distances are in um, slack from the functional mode unless the shift mode
is named. The worst setup and hold paths stay the color-cache
inputs into the lanes, whose budgets count from the top's mean clock
arrival. Hold at FF stays over the final margin of 8 ps. The lanes and
fce_order are unchanged, so stepping B's lane stays at 53.2%.

* Gate inputs sit on the cluster's own tie-low cell and gate outputs are
  open. Spare gates and tie cells are fixed and dont_touch, so no repair
  resizes, moves or buffers them.
* Spare flops are fixed but not dont_touch, because the clock tree builder
  stops on a dont_touch flop (SP-01). Each one's clock pin is on the clock
  of the logic beside it, fabric_clk beside the register bank and core_clk
  elsewhere, so the tree builder puts it on a leaf of that logic. Its scan
  enable is on scan_en, its D is tied low, and the scan stage stitches it
  into its clock's chain by place with the other flops of that clock. A
  later change rewires only D and the output, and edits no chain or clock
  (SP-02). The chains grow by the spare flops, which scan shift counts.
* The inventory of every level, read from the final layout, is in the
  integration note, section Spare cells.

Stepping B1
-----------

Stepping B1 adds EXPAND_ONLY (FORMAT[1]) to each target, as the interface
note gives it. The RTL change is ``eco/stepping_b1.patch``, which make
applies after stepping B's patch (``make eco-b1-rtl``). In the lane it is a
register and one term: ``expand_only_q`` takes ``cfg_expand_only`` every
cycle, as the lane's other ``cfg_*`` inputs are taken one cycle after
``pass_start``, and ``finish_single_q`` loads ``close_single &
!expand_only_q``. The top changes the input only between passes, when no
tile closes, so the register holds the pass's value wherever close_single is
read; the bench's EXPAND_ONLY cases, both orders and the write during a pass
included, pass on it. In the top it is four fabric registers for the bit,
its read-back, the version field of the ID register, one more bit in the
held descriptor and one in the core's descriptor, and the new lane input.

B1 is a metal-only revision of stepping B. No cell is added, removed, moved
or resized, fill included, and the outline and clock tree are stepping B's.
A script on stepping B's routed database finds by query the cells that the
change needs, takes free spare cells of the right kind nearest to them,
connects them, and lists the nets that it touches. A spare gate is free
while its output is open, and a spare flop while its D input is on its
cluster's tie-low net. A gate that is taken keeps its place and its
dont_touch, and the B1 pictures ring every spare that is no longer free.
The touched nets lose their wires. A second session, read from the DEF,
holds every other net as special wiring, so that the router routes the
touched nets alone and can move no neighbour and no clock trunk (SP-04),
and their new wires are spliced into stepping B's DEF
(``eco/held_route.py``).

In the lane (``eco/b1_lane.tcl``) the free spare flop nearest the new pin,
in a config cluster on a core-clock leaf and in a chain, becomes
``expand_only_q``: its D takes the pin through two spare HB4xp67 delay
cells of the config clusters, and its QN, which already drives the next
scan input, gains the config cluster's spare BUFx2, which drives the 90 um
up the lane. The SINGLE flop's D input is an AND-OR gate whose load term
reads close_start through an inverter; a spare AO22 by that gate takes
close_start and the buffered QN, its other pair left on the tie-low net,
and replaces close_start there. The new pin goes on the M3 track (M5 if no
M3 track serves) of the south pin region nearest the middle of the
``cfg_*`` pins that has three free tracks on each side and no wire within
spacing, neither of the lane nor of the top below any copy of the lane, so
that the top can reach it. The change touches ten nets.

The hold budget of ``cfg_expand_only`` (SP-03) runs from the top's
descriptor register through the top's wires to the lane pin, and in the
lane to ``expand_only_q``. The lane's input budget takes the arrival from
the mean clock of the lane's port registers, and the spare flops' leaves by
the config pins arrive about 48 ps after that mean at SS. Straight from the
pin the path missed hold by 63.2 ps at SS and 38.1 ps at FF; the two spare
delay cells mend it with spare cells alone, and the lane's worst hold stays
that of stepping B (+41.2 ps SS, +16.4 ps FF at the flow's report). The pin
loads the top with a delay cell's input and a few micrometres of wire.

The top's part is written by hand over stepping B's registers
(``eco/b1_top_delta.sv``): the four EXPAND_ONLY registers with their write
and reset, the held and core descriptor bits, the read-back, the version
field and the lane input, each in terms of the registers, clock-gate
enables and read-multiplexer bits of the routed top, which a map names by
query (``eco/b1_top_map.txt``). Each line of the map gives a port of the
change and its place. An input is the net on a routed cell's pin, an input
port or a new register, and an output is the data of a new register, with
a routed register whose clock it takes, or the net that rewired pins take.
Synthesis maps the change onto the kinds of gate that the spare clusters
hold, and every gate whose output a net of the routed top already
carries, on 65,536 random patterns, is taken from the routed top instead
(``scripts/delta_patch.py``). The decodes that the change
needs are kept apart in the hand-written RTL for that reason. The result is
57 gates and six registers, with 18 nets of the routed top reused, and it
fits the top's eleven clusters, with four spare buffers below the lanes for
the new lane input. A first try that copied the cones of a new
synthesis of the whole patched RTL needed 61 gates of any kind, 119 once
mapped onto spare kinds, because the new synthesis builds the read
multiplexer's bit 1 anew.

The patch needs 19 NOR2, and the seven clusters by the register bank, the
AHB-Lite slave, the pass control and the metadata router hold 14. Taken
from the clusters below the lanes, the other five sat 80 to 156 um from
the logic that they join, and the sign-off command found the slew of four
of their inputs over the limit (636 ps against 320 at SS) on wires that
ran from lane 0 to lane 2 and back. Each patch gate now goes by the spares
already taken for the gates that drive it, and a NOR2 or NAND2 may take an
AOI22 or OAI22 spare over 10 um nearer, with one input of each pair on its
cluster's tie-high or tie-low net; the five NOR2 are AOI22 by the register
bank, the pass control and the metadata router, and no changed net runs
more than 80 um from its driver. With the clusters below the lanes right
against the lanes, where the top's wires into each lane's south pins crowd
their pins, the held route ended with seven violations; 6 um lower, it
routes clean. The lane pin must also sit on a track that is clear of the
top's own wires below every copy of the lane (``eco/top_edge.py``), and
such a track exists only as the top happens to route (one top layout left
none).

The new lane input crosses the top from the core descriptor bit by the pass
control to four lanes 78 um apart. Each gate of the patch takes the free
spare nearest the cells and new registers that it reads, and where a gate
drives partition pins of which one is over 60 um away, every one of those
pins gets the spare BUFx2 below it, chained from the nearest lane out, so
that the gate's own wire ends at the first buffer. With the lane's input
read straight by its gate 90 um up the lane, each lane pin loaded the top
with 29 fF and the path to lane 3 arrived 628 ps late at SS; with a buffer
at the lane pin instead, 70 ps late, since four spare buffers in a row
across 235 um take 460 ps at SS. With ``expand_only_q`` beside the pin the
path ends at a register, and the B1 top's worst setup at SS is that of the
other paths (+6.7 ps at the flow's report, with the B1 lane's views).

Verification
------------

* Two Murphi models check the tracker's messages and its pipeline for
  ownership, data, order and deadlock (``make model``).
* A reference model in SystemVerilog gives the rewrite of every pixel, the
  addresses, the scanner's choice of tiles and the metadata after a pass.
* One self-checking top-level testbench, written from the interface note,
  models the color cache, the draw pipeline and an AHB-Lite master. Its runs
  cover the all-dirty workload at 64 bpp, which prints the figure
  ``pixels_per_cycle``, partly dirty targets at 32 bpp, draws that collide
  with the pass, every case of the design review, each reset alone in
  mid-traffic and an access in the first cycle after each reset.
* The project's own scripts cover a scan shift through every chain, a
  four-state simulation in which no control output is unknown after reset,
  flat timing across the hierarchy, utilization, the SLVT share and the
  floorplan rules.
* ``tb/faults.sh`` plants one fault for each of the testbench's later checks
  in a copy of the RTL and expects the run of that check to fail with its
  message. It is run from the project's root as ``sh tb/faults.sh [WORK_DIR]``
  (``build/tb_check/faults`` by default) after ``make eco-rtl eco-b1-rtl``,
  which ``make bench-faults`` does first, and ends with ``BENCH FAULTS PASS``.

Project scripts
~~~~~~~~~~~~~~~

Each script is called by its make target. What neither the target nor the
code shows is noted here.

================================  ==============================================
script                            notes
================================  ==============================================
``scripts/signoff_step.sh``       Runs one step of ``make signoff``, logs it in
                                  ``build/signoff/logs`` and adds one line to
                                  ``build/signoff/summary.txt``. It always
                                  exits 0, so that the later steps run, and a
                                  step whose prerequisites did not pass is
                                  recorded as FAIL without running.
                                  ``make signoff`` fails on any line that is
                                  not PASS.
``scripts/hierarchy_clocks.tcl``  Reads the final netlists flat, each level
                                  with its own ``final.func.spef``. The caller
                                  names the lane's netlist and parasitics and
                                  the top's folder, so that every stepping can
                                  be read. fce_order is always stepping A's.
``scripts/flat_timing.tcl``       Takes its inputs from the environment that
                                  ``make flat-timing`` sets, and reads
                                  fce_order from ``build/fce_order``. Each
                                  session fails on a setup or hold miss and on
                                  any pin over Liberty's max transition or max
                                  capacitance, and lists the violators in its
                                  summary. Fanout has no limit and is only
                                  noted.
``scripts/compare_clocks.py``     Holds the ``clocks.CORNER.summary`` files of
                                  one stepping to another's. A metal-only
                                  revision adds no register and edits no clock
                                  net, so every level must keep its register
                                  count and its earliest, latest and mean
                                  insertion within the bound. A missing file,
                                  corner or level, or a line not understood,
                                  fails.
``scripts/*_faults.sh``           Plant their faults one at a time in copies of
                                  real results, and fail when a fault is not
                                  planted or not caught.
                                  ``check_targets_faults.sh`` copies the final
                                  DEFs and sign-off reports of fce_lane and
                                  fce_top, so it runs after their sign-off
                                  runs.
``scripts/floorplan_rules.toml``  The targets of sections Floorplan and Scan and
                                  clock gating, utilization as defined there,
                                  for the floorplan and target checks.
``scripts/supply_map.py``         Compares the current under each supply pin
                                  piece of an abstract with an equal share per
                                  piece.
================================  ==============================================
