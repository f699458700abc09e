Milksnake-FCE design review
===========================

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and worked concrete cases through it. A
second review of the plan added the cases R2-1 to R2-6. The specification,
with its changes to the architecture (a read on the metadata port, one wait
state on every AHB-Lite transfer, the static stride on the color link and the
second synchronizer on the core-in-reset flag), was reviewed the same way
and added R3-1 to R3-13. Release 1.0 was then read as chip integration
would read it at hand-off, which added R4-1 to R4-6. The plan for spare
cells and the metal-only stepping B1 was reviewed before any design work
and added SP-01 to SP-06, and the reading of release 1.1 added R5-1 and
R5-2. The plan for boundary drive, reserved pin tracks and spare anchors was
reviewed the same way before any design work and added BD-01 to BD-06, and
the reading of release 1.2 as a block handed over for tapeout added R6-1 to
R6-8. The reading of release 1.3's base at its resets and of the checks
that the documents claim added R7-1 to R7-7. Each row gives the
failing case, its severity, the fix, and the test or run that covers it. A
row stays open until that test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 17 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-01
     - A tile's last write-back beat waits in a top register while the color
       cache backpressures. The lane marks the tile EXPANDED and sends done,
       a replayed draw to the tile is accepted, and its write lands before
       the stale row, which then overwrites it.
     - serious
     - The color-cache links cross the top as wires and port buffers only,
       done follows acceptance at the lane's port, and the color cache
       orders accepted beats ahead of later draw writes (interface note).
     - testbench run ``end_stall``: write-back backpressure at a tile's end with
       a replayed allocate to that tile, per-tile write order checked
     - closed
   * - DR-02
     - Allocate 4 for tile T is refused while T is GRANTED, T's done clears
       it, allocate 5 for T is accepted, and the replay of 4 lands after 5.
     - serious
     - After a refusal every later allocate is refused until the refused id
       is allocated again, and the draw pipeline replays in order.
     - Murphi message model (order); testbench run ``collide``
     - closed
   * - DR-03
     - An allocate and a candidate for one tile in one cycle were both
       refused and recorded in the plan, which either hangs the pass or lets
       a draw write a tile under elimination.
     - serious
     - The allocate is recorded and answered not busy, and the candidate is
       HELD behind it.
     - Murphi pipeline model; testbench run ``collide`` (sweep of offsets)
     - closed
   * - DR-04
     - Descriptor writes, then CTRL with START: the height is still crossing
       when START arrives, and a STATUS read right after CTRL shows idle.
     - serious
     - CTRL with START copies the descriptor into held data that travels
       with START, and STATUS shows busy from the CTRL write until a
       snapshot after the acknowledge shows the pass ended.
     - testbench run ``ahb``
     - closed
   * - DR-05
     - core_rst_n asserts while a START handshake is open, and a CTRL write
       in the first fabric cycles of the reset gets OKAY.
     - serious
     - Core-in-reset flag on fabric_clk drops a pending START and answers
       CTRL writes with ERROR. Four-phase handshakes, and a receiver in
       reset acknowledges its synchronized request.
     - testbench run ``core_reset``
     - closed
   * - DR-06
     - core_rst_n alone during a tile's reads, and the old read data then
       fill a new tile's slot.
     - serious
     - core_rst_n also resets the draw pipeline and the color-cache
       channels (interface note).
     - testbench run ``core_reset``: reset with reads in flight, a new pass,
       every tile checked
     - closed
   * - DR-07
     - Stepping B: tile N-1 waits under color backpressure while tile N
       finishes, and the single result flop marks N-1 with N's result.
     - serious
     - Tiles finish in grant order, and at most one finished tile waits for
       its metadata write.
     - testbench runs ``single_backpressure`` and ``single`` with
       ``+stepping=b``. A tile's last color beat is held for 30 cycles
       while the next tile's rows leave, with SINGLE and EXPANDED tiles in
       every order. Both pass on the patched RTL and fail when the running
       result restarts at the waiting tile's metadata write. Stepping B's
       lane and top gave SIGNOFF PASS with these runs in their bench (run
       R10).
     - closed
   * - DR-08
     - The lane's 10 um north band would hold about 1,460 link flops under
       880 pins.
     - serious
     - The color data are driven from the 64-bit clear-color register, and
       only address, slot, mask and valid are skid-buffered.
     - lane routing (runs R05 and R07): no overflow left after repair and no
       router violation on M2 to M5
     - closed
   * - DR-09
     - 50 ps of hold on each of a lane's 676 SRAM inputs would cost about
       3,400 hold buffers.
     - serious
     - The SRAM clock pins are taken from an earlier point of the tree.
     - lane clock tree (SRAM clocks 31 to 34 ps early at FF, 269 hold cells)
       and fast-corner hold at sign-off (+17.3 ps, run R08)
     - closed
   * - DR-10
     - A top M6 mesh crosses fce_order's M6 straps and the keep-out, and
       lane M4 straps cannot cross the SRAMs.
     - serious
     - Top M6 only over lanes and top logic, M7 alone over fce_order and the
       keep-out, and in the lane only M5 crosses the SRAMs.
     - floorplan rule check; sign-off grid at each level (run R08)
     - closed
   * - DR-11
     - fce_order with 2 chains holds about 1,850 flops per chain.
     - minor
     - fce_order has 4 chains, so the top has 23. At 96 tracker entries
       fce_order holds 5,295 flops, so it has 5 chains and the top 24.
     - scan shift simulation with chain lengths
     - closed
   * - DR-12
     - At 96 tracker entries fce_order outgrows its 160 x 36 um site.
     - minor
     - The keep-out sits at the east end of the south strip, and the
       floorplan is redone once TRACKER_ENTRIES is set.
     - floorplan after the first synthesis
     - closed
   * - DR-13
     - The kit's model of fakeram_256x64 ORs each write, so EXPANDED written
       over CLEARED leaves CLEARED.
     - minor
     - The project writes both SRAM models.
     - testbench run ``metadata``: a second pass finds no dirty tile
     - closed
   * - R2-1
     - core_rst_n falls inside the setup window of a fabric edge during a
       CTRL write. The core-in-reset flag changes inside running fabric
       logic, so the ERROR flop and the START flop can disagree.
     - serious
     - The asynchronously set flag passes through a second two-flop
       synchronizer, and STATUS, ERROR and START use only its output.
     - crossing check at the top's sign-off; testbench run ``core_reset``
     - closed
   * - R2-2
     - Two back-to-back START writes: the second overwrites the held
       descriptor while the core copies it.
     - serious
     - A START while BUSY or while the handshake is open is refused with
       START_REFUSED and leaves the held register unchanged, which has no
       reset.
     - testbench run ``ahb``
     - closed
   * - R2-3
     - A fast clear accepted on md_* during a tile's elimination is
       overwritten with EXPANDED by the tile's finish.
     - serious
     - Metadata requests to the active target wait from pass start until
       pass end, and the pass starts only after earlier requests reached the
       banks.
     - testbench run ``metadata``
     - closed
   * - R2-4
     - Stepping B: a SINGLE tile gets several fragments from a draw that was
       accepted after done, and resolve skips it.
     - serious
     - The interface note states that SINGLE describes the tile at done, and
       resolve treats it as EXPANDED once a draw to that target has been
       accepted since the START of the pass that wrote the code. No hardware
       change.
     - interface note, section Tile states
     - closed
   * - R2-5
     - A registered ready on a full-rate output link either repeats or loses
       a beat, or halves the rate.
     - serious
     - The ready inputs of the lane's output links drive the output and skid
       registers directly, timed within the 400 ps port budget.
     - testbench run ``workload`` (rate) and ``partial`` (backpressure)
     - closed
   * - R2-6
     - Port registers in the top and in fce_order would make the busy answer
       arrive four cycles after the allocate.
     - serious
     - The top's pw_* ports are wired to fce_order's registered ports
       through port buffers.
     - testbench check of the answer in exactly the second cycle
     - closed
   * - R3-1
     - The same color beat at 32 and at 64 bpp looks alike at the ports, so the color cache cannot place pixel 1.
     - serious
     - Static ``ccN_col_format`` on the color link.
     - port list; testbench color-cache model uses it
     - closed
   * - R3-2
     - core_rst_n pulses just after a START is accepted: the core takes the START while the fabric reports it dropped, or the pass_start pulse is lost in a lane still in reset and the block hangs.
     - serious
     - Minimum reset pulse of 8 fabric cycles. The core takes a START only on a request seen low since reset. START_DROPPED is set when the flag rises while the handshake is open or BUSY reads 1.
     - testbench run ``core_reset`` (START 0 to 3 fabric cycles before the reset)
     - closed
   * - R3-3
     - The top's core logic leaves reset three cycles before the partitions, which hand it credits and done pulses from before the reset.
     - serious
     - The top's own core logic leaves reset on the same edge as the partitions.
     - testbench run ``core_reset`` with metadata traffic in flight
     - closed
   * - R3-4
     - Core-side valid and ready stay high for up to 4 cycles after core_rst_n falls.
     - serious
     - The partners are reset by the same pin and drive no valid or ready from the first edge. The interface states the 4-cycle entry.
     - testbench checks no output valid from the fifth cycle of a core reset
     - closed
   * - R3-5
     - A fabric reset during a pass clears BUSY, and a second START gets into the core mid-pass.
     - serious
     - After a fabric reset BUSY reads 1 and START is refused until the second snapshot taken after it (R7-2), and the core refuses a START that arrives during a pass.
     - testbench run ``fabric_reset``
     - closed
   * - R3-6
     - An address phase during or just after fabric reset is both given zero wait states and held.
     - serious
     - fabric_rst_n is HRESETn of the bus. Only the two cycles after it rises are held, by address-phase and HREADYOUT registers outside the synchronized reset.
     - testbench run ``fabric_reset`` (access in the first cycle)
     - closed
   * - R3-7
     - A row's write-back is accepted, its color beat is held, and a core reset leaves indices pointing at an unwritten slot, which a later pass never repairs.
     - serious
     - A row's write-back is offered only after its color beat was accepted, and the cache completes accepted beats.
     - order check of every row in every testbench run, in the
       color-cache model: a write-back offered before its row's color beat
       was accepted fails. It fails on a write-back stage that does not
       wait for the color beat. Run ``core_reset``.
     - closed
   * - R3-8
     - A CTRL ERROR cannot depend on START, which arrives after the response is decided.
     - minor
     - Every CTRL write whose address phase sees the flag gets ERROR.
     - testbench run ``core_reset``
     - closed
   * - R3-9
     - BUSY reads 0 while the START handshake is still open, and a START then is refused.
     - minor
     - BUSY reads 1 while the handshake is open.
     - testbench run ``ahb``
     - closed
   * - R3-10
     - Counters and snapshots across a core reset are undefined.
     - minor
     - Snapshots run continuously out of reset, counters are cleared by core_rst_n, and the flag clears BUSY.
     - testbench run ``core_reset``
     - closed
   * - R3-11
     - Metadata updates to one lane cannot flow at one per cycle over two credits.
     - minor
     - The interface states the rate per lane and that requests wait behind a read.
     - testbench run ``metadata``
     - closed
   * - R3-12
     - With the scanner first at a bank, a finish waits up to 128 cycles and the done window is missed.
     - minor
     - Finish has priority over metadata requests and the scanner.
     - testbench run ``end_stall`` (answers 16 cycles after a tile's beats)
     - closed
   * - R3-13
     - Narrow AHB accesses, writes to read-only registers and a W1C on the edge of a new event are unspecified.
     - minor
     - Accesses are taken as word accesses, read-only writes are ignored, and a new event wins over the clear.
     - testbench run ``ahb``: byte and halfword accesses at every offset,
       and ones, zeros and the complement written to every read-only
       register with a bit set in ERROR, all answered OKAY with nothing
       changed. It fails when a write to REFUSED clears ERROR. The register
       bank's own testbench (``make unit-tests``) drives each ERROR bit's
       event with a clearing write one edge before, on and one edge after
       the edge that sets the bit, and fails on a copy in which the clear
       wins (``make unit-tests-faults``). Events raised by a CTRL write
       cannot share an edge with a write to ERROR.
     - closed
   * - R4-1
     - Lane 3 eliminates a tile while an earlier draw write to it is still
       pending (fce_order mutant 14, a compare bit stuck at 0), or a live
       entry holds tiles it does not match (mutant 24). No run put a write
       pending to the candidate's tile or to a tile one address bit away.
     - serious
     - Directed tests from the interface note: writes pending to each
       lane's candidate and to the 16 tiles one bit away, retires of idle and
       out-of-range ids, retire and allocate in one cycle, every register in
       the first cycle after its reset.
     - testbench runs ``end_stall,tracker_order`` and ``ahb,retire``;
       fce_order mutants 28 of 30 and 20 of 20 in runs R11 and R13, the
       survivors argued in the README
     - closed
   * - R4-2
     - The negative test of stepping B's proof passed on any non-zero exit,
       so a crash or a missing file also passed it, and the proof against
       the frozen RTL ends with no verdict.
     - serious
     - A fault planted in a copy of the routed netlist, inside the copied
       cone, must be proved NOT-EQUIVALENT against the patched RTL, with the
       differing point named. The proof against the frozen RTL is recorded
       with its verdict.
     - ``make eco-proof-fault``, first on release 1.0's stepping B layout
       (passes on the planted fault, fails on the scan input, the unpatched
       copy and the frozen-RTL report), then in ``make signoff`` of run R13
     - closed
   * - R4-3
     - Stepping B's block was never timed flat nor its clock insertion
       measured across the hierarchy, and the floorplan check never read its
       lane. The flat figures in the documents stood in no run record.
     - moderate
     - The lane's views are a setting of both scripts; make signoff runs
       both, and the floorplan check, for stepping B, and keeps every line
       in build/signoff/flat.txt.
     - run R13, one ``make signoff`` with both steppings' lines in its
       record
     - closed
   * - R4-4
     - The lane's color-cache pins came out in no order, so the color cache
       would have to unscramble about 900 wires a lane, and no pin order was
       published. The top's south pin ranges were typed for an older
       keep-out.
     - serious
     - Pin plan from the data flow, compared at global route and routing
       (run record Pin plan of the lane's north edge), published in the
       integration note; the top's ranges found by query.
     - ``make check-floorplan`` (order, pitch and strap clearance, with a
       planted fault); runs R11 and R13, and stepping B's ECO within its
       bound on the new lane in R13
     - closed
   * - R4-5
     - fce_top_b's frozen check compared stepping A's netlist with stepping
       A's own DEF and so proved nothing.
     - moderate
     - fce_top_b has its own DEF and GDS, written from the top's routed
       database with stepping B's lane abstract, and compared with stepping
       A's DEF byte for byte. The sign-off command's frozen check starts
       from stepping A's final netlist, because it refuses a start whose
       content equals the final layout.
     - ``make eco-top-frozen`` and its planted fault; fce_top_b's release
       run in R13 (SIGNOFF PASS)
     - closed
   * - R4-6
     - The top's drop took a lane's current in equal shares of its supply
       pieces, and the chip would read the top's 29 whole M7 straps the same
       way.
     - moderate
     - The lane's own current map compared with the pieces, the top's drop
       with that map, and what the chip's grid must hold, in the
       integration note.
     - make supply-map in runs R11 and R13; supply-map study; the current
       maps among the hand-off views of R13
     - closed
   * - SP-01
     - Spare flops with clock, scan enable and scan input tied stop the
       flow's setup check on unclocked pins and the scan check on flops in
       no chain, and a dont_touch spare flop stops the clock tree builder.
     - serious
     - Spare flops are clocked by the logic beside them, have scan_en on
       their enable and D tied low, are stitched into their clock's chains
       by the scan stage, and carry no dont_touch. Only spare gates and tie
       cells are dont_touch.
     - Every level's flow to GDS with spares; the spare inventory's rules
       (``make spare-inventory``); scan shift through every chain with the
       spares counted, and SIGNOFF PASS of every configuration under the
       release bars, in runs R14 and R15
     - closed
   * - SP-02
     - A B1 spare flop that joins one leaf but sits in the chain between
       two flops of another loses up to 30 ps of hold in shift mode, with no
       cell to mend it.
     - serious
     - Spare flops are clocked and stitched in stepping A, so B1 edits no
       chain and no clock. Stepping B1's lane takes one spare flop for
       ``expand_only_q`` and the top six for its new registers, each
       already on its clock's leaf and chain; only D and the output are
       rewired.
     - Scan shift through every chain of the B1 lane and of the B1 top with
       it, and B1's flat hold in shift mode at FF, in runs R14 and R15
     - closed
   * - SP-03
     - cfg_expand_only runs from a south pin to a register; a path of the
       same kind held at +1.2 ps at FF and needed hold cells, which B1 may
       not add.
     - serious
     - Two clusters sit at the lane's cfg_* pins with delay cells; the plan
       gives the path its hold budget. The spare flop that takes the pin
       arrives about 48 ps after the port registers' mean at SS, and the
       path missed hold by 63.2 ps there straight from the pin; two spare
       HB4xp67 of the config clusters mend it.
     - fce_lane_b1's release run (hold +16.6 ps at FF) and B1's flat hold
       at FF, in runs R14 and R15
     - closed
   * - SP-04
     - An incremental route of the B1 change moves neighbouring wires and
       clock trunks next to endpoints within 12 ps of the hold margin.
     - serious
     - Every unchanged net is held as special wiring, only the changed nets
       are routed, and their wires are spliced into stepping B's DEF. A goal
       bounds nets_rerouted to the nets changed.
     - fce_lane_b1's and fce_top_b1's frozen checks (base_layers, outline,
       clock tree, pins) and their nets_rerouted goals of 10 and 110, the
       nets that each change touches; B1's clock insertion within 2 ps of
       stepping B's at every level (``make clocks-compare-b1``); runs R14 and R15
     - closed
   * - SP-05
     - The mix names a 2:1 multiplexer, which the kit lacks, and sizes that
       the dont-use list bars.
     - minor
     - AO22 with an inverter serves as the multiplexer, and AOI22 and OAI22
       with one input of each pair tied serve as NOR2 and NAND2; only
       allowed sizes and the hold stage's delay cells are used.
     - Spare inventory of each level, read from the final layout
       (``make spare-inventory``); B1's top takes five AOI22 as NOR2
     - closed
   * - SP-06
     - With spares at 1% of cell area, stepping B's lane comes near its 54%
       bound.
     - minor
     - Spare area about 1% and at most 1.3% of each level's cell area.
     - Utilization check of every level in every stepping: stepping B's
       lane 53.2% with spares, in runs R14 and R15
     - closed
   * - R5-1
     - The interface did not say what happens when a retire of an id meets
       that id's allocate before the allocate is answered, and no test
       retired an id before its answer.
     - moderate
     - The interface gives the outcome (section Pending-write stream), and
       the bench drives the meeting at the top's ports.
     - Directed case in the bench runs of every configuration, in the
       release runs of R14 and R15
     - closed
   * - R5-2
     - The mutant survivors were argued as unobservable at the ports, not
       proved.
     - moderate
     - Each survivor was put once to the equivalence tool, mutated unit
       against the design, from reset. All five came out NOT-EQUIVALENT at
       the unit's ports, so none is proved; three differences cannot reach
       the block's ports, lane 104 reaches them as a timing of a core reset
       that the interface allows, and fce_order 8 reaches them as a
       different grant order between two ready tiles, which the interface
       leaves free.
     - ``make mutant-proofs`` (run record Mutant survivor proofs), with
       its planted fault
     - closed: argued, not proved
   * - BD-01
     - A transition budget equal to BUFx2's slew into the pin's own load
       leaves no room for any top wire (1.2 to 1.7 ps per um at SS), and a
       second buffer after a color-cache port buffer costs about 29 ps.
     - serious
     - Each class of partition input takes the model driver plus the
       longest top wire of that class and a margin (6 um at the color-cache
       links, 15 um elsewhere); setup is closed with it, hold keeps the bare
       BUFx2, and each view carries the result as the pin's max transition
       (plan, section Partition input transitions).
     - Lane, fce_order and top sign-off runs with the budgets; flat slew at
       SS, TT and FF
     - closed (R18)
   * - BD-02
     - B1's top drives each lane's cfg_expand_only from the one BUFx2 of the
       cluster below that lane, which also drives the chain.
     - serious
     - Each cluster below a lane carries a second BUFx2 that drives only the
       stub to the slot.
     - B1 top sign-off and flat slew of B1
     - closed (R18)
   * - BD-03
     - Anchoring spares on the final placement cost setup and the lane's
       utilization bound twice in release 1.2.
     - serious
     - Inclusive regions hold the top's register bank, AHB-Lite slave and
       pass control around their clusters' anchors through global placement;
       the lane and fce_order keep their anchors.
     - Spare inventory distance rule (20 um, planted fault caught); top
       setup at SS; utilization of stepping B's lane
     - closed (R18)
   * - BD-04
     - Stepping B's ECO can take a slot, and a blockage left in the top stops
       B1's route from reaching it.
     - serious
     - Slots are blockages in the lane's own database; the B1 scripts remove
       the blockage over the slot they take.
     - Floorplan check of A, B and B1 with a planted wire, a removed
       blockage and a pin on a slot
     - closed (R18)
   * - BD-05
     - The lane's model drives its clock pin faster than the top's tree
       does, and repair does not buffer clock nets.
     - minor
     - The clock pin takes the south pins' model (BUFx2 and 15 um), about
       40 ps at SS, which the top's leaf buffer meets and the top's sign-off
       checks at the pin.
     - Top clock tree stage; flat slew
     - closed (R18)
   * - BD-06
     - Neither Liberty nor the constraints limit fanout, so a fanout rule in
       the flat check could never fail.
     - minor
     - The flat check judges slew and capacitance, and notes fanout as not
       judged.
     - Flat check seen to fail on release 1.2's layouts (8 violators in each
       SS session of A, B and B1)
     - closed
   * - R6-1
     - The flat check printed slew violators and passed; 340 ps against 320
       at ``u_config.slot_stride_q[1]`` in every lane.
     - serious
     - The flat check fails on any slew or capacitance violator. The cause
       was the lane's final hold stage, whose HB1xp67 at the south pin drove
       125 um of wire; that stage now repairs the nets of its delay cells.
     - Flat timing of A, B and B1 in ``make signoff``
     - closed (R18)
   * - R6-2
     - The top's setup at SS fell from +27.0 ps (R13) to +3.3 ps (R15).
     - moderate
     - Route-stage hold cells on the port net of ``cc_rd_ready`` had slowed
       every branch; hold repair now leaves the lane's link input nets and
       their input buffers alone, and the lane holds its scan-output
       drivers near the pins. The top reads +25.3 ps at SS, on
       ``cc2_wb_ready`` into lane 2.
     - Top sign-off
     - closed (R18)
   * - R6-3
     - The top's core registers seemed to arrive from 244 ps against a mean
       of 477 ps.
     - minor
     - Those were fabric-clock spare flops counted by name; the clock check
       sorts registers by clock. No port register was early.
     - Hierarchy clocks of the three steppings
     - closed (R18)
   * - R6-4
     - B1's lane pin found a free track only because the top happened to
       route so.
     - serious
     - Six reserved slots (BD-04), published in the integration note,
       section Pins.
     - Floorplan check of A, B and B1 lane and top
     - closed (R18)
   * - R6-5
     - The top's spare clusters lay 36 to 80 um west of their registers.
     - moderate
     - BD-03.
     - Spare inventory of the final layouts
     - closed (R18)
   * - R6-6
     - No test drove a FORMAT write abandoned at a falling fabric_rst_n.
     - moderate
     - Directed case at the ports in every stepping, with a read in the
       first cycle after the reset and a later read; a slave phase kept
       through the reset is caught (bench faults).
     - Bench run ``fabric_reset,expand_reset`` of every configuration;
       ``tb/faults.sh``
     - closed (R18)
   * - R6-7
     - Several scripts began with a summary header.
     - minor
     - Headers removed; what a reader needs is in the plan's Project
       scripts and the tools notes.
     - Reading of every file outside the RTL
     - closed
   * - R6-8
     - The bench faults script stopped on a pattern that the B1 patch no
       longer held, and no step ran it.
     - moderate
     - The pattern follows the patch's ``expand_only_q``.
     - ``make bench-faults``
     - closed
   * - R7-1
     - A STATUS read in its wait state when fabric_rst_n falls 300 ps after
       the address edge: ahb_hreadyout stays low until the next fabric edge,
       and from power-up it keeps its power-up value until the first edge.
     - serious
     - ahb_hreadyout is the slave's ready register or the inverted
       fabric_rst_n pin, so it is high from the fall. The register's low
       output shows only for a transfer held after the rise.
     - Bench check at every change of fabric_rst_n in every run, and the
       directed read; ``tb/faults.sh``
     - closed (R17c)
   * - R7-2
     - A CTRL START completes at fabric edge D and fabric_rst_n falls 81 ps
       later: the first snapshot after the reset was captured before the
       core took the START, so STATUS reads BUSY 0 while the pass then runs.
     - serious
     - STATUS is valid from the second snapshot taken after the fabric
       reset, which the core captures after it took the START or could
       have. The interface note, section fabric_rst_n alone, says so.
     - Bench directed case in every stepping; ``tb/faults.sh``
     - closed (R17c)
   * - R7-3
     - fabric_rst_n falls just before the edge that ends a CTRL write with
       START: the synchronizer output reaches start_request's D and the
       held descriptor's clock-gate enable by separate paths, so the core can
       run the previous descriptor. The core side has the same structure in
       the snapshot request and the snapshot register.
     - critical
     - In each domain a flop of its own clock takes the reset from the
       synchronizer, and the START and snapshot requests and the snapshot
       capture take that flop's output. The held descriptor loads on the
       START accept without its reset term, and the request rises one edge
       later from a flop that took the whole accept, so a reset that meets
       the write drops the START or runs it with its own descriptor, and a
       write abandoned by the bus is abandoned here too.
     - ``make reset-launch`` and ``make reset-launch-b1`` on the routed
       tops; ``make reset-launch-fault``
     - closed (R17c)
   * - R7-4
     - The floorplan check held the lane's north pins to every second track
       while the integration note publishes every third track at fixed
       positions.
     - moderate
     - The check holds every lane pin and top port to the published
       positions.
     - Floorplan check of A, B and B1 lane and top, with a planted pin off
       its position
     - closed (R17c)
   * - R7-5
     - fce_lane's and fce_order's sign-off benches left out early_retire,
       expand_reset and expand_only, so the retire that meets its own
       allocate was judged at fce_order's level by random traffic alone.
     - moderate
     - Every configuration of a stepping runs its top's test list.
     - Sign-off runs of every configuration
     - closed (R17c)
   * - R7-6
     - Stepping B1's crossing rule excused every pair of spare flops of the
       register bank's and the pass control's clusters.
     - moderate
     - The rule names the two spare instances that the change took.
     - Sign-off run of ``fce_top_b1``
     - closed (R17c)
   * - R7-7
     - The README said that the register bank's unit test ran in ``make
       signoff``, which had no such step.
     - minor
     - ``make signoff`` runs ``make unit-tests``.
     - ``make signoff``
     - closed (R18)
