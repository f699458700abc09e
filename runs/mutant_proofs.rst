Mutant proofs: the five sign-off survivors against their units
==============================================================

The sign-off command's mutant check left five survivors, listed in the README
as argued and not proved. We gave each of them one proof with the equivalence
tool: the mutated unit against the unmutated unit, both from reset. The RTL is
that of commit 7ba61dd, and the command line was::

  make mutant-proofs

Every proof ended NOT-EQUIVALENT within seconds, so none of the five is
proved equivalent and each stays on the README's list. Three of the
differences cannot reach the block's ports. fce_lane 104 reaches them only
in a form that the interface allows, and fce_order 8 reaches them as the
grant order of two ready tiles, which the interface leaves free. The
README's argument for fce_order 8, a reset value that no port can see, did
not hold and is corrected there.

Method
------

Each mutant's change is made by a sed script (``tools/mutants/NAME.sed``) on
a copy of the unit's RTL, and the script must change exactly the lines of
the drawn mutant, counted with diff, or the run ends without a verdict. The
change was read from the mutated design of the sign-off run, where a mutant
is switched on by a select bit of its own:

* fce_order 8 forces bit 0 of ``fresh_q``'s next value to 1 after the reset
  multiplexer, so in every cycle and not only in reset;
* fce_order 29 inverts the clock at the gate of lane 3, slot 30 only, which
  the edit writes as a condition on the generate indices;
* fce_lane 92 loads ``finish_slot_q`` in every cycle, while
  ``finish_tile_q`` keeps its enable;
* fce_lane 104 removes the reset of ``update_q`` alone;
* fce_top 19 clears bit 22 of the sum ``tiles + tile_increment``.

