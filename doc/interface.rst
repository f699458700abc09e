Milksnake-FCE interface
=======================

The fast-clear eliminator (FCE) of one render backend finds every tile of a
4x MSAA target that a fast clear left CLEARED, rewrites its fragment mask so
that the clear color sits in each pixel's lowest free fragment slot, writes
that color, and marks the tile EXPANDED. This note gives what is seen at the
ports and registers of every level, fully enough to verify the block from.
The plan (Milksnake-FCE plan) gives the structure behind it.

Conventions
-----------

* A transfer on a valid/ready link happens at a rising clock edge at which
  both valid and ready are high. Once valid is high it stays high, with its
  payload unchanged, until the transfer. Ready may rise and fall at any time.
* A link marked *credit* has no ready. Its receiver always accepts, and the
  sender keeps within a stated number of outstanding items.
* "Cycle n after a transfer" counts rising edges of the same clock. The
  transfer edge is cycle 0.
* A tile address is ``{target[1:0], tile_y[6:0], tile_x[6:0]}`` (16 bits).
  The lane of a tile is ``tile_x[1:0]``. A tile index is
  ``t = {tile_y, tile_x}`` (14 bits).
* Every multi-bit field is little-endian (bit 0 is the least significant).

Data formats
------------

Tile states
~~~~~~~~~~~

=========  ====  ===================================================
state      code  meaning
=========  ====  ===================================================
EXPANDED   00    fragment mask and colors are complete
CLEARED    01    fast-cleared; the block eliminates it (dirty)
SINGLE     10    complete, one fragment per pixel (steppings B and B1)
reserved   11    never written by the block, treated as clean
=========  ====  ===================================================

A metadata word holds the 32 tiles of one tile row that belong to one lane.
The tile with ``tile_x[6:2] = k`` uses bits ``[2k+1:2k]``.

SINGLE describes the tile as the block left it. Resolve may skip a SINGLE
tile only if no draw to that target was accepted since the START of the pass
that wrote that code. Otherwise it must treat SINGLE as EXPANDED, because
nothing in the block changes SINGLE back when a later draw adds fragments. A
later pass leaves an earlier pass's SINGLE tiles as they are.

Fragment mask
~~~~~~~~~~~~~

A pixel has 16 bits. Sample ``s`` (0 to 3) uses bits ``[3s+2:3s]``. Index 0
to 3 names a fragment slot. An index with bit 2 set (4 to 7) names the clear
slot. Bits ``[15:12]`` are kept unchanged. One 128-bit beat is one tile row of
8 pixels (pixel ``p`` in bits ``[16p+15:16p]``), so a tile is 8 beats.

For each pixel the eliminate step computes:

* clear samples: the samples whose index has bit 2 set;
* used slots: the set of ``index[1:0]`` over the samples whose bit 2 is clear;
* the free slot ``f``: the lowest slot not used. A pixel with a clear sample
  has at most three used slots, so ``f`` always exists.