The unit is the smallest module that holds the change (for fce_order 8 the
module of lane 0's instance). The equivalence tool reads word-level RTL only
as its reference, so the unmutated RTL is the reference and the mutated copy
is synthesized, without timing constraints and with registers kept by name
and polarity, as the candidate. Registers are not paired. Outputs and the
SRAM pins are compared in every reachable cycle from reset.

Constraints, the same for every unit:

* ``scan_en`` is held at 0;
* the unit's reset (``reset_n`` or ``rst_n``) is low for the first 16 clock
  cycles. The interface note (section Resets) asks core_rst_n to stay low
  for 8 fabric cycles, which is 16 core cycles, and the partitions' reset
  follows it through the synchronizer and register stages, so it is low at
  least as long;
* every other input is free in every cycle, the reset after those 16 cycles
  included;
* the SRAMs of lane_bank are black boxes compared at their pins;
* an unknown value of the reference, such as a register without reset
  before its first load, may be 0 or 1, and the candidate must agree with
  both.

Each proof had a wall budget of 1,140 s, a hard cap of 1,200 s and 4
threads. The depth below is the tool's frame, one frame to each half clock
period from power-up. The reset covers frames 0 to 31, so frame 33 is the
first clock edge after reset.

Results
-------

=============  ================  ======================  ==============  ======  ===================================
survivor       unit              constraints             verdict         time    note
=============  ================  ======================  ==============  ======  ===================================
fce_order 8    order_lane        scan_en 0, reset_n low  NOT-EQUIVALENT  15 s    ``grant_slot[0]``, frame 40, the
                                 16 cycles, rest free                            4th edge after reset
fce_order 29   order_elim        scan_en 0, reset_n low  NOT-EQUIVALENT  32 s    ``lookup_busy``, frame 35
                                 16 cycles, rest free
fce_lane 92    lane_bank         scan_en 0, rst_n low    NOT-EQUIVALENT  2 s     ``done_slot[3]``, frame 33
                                 16 cycles, rest free,
                                 SRAMs at their pins
fce_lane 104   lane_bank         as fce_lane 92          NOT-EQUIVALENT  2 s     SRAM ``we_in`` of bank 0, frame 2,
                                                                                 inside the reset
fce_top 19     top_pass_control  scan_en 0, rst_n low    NOT-EQUIVALENT  6 s     ``snapshot_tiles[22]``, frame 33
                                 16 cycles, rest free
=============  ================  ======================  ==============  ======  ===================================

The whole target took 68 s with synthesis. The verdicts are in
``build/checks/mutant_proofs/NAME.verdict``, and lines of the tool's logs
are in ``tools/mutant_proofs.log.txt``.

Reach at the block's ports
--------------------------

**fce_order 8** (reaches the ports, allowed by the interface). With
``fresh_q[0]`` always 1, two held candidates that are both ready are ordered
differently. When a retire unblocks the older candidate in the cycle a new,
unblocked candidate is inserted, the design grants the new one first and the
mutant grants the older one. When one retire unblocks both and slot 1 is the
older, the mutant grants slot 0 first. The tracker's inputs are registered
in fce_order, so a test that times a retire on the pending-write stream
against lane 0's candidates reaches this, and lane 0 then reads the two
tiles in the other order on ``cc0_rd_addr``. The interface fixes tile order
only as grant order, so no rule is broken, but a test that checks the grant
priority (at order_lane, or with a cycle-exact model of the tracker) tells
the two apart. The README's argument reads the change as a reset value and
does not hold.

**fce_order 29** (does not reach them). The counterexample changes the
candidate's tile between the falling edge that the mutant's gate now uses
and the next rising edge. In the block, order_elim's inputs come from
fce_order's input registers, so they hold for the whole cycle and the mutant
writes the same tile half a cycle early. That early value is never compared:
the slot's active bit is still 0 in the cycle of the write, because a lane
offers only free slots and its done reaches the tracker a cycle before the
candidate that reuses the slot.

**fce_lane 92** (does not reach them). With ``close_slot`` free, the
mutant's ``finish_slot_q`` follows it without ``close_start``. In the lane,
``close_slot`` changes only when the next tile's last row enters the result
register. While any beat of the finishing tile is held, the write-back stage
(two hold entries and the output register) holds at most two rows of the
next tile, so that tile ends at least 4 cycles after the finishing tile
drains. ``free_slot`` and ``done_slot`` are taken 2 cycles after it drains,
so the mutant's value is still the right slot.

**fce_lane 104** (reaches them, allowed by the interface). At power-up the
mutant can write one metadata word in the first reset cycle. A core reset
that reaches the lane in the read cycle of a finish finishes the tile's
metadata write in the first reset cycle, and the tile reads EXPANDED where
the design leaves it CLEARED. Every beat of that tile was accepted
(``close_done`` waits for both links to drain), which the interface note
(section Resets) allows, and a reset one cycle later gives the same result
in the design. The note lets the core logic enter reset up to 4 cycles after
core_rst_n falls, so no test within the interface can tell the two apart.
The metadata banks have no defined content at power-up.

**fce_top 19** (does not reach them). The counterexample is not the
counter. Synthesis of the mutated copy found the snapshot register's bit 22
able to load only 0 and made it a constant, while the reference's register
has no reset and keeps its power-up value until the first capture after
reset. That value never crosses to the fabric, because ``snapshot_request``
rises on the capture edge. Bit 22 of TILES itself is never set in the
block, because TILES is cleared at every START and a pass eliminates at most
16,384 tiles (interface note, section Registers). The proof stopped at the
power-up difference, so it says nothing about the counter.

Planted faults
--------------

``make mutant-proofs-fault`` runs the same script on three bad inputs, and
it passes only if each ends as below:

==========================================  ===============  ==========================
input                                       expected         outcome
==========================================  ===============  ==========================
order_lane with ``grant_valid`` stuck at 1  NOT-EQUIVALENT   NOT-EQUIVALENT at
                                                             ``grant_valid``, frame 34,
                                                             3 s
the same edit on order_elim, where it       no verdict       no verdict, the edit
matches nothing                                              changed 0 lines
the planted fault's report read beside      no verdict       no verdict
exit code 0
==========================================  ===============  ==========================

Only exit code 0 with a report of EQUIVALENT, or exit code 1 with a refuting
trace at a named point, gives a verdict. A missing report, any other exit
code, the cap and a failed synthesis all end as no verdict.

Not checked
-----------

* The tool stops at its first difference, so each verdict shows one way to
  tell the units apart, and the notes above on the block's ports come from
  reading the RTL and the interface note, not from a proof of the partition.
* The reset after the first 16 cycles is free, including one-cycle pulses
  that the interface rules out. No counterexample above uses one.
* No survivor was proved equivalent. All five stay argued in the README.
  A test of the grant priority at the tracker's own ports would tell
  fce_order 8 apart, but the bench works at the block's ports, where the
  interface leaves that order free.