A pixel with no clear sample is unchanged. A pixel with clear samples gets
index ``{1'b0, f}`` in every clear sample, its pixel-mask bit set, and slot
``f`` in the color beat.

Addresses
~~~~~~~~~

Addresses are byte addresses, 32 bits, and wrap modulo 2^32. The surface
pitch is fixed at 128 tiles. For tile index ``t`` and row ``r`` (0 to 7):

* fragment-mask beat: ``FMASK_BASE + 128*t + 16*r``;
* color beat, fragment slot 0: ``COLOR_BASE + (64*t + 8*r) * B``, where
  ``B`` is 4 at 32 bpp and 8 at 64 bpp;
* pixel ``p`` of a color beat is written at
  ``address + p*B + slot[p] * (SLOT_STRIDE << 16)``.

Ports of fce_top
----------------

Budgets are counted from the mean clock arrival at the port registers. Every
input has a driver of BUFx2_ASAP7_75t_R and every output a load of 10 fF.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  =====  ==========================================
port             dir    width  function
===============  =====  =====  ==========================================
core_clk         in     1      core clock, 1.0 GHz (10 ns in shift mode)
fabric_clk       in     1      AHB-Lite clock, 500 MHz, asynchronous
core_rst_n       in     1      core reset, asynchronous assertion
fabric_rst_n     in     1      fabric reset, asynchronous assertion
scan_en          in     1      shift enable, also the clock gates' test enable
test_mode        in     1      bypasses the reset synchronizers
scan_in          in     24     chain inputs
scan_out         out    24     chain outputs
===============  =====  =====  ==========================================

Chains 0 to 15 belong to the lanes (chain ``4n + c`` is chain ``c`` of lane
``n``), 16 to 20 to fce_order, 21 and 22 to the top's core logic and 23 to
the top's fabric logic.

AHB-Lite slave (fabric_clk, 0.9 ns in and out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  =====  ==========================================
port             dir    width  function
===============  =====  =====  ==========================================
ahb_hsel         in     1      slave select
ahb_haddr        in     12     byte address within the register window
ahb_htrans       in     2      IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite       in     1      write when high
ahb_hsize        in     3      must be 2 (word)
ahb_hwdata       in     32     write data
ahb_hready       in     1      bus ready (the selected slave's HREADYOUT)
ahb_hreadyout    out    1      this slave's ready
ahb_hresp        out    1      0 OKAY, 1 ERROR
ahb_hrdata       out    32     read data
===============  =====  =====  ==========================================

Color-cache links (core_clk, 0.4 ns in and out), lane n = 0 to 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has its own color-cache channel. The block's ports ``ccN_*`` are
joined to lane N's ports ``cc_*`` by wires and port buffers only.

==================  =====  =====  =======================================
port                dir    width  function
==================  =====  =====  =======================================
ccN_rd_valid        out    1      fragment-mask read request
ccN_rd_ready        in     1
ccN_rd_addr         out    32     beat address
ccN_rdata_valid     in     1      read data, in request order
ccN_rdata_ready     out    1      high whenever the lane is out of reset
ccN_rdata           in     128    one tile row of the fragment mask
ccN_wb_valid        out    1      fragment-mask write-back
ccN_wb_ready        in     1
ccN_wb_addr         out    32     beat address, as read
ccN_wb_data         out    128    rewritten row
ccN_col_valid       out    1      color write
ccN_col_ready       in     1
ccN_col_addr        out    32     address of the row in fragment slot 0
ccN_col_data        out    512    eight copies of the clear color
ccN_col_slot        out    16     2-bit fragment slot per pixel
ccN_col_mask        out    8      pixels to write
ccN_col_stride      out    16     SLOT_STRIDE of the pass, static
ccN_col_format      out    1      FORMAT of the pass (1 for 64 bpp), static
==================  =====  =====  =======================================

The color cache returns exactly one read-data beat for each accepted read
request, in request order, at least one cycle after the request. The lane
never has more read requests outstanding than it has tile-buffer room for,
so it holds ``ccN_rdata_ready`` high out of reset. The data fields of the
color beat are static during a pass: ``ccN_col_data`` holds the 64-bit clear
color in each 64-bit pixel lane (at 32 bpp the cache writes the low 32 bits),
``ccN_col_stride`` holds the target's SLOT_STRIDE and ``ccN_col_format`` its
FORMAT, which gives the pixel size ``B``.

The color cache must give these guarantees, on which the tracker relies:

* A read returns every draw write to that address that retired before the
  read request was accepted.
* An accepted write-back or color beat is ordered ahead of every draw write
  to the same tile whose allocate is transferred after the beat was
  accepted.
* Every beat accepted before core_rst_n falls is completed.

Within a row the color beat comes first. The write-back beat of a row is
offered only after that row's color beat was accepted (or at once if the row
has no changed pixel), so a rewritten fragment mask never points at a slot
that was not written. Both links still carry one beat per cycle.

Pending-write stream (core_clk, 0.5 ns in, 0.55 ns out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  =====  ==========================================
port             dir    width  function
===============  =====  =====  ==========================================
pw_valid         in     1      allocate or retire
pw_ready         out    1      low only in reset
pw_data          in     24     ``{op, id[6:0], tile[15:0]}``, op 1 allocate
pw_resp_valid    out    1      answer to an allocate
pw_resp_busy     out    1      the allocate was refused
===============  =====  =====  ==========================================

Metadata update port (core_clk, 0.45 ns in and out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  =====  ==========================================
port             dir    width  function
===============  =====  =====  ==========================================
md_valid         in     1      read or update one metadata word
md_ready         out    1
md_write         in     1      1 update, 0 read
md_addr          in     11     ``{target[1:0], tile_y[6:0], lane[1:0]}``
md_data          in     64     the 32 tile states of that word
md_rvalid        out    1      read data, one cycle, no ready
md_rdata         out    64     the word read
===============  =====  =====  ==========================================

The fast-clear logic of the draw side writes metadata here, and resolve reads
it. An update replaces the whole word. Requests are carried out in the order
in which they are accepted, and each read returns one ``md_rvalid`` cycle, in
order, with the word as every earlier request left it. The requester must
take read data in the cycle it is valid. The top keeps at most one read
outstanding, and later requests wait behind it. With no pass running,
updates flow at one per cycle while successive updates go to different lanes
and at least one per 3 cycles to a single lane, and a read with no request
ahead of it is answered within 10 cycles.

Pending-write stream
--------------------

The draw pipeline owns write ids 0 to ``TRACKER_ENTRIES - 1`` (the ID
register reports the number). It allocates an id before a draw write to a
tile and retires it once the write has landed in the color cache.

* Each allocate is answered by ``pw_resp_valid`` high for one cycle, exactly
  two cycles after its transfer, with ``pw_resp_busy`` telling whether it was
  refused. ``pw_resp_valid`` is never high in any other cycle.
* An allocate is refused if its tile is under elimination, that is, a lane
  has offered the tile to the tracker and not yet finished it.
* After a refusal, every later allocate is refused, whatever its tile, until
  the refused id is allocated again. The draw pipeline must replay refused
  allocates in their original order. The replayed allocate is judged
  normally and can be refused again.
* A refused allocate is not recorded. Its id stays the draw pipeline's.
* The draw pipeline treats every allocate that it transferred after a
  refused one, up to the replay of the refused id, as refused, whether or
  not its answer has arrived, because the tracker is bound to refuse it. It
  transfers no new allocate while any of its allocates is refused or still
  owes such an answer, and replays them oldest first, each with its own id
  and tile. A replay is transferred only after the answer to that write's
  previous transfer. Without this, a new allocate could pass a younger
  refused allocate to the same tile.
* A retire is never refused and gets no answer. ``pw_ready`` is high in every
  cycle out of reset, so a retire never waits behind a refused allocate.
* A retire of an idle id, an allocate of an id in use, and any id of
  ``TRACKER_ENTRIES`` or more set ERROR.PW_PROTOCOL and are otherwise
  ignored. Such an allocate is answered not busy and never starts a replay,
  also during a replay.
* A retire can be transferred one or two cycles after the allocate of its
  own id, that is before that allocate's answer or in the cycle of the
  answer. The tracker judges it after the allocate, in stream order. If the
  allocate is answered not busy, the retire clears the write that the
  allocate recorded, as a retire after the answer would, and the tile is
  free again. If the allocate is refused, the id is idle when the retire is
  judged, so the retire sets ERROR.PW_PROTOCOL and is otherwise ignored, and
  the refused allocate must still be replayed.
* While the tracker holds a pending write to a tile, no lane reads that tile,
  so the eliminator never works on a tile with a draw write in flight.

Eliminate pass
--------------

Software writes the target's descriptor registers and then CTRL with START
and the target number. The pass, at the core clock:

1. The core takes the descriptor that the CTRL write copied, and waits until
   every metadata update accepted before it has reached the metadata banks.
   From then until the pass ends, requests to the active target are held in
   the metadata pipeline (see Collisions).
2. Each lane reads its metadata words of the target, tile rows 0 to
   ``HEIGHT - 1``, and takes every CLEARED tile with ``tile_x < WIDTH``.
3. For each such tile the lane waits for the tracker's grant, reads the 8
   fragment-mask beats, writes back 8 rewritten beats, and sends a color beat
   for every row with at least one changed pixel. Tiles of one lane are
   finished in the order in which they were granted.
4. Once the tile's last write-back and color beats are accepted at the lane's
   ports, the lane writes EXPANDED into the tile's metadata.
5. The pass ends when every lane has finished every tile.

Within a lane the read requests, write-back beats and color beats of one
tile appear in row order, and the beats of different tiles do not
interleave on a link. No tile is read twice in one pass. A second pass over
the same target finds no CLEARED tile.

Throughput
~~~~~~~~~~

With every tile dirty at 64 bpp, every link ready in every cycle and a fixed
read latency, each lane finishes one tile every 8 cycles. The testbench
measures ``pixels_per_cycle`` as the pixels changed by color beats accepted
between the first and the last accepted color beat of the pass, inclusive,
divided by the number of cycles in that window. The requirement is at least
28.

Single-fragment tiles (stepping B)
----------------------------------

The two steppings differ only in the code that step 4 of the eliminate pass
writes. Stepping B writes SINGLE (10) when every pixel of the finished tile
ends with one fragment, and EXPANDED (00) otherwise. Stepping A always
writes EXPANDED. Beats, done, counters and registers are the same in both,
and so is the ID register, so software cannot tell steppings A and B apart
from the block.

A pixel ends with one fragment when the four sample indices of its
written-back value are equal. Bit 2 of every written-back index is 0, so this
compares ``index[1:0]`` of samples 0 to 3. Bits ``[15:12]`` take no part. A
pixel with no clear sample is judged on its indices as read, because it is
written back unchanged. A clear sample is rewritten to a slot that no other
sample of the pixel uses, so a pixel ends with one fragment in exactly two
cases:

* every sample is on the clear slot, and all four become slot 0;
* no sample is on the clear slot, and the four indices are already equal.

================  ================  =========
indices as read   written back      fragments
================  ================  =========
0, 0, 0, 0        0, 0, 0, 0        1
2, 2, 2, 2        2, 2, 2, 2        1
4, 4, 4, 4        0, 0, 0, 0        1
4, 5, 6, 7        0, 0, 0, 0        1
0, 1, 0, 0        0, 1, 0, 0        2
1, 1, 4, 1        1, 1, 0, 1        2
0, 4, 0, 0        0, 1, 0, 0        2
================  ================  =========

The tile is SINGLE when all 64 pixels of its eight write-back beats end with
one fragment. The lane judges each row as it leaves the eliminate array, in
row order, and keeps one running result for the tile. A tile in which every
sample is on the clear slot is therefore SINGLE, and a tile in which any
pixel mixes the clear slot with a fragment slot is EXPANDED.

The result belongs to the tile whose beats it was formed from:

* Tiles of a lane finish in grant order, and at most one finished tile waits
  for its metadata write, because the eliminate array holds a tile's last
  row until that write is done. While tile N-1 waits (for example under
  backpressure on the color link), the rows of tile N that leave meanwhile
  never change the code written for N-1, and N's result is complete only
  when its own last row leaves.
* A core reset with a tile half done leaves that tile CLEARED (section
  Resets), and the first tile after the reset is judged from its first row
  alone. A tile whose metadata write was made before the reset keeps SINGLE
  or EXPANDED as written.
* SINGLE describes the tile at its done. A draw accepted after the done,
  even while the pass still runs, can add fragments without changing the
  code, so resolve counts draws from the START of the pass that wrote the
  code (section Tile states).
* The scanner treats SINGLE as clean, so a second pass over the target finds
  no CLEARED tile in either stepping.

Expand-only targets (stepping B1)
---------------------------------

Stepping B1 is stepping B with one more bit in each target's FORMAT
register. FORMAT[1], EXPAND_ONLY, resets to 0. A pass whose descriptor was
copied with EXPAND_ONLY set writes EXPANDED (00) for every tile that
stepping B would mark SINGLE (10), so with the bit set the pass leaves the
metadata exactly as stepping A does. With the bit clear, the pass writes
SINGLE and EXPANDED as stepping B does. Beats, done, counters and the other
registers are the same in all three steppings. The ID register's version
field reads 2 in stepping B1 and 1 in steppings A and B, so software can
tell whether EXPAND_ONLY exists. In steppings A and B, FORMAT[1] is an
unused bit: it reads 0 and a write to it is ignored.

EXPAND_ONLY is part of the target's descriptor, like FORMAT[0]:

* A CTRL write with START copies it with the rest of TARGET's descriptor,
  as it stands after every earlier write. A FORMAT write that completes
  before the CTRL write's data phase, back to back included, reaches the
  pass.
* A FORMAT write after that CTRL write, while the pass runs, changes the
  register at once (a read returns the new value) but not the running
  pass. The next accepted START over that target copies the new value.
* A refused START (BUSY, or a handshake still open) copies nothing, so the
  running pass keeps the value that its own START copied. A START that is
  dropped by a core reset starts no pass.
* The bit selects the code of each tile as the lane finishes it. A tile
  that stepping B would judge SINGLE is written EXPANDED, and every other
  tile is written as in stepping B.

Each reset alone:

* fabric_rst_n returns FORMAT[1] of every target to 0 with the rest of the
  register bank. The core's copy is unaffected, so a running pass finishes
  with the value that its START copied. A FORMAT access in the first cycle
  after fabric_rst_n rises is held with HREADYOUT low until the fabric logic
  has left reset, as every access is (section First cycle after a reset), and
  then completes normally. A FORMAT write that is in progress when
  fabric_rst_n falls is abandoned, so the register reads 0 after the reset.
* core_rst_n leaves FORMAT[1] unchanged, because the fabric registers keep
  their values, and a FORMAT write during a core reset is taken with OKAY
  (only CTRL writes get ERROR). The pass in progress is abandoned as in
  stepping B, and the next pass uses the value that its own START copies.

Registers
---------

The register window is 4 KB. Every transfer has one wait state (the data
phase takes two cycles). Every access is taken as a word access:
``ahb_hsize`` and ``ahb_haddr[1:0]`` are ignored. A read of an unmapped
address returns 0, and a write to it or to a read-only register is ignored,
both with OKAY.

==========  ===========  ======  ==========================================
offset      name         access  fields
==========  ===========  ======  ==========================================
0x000       ID           R       [31:16] 0x4643, [15:8] version (1 in
                                 steppings A and B, 2 in B1),
                                 [7:0] TRACKER_ENTRIES
0x004       CTRL         W, R    [0] START (reads 0), [5:4] TARGET
0x008       STATUS       R       [0] BUSY, [1] CORE_IN_RESET,
                                 [5:4] ACTIVE_TARGET
0x00C       ERROR        R, W1C  [0] START_REFUSED, [1] START_DROPPED,
                                 [2] PW_PROTOCOL, [3] CTRL_IN_RESET
0x010       TILES        R       tiles eliminated by the last pass
0x014       PIXELS       R       pixels changed by the last pass
0x018       CYCLES       R       core cycles of the last pass
0x01C       REFUSED      R       allocates refused since core reset
0x100+32t   CLEAR_LO     R, W    clear color [31:0] of target t
0x104+32t   CLEAR_HI     R, W    clear color [63:32]
0x108+32t   FMASK_BASE   R, W    fragment-mask base address
0x10C+32t   COLOR_BASE   R, W    color base address
0x110+32t   SLOT_STRIDE  R, W    [15:0] fragment-slot stride in 64 KB
0x114+32t   SIZE         R, W    [7:0] WIDTH, [23:16] HEIGHT, in tiles
0x118+32t   FORMAT       R, W    [0] 1 for 64 bpp, 0 for 32 bpp,
                                 [1] EXPAND_ONLY (stepping B1 only)
==========  ===========  ======  ==========================================

Unused bits read 0. All fabric registers reset to 0 on fabric_rst_n. A
WIDTH or HEIGHT above 128 acts as 128, and 0 gives a pass with no tile.
TILES, PIXELS and CYCLES are cleared when the core takes a START and count
that pass. REFUSED wraps at 2^32. All four are cleared by core_rst_n.
Between passes ACTIVE_TARGET is free. The four counters,
STATUS.ACTIVE_TARGET, the end of a pass, ERROR.PW_PROTOCOL and a
START_REFUSED set by the core reach the registers by the status snapshot,
which runs continuously while the core is out of reset, so a read can lag
the core by up to 16 fabric cycles. After a fabric reset the counters and
ACTIVE_TARGET read 0 until the first snapshot arrives. During a core reset
the counters keep their values, and the first snapshot after it shows them
cleared.

CTRL
~~~~

A write with START set starts a pass on TARGET unless one of these holds:

* STATUS.BUSY is 1, or the previous START has not completed its handshake:
  the START is refused, ERROR.START_REFUSED is set and nothing else changes,
  the copied descriptor included. The response is OKAY.
* STATUS.CORE_IN_RESET is 1 in the address phase: the response is ERROR (two
  cycles, as AHB-Lite defines), ERROR.CTRL_IN_RESET is set and nothing else
  changes. This holds for every CTRL write, with or without START, because
  the response is decided before the write data arrive.

An accepted START copies TARGET's descriptor and clear color, as they stand
after every earlier write, into a held register that the core takes. Writes
to the descriptor registers after it do not reach the running pass.
STATUS.BUSY reads 1 from the end of the CTRL write, and stays 1 while the
START handshake is open and until a status snapshot taken after the core
took the START shows the pass ended. A START that reaches the core while a
pass runs is refused by the core and sets START_REFUSED, and the running
pass goes on.

Errors
~~~~~~

ERROR bits are sticky and cleared by writing 1. An event on the same edge as
the clearing write wins, so the bit stays set. START_DROPPED is set when
CORE_IN_RESET rises while a START handshake is open or BUSY reads 1: the
START or the pass is then lost. PW_PROTOCOL is set by a bad id on the
pending-write stream.

Resets
------

Each reset is asserted asynchronously and released through two flops of its
own clock. In test mode the pin itself is used, and the reset timings below
hold with test_mode low.

core_rst_n alone
~~~~~~~~~~~~~~~~

core_rst_n is the render backend's core reset, so the draw pipeline, the
color-cache channels and the metadata requester are reset with it, and they
drive no valid and no ready from the first core edge after it falls. A
transfer at that edge counts as one made before the fall, and the color cache
completes such a beat. The block's core logic enters reset within 4 core
cycles after core_rst_n falls, and from then until it leaves reset every
core-side output valid and ready is low, so no core port accepts a transfer
while the logic behind it is in reset. core_rst_n must stay low for at least
8 fabric cycles. Every part of the core logic leaves reset on the same edge,
4 to 5 core cycles after core_rst_n rises.

* A pass in progress is abandoned. Tiles under elimination stay CLEARED,
  because the metadata banks keep their contents, unless every beat of the
  tile had been accepted and its metadata write was made, in which case the
  tile is EXPANDED and complete. The rows of a CLEARED tile are either
  unchanged or rewritten with the color in place, because a row's color beat
  is accepted before its write-back, so a later pass completes them.
* The tracker forgets every pending write and every refusal.
* No read data owed before the reset arrives after it.
* The fabric registers keep their values. STATUS.CORE_IN_RESET reads 1 from
  at most 3 fabric cycles after core_rst_n falls until 4 to 6 fabric cycles
  after it rises. While it reads 1, STATUS.BUSY reads 0, a START not yet
  taken by the core is dropped (ERROR.START_DROPPED) and a CTRL write gets an
  ERROR response. All fabric logic sees the flag change on one edge.
* A CTRL write whose address phase falls within the 3 fabric cycles after
  core_rst_n falls can still get OKAY. Its START is then dropped as above.
* An error event that has not reached the registers when core_rst_n falls is
  either lost or sets its bit once, from a snapshot that the fabric takes
  before CORE_IN_RESET reads 1.
* The core takes a START only on a request that it has seen low since it
  left reset, so a request that was open across the reset never starts a
  pass.
* Metadata updates accepted before the reset and not yet written are lost,
  and a metadata read in flight returns no data.

fabric_rst_n alone
~~~~~~~~~~~~~~~~~~

fabric_rst_n is also the AHB-Lite HRESETn, so the master drives IDLE while it
is low, and a transfer in progress when it falls is abandoned by both sides.
The register bank returns to its reset values. An error event on its way when
fabric_rst_n falls is either lost or sets its bit once after the reset. The
core's copy of the descriptor and a running pass are unaffected, and the pass
completes. A START whose handshake is open when fabric_rst_n falls either
runs or is dropped, and the order is free. The held descriptor register has
no reset, so a pass that runs uses the descriptor written with that START.
After the fabric reset, STATUS.BUSY reads 1 and every START is refused until
the second status snapshot taken after the reset has arrived, unless
CORE_IN_RESET reads 1, which always makes BUSY read 0. BUSY then follows that
snapshot. The first snapshot after the reset may have been captured before
the fabric logic left reset, so BUSY waits for the second.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

* Core: pw_ready and md_ready rise some cycles after core_rst_n rises. A
  transfer in the first cycle with ready high is accepted normally.
* Fabric: ahb_hreadyout is high while fabric_rst_n is low, and ahb_hresp is
  OKAY from the first fabric edge at which it is low (the second at
  power-up), also when it falls in an ERROR response, until a transfer after
  the reset is answered ERROR. A transfer whose address phase falls in the
  two fabric cycles after fabric_rst_n rises, before the fabric logic has
  left reset, is held with HREADYOUT low until it has (at most 3 fabric
  cycles), and then completes normally. The address-phase registers and
  the HREADYOUT register are left out of the synchronized reset for this.

Collisions
----------

=============================================  ===========================================================
requests that meet                             outcome
=============================================  ===========================================================
allocate and a candidate for one tile, one     The allocate is recorded and answered not busy. The tile
cycle                                          is not read until that write retires.
allocate to a tile under elimination           Refused (busy), and a replay starts.
allocate after a refusal                       Refused until the refused id is allocated again.
allocate against the done of the same tile     An allocate transferred 16 or more cycles after the tile's
                                               last write-back and color beats were accepted is judged
                                               without that tile. Earlier, either answer can occur; the
                                               order is free and both are safe.
retire and a candidate for the same tile       The retire clears the pending write first.
metadata update and a done on one word         Cannot meet: updates to the active target are held until
                                               the pass ends, and words of other targets are other words.
metadata request to the active target          Held, with every request behind it, until the pass ends.
START and earlier descriptor writes            The START copies the descriptor after those writes.
START and metadata requests                    Requests accepted before the core takes the START are
                                               carried out before the scan. Requests accepted within 16
                                               fabric cycles after the CTRL write may fall on either
                                               side; the order is free.
descriptor write after START                   Not seen by that pass.
STATUS read right after START                  BUSY reads 1.
START while BUSY or handshake open             Refused, START_REFUSED set.
START and core_rst_n                           START_DROPPED is set if the flag rises while the handshake
                                               is open or BUSY reads 1. No pass runs from that START.
START after a fabric reset during a pass       Refused until the second snapshot after the reset. A
                                               START that still reaches the core during the pass is
                                               refused there.
write-back and color beat of one row           The color beat is accepted first.
two tiles finishing in one lane                In grant order; a tile's last row waits until the
                                               previous tile's metadata write is done.
=============================================  ===========================================================

Partition ports
---------------

These are for the chip team's timing and for the partitions' own tests. All
partition ports are registered inside the partition, except where stated.

fce_lane
~~~~~~~~

=================  =====  =====  ==========================================
port               dir    width  function
=================  =====  =====  ==========================================
core_clk           in     1
rst_n              in     1      synchronous core reset from the top
scan_en            in     1
test_mode          in     1
scan_in            in     4
scan_out           out    4
lane_id            in     2      static, tied at the top
pass_start         in     1      one-cycle pulse; cfg_* valid from then on
cfg_target         in     2      static during a pass
cfg_width          in     8
cfg_height         in     8
cfg_format         in     1
cfg_expand_only    in     1      stepping B1 only: EXPANDED in place of
                                 SINGLE; static during a pass, registered
                                 every cycle, and read where the tile's
                                 result is loaded
cfg_fmask_base     in     32
cfg_color_base     in     32
cfg_slot_stride    in     16
cfg_clear_color    in     64
pass_done          out    1      one-cycle pulse, the lane finished its pass
md_valid           in     1      credit link, 2 outstanding
md_write           in     1      1 update, 0 read
md_row             in     9      ``{target, tile_y}``
md_data            in     64
md_credit          out    1      one pulse for each request carried out
md_rvalid          out    1      read data, in request order
md_rdata           out    64
cand_valid         out    1      credit link, 2 outstanding candidates
cand_tile          out    16
cand_slot          out    5      tile-buffer slot of the candidate
grant_valid        in     1
grant_slot         in     5
done_valid         out    1
done_slot          out    5
stat_tile          out    1      one pulse for each tile finished
stat_pixels        out    4      pixels changed by the accepted color beat
cc_*               both          as ``ccN_*`` of the top
=================  =====  =====  ==========================================

The ready inputs of the lane's output links (``cc_rd_ready``,
``cc_wb_ready``, ``cc_col_ready``) drive the output and skid registers
directly. A full-rate valid/ready output cannot use a registered ready, so
these are the exception to the port-register rule, timed within the 400 ps
budget.

fce_order
~~~~~~~~~

=================  =====  =====  ==========================================
port               dir    width  function
=================  =====  =====  ==========================================
core_clk           in     1
rst_n              in     1      synchronous core reset from the top
scan_en            in     1
test_mode          in     1
scan_in            in     5
scan_out           out    5
pw_valid           in     1      wired to the top's port by port buffers
pw_ready           out    1
pw_data            in     24
pw_resp_valid      out    1
pw_resp_busy       out    1
cand_valid         in     4      one bit per lane
cand_tile          in     64     lane n in bits [16n+15:16n]
cand_slot          in     20     lane n in bits [5n+4:5n]
grant_valid        out    4
grant_slot         out    20
done_valid         in     4
done_slot          in     20
err_pw             out    1      one pulse for each bad id
stat_refused       out    1      one pulse for each refused allocate
=================  =====  =====  ==========================================

The pending-write ports of the top connect straight to fce_order's
registered ports through port buffers, so an answer leaves fce_order's
output register two cycles after the transfer, as the top promises.
