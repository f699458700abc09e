# Milksnake-FCE

Milksnake-FCE is the MSAA fast-clear eliminator of one GPU render backend.
Before a 4x MSAA target is sampled, it finds every 8x8 tile that a fast
clear left CLEARED, waits until earlier draw writes to the tile have
retired, puts the clear color into each pixel's lowest free fragment slot,
rewrites the sample indices and marks the tile EXPANDED. In stepping B a
finished tile in which every pixel ends with one fragment is marked SINGLE
instead, so that resolve can skip it. The block is built in ASAP7 for a
1.0 GHz core clock in three levels: `fce_top` with its AHB-Lite registers,
four `fce_lane` partitions with 16 SRAM macros in all, and the
pending-write tracker `fce_order`.

<img src="doc/images/fce_top.final.png" alt="fce_top routed" width="360">

Release 1.2 is in progress on this branch and is not signed off: every
level now carries spare cells in its base layers, stepping B's ECO has run
again on the new lane, and stepping B1, a metal-only revision of stepping B
that adds EXPAND_ONLY to each target's FORMAT register, has its RTL patch,
its testbench runs and its lane; its top is open (run record
`runs/r14_spares.rst`). The layouts that this branch builds differ from
release 1.1's, so the figures below, which are release 1.1's, do not
describe them.

Release 1.1 is commit e7171b5. One `make signoff` from a fresh clone of
it with an empty build folder, at 4 threads (run R13), gave SIGNOFF PASS
under the sign-off command's release bars for `fce_lane`, `fce_order`,
`fce_top`, `fce_lane_b` and `fce_top_b`, and passed all 38 steps in
2 h 27 min. Against release 1.0 it gives the lane's color-cache pins a
published order, keeps a sparse zone beside the lane's metadata SRAMs for
stepping B's patch, repairs hold and slew after routing, and hands off a
current map of every level. Release 1.0 (commit 6cc60c2, run R10) stays
signed off for both steppings with the earlier pin placement.

## Targets and results

Figures are from run R13 (`runs/r13_release.rst`), with the RTL at its
freeze (commit 24895d5). Slack is from the sign-off command's extraction
with 5% derates. Where stepping B differs, its figure follows in
parentheses.

| target | required | measured | state |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack at SS: lane +44.1 ps (B +42.7), fce_order +167.4 ps, top +27.0 ps (B +27.1); flat across the hierarchy +13.5 ps (B +18.2) | met |
| fabric clock | 500 MHz | met in the top's and the flat timing | met |
| scan shift | 100 MHz | setup slack lane +6.48 ns, fce_order +6.71 ns, top +0.67 ns (the one-period bound of the clock crossings, which shift keeps) | met |
| hold | 8 ps uncertainty | lane +17.2 ps, fce_order +8.5 ps, top +14.6 ps at FF; flat +14.0 ps (B +13.3) at FF | met |
| port budgets | cc 400 ps, pw 500/550 ps, md 450 ps, ahb 0.9 ns | sign-off sdc, slack and clocks pass at every level | met |
| clock balance across levels | spread of the levels' mean insertion at most 50 ps | 15.1 ps at SS, 7.0 ps (B 7.2) at TT, 6.1 ps at FF | met |
| throughput | at least 28 pixels per cycle | 31.996 in the all-dirty workload at 64 bpp, both steppings | met |
| SLVT share | at most 28% of cells | 0% at every level | met |
| outline | top about 3:2; die area goals 7,851 / 8,587 / 64,933 um2 | 311.92 x 208.17 um (1.498); 7,850 / 8,586 / 64,932 um2 | met |
| lane utilization | 52% on the routed layout | 52.8% (B 53.3%), plan's definition | met |
| fce_order utilization | 50% on the routed layout | 48.8% | met |
| lane pin plan | color-cache links in an order that the color cache can follow | published in `doc/integration.rst` (section Pins) and held by the floorplan check | met |
| plain channels | at most 12 um | 3.9 to 4.1 um between lanes, 11.5 um from fce_order to the keep-out | met |
| keep-out | 25 x 25 um, no cells, nothing below M7 | x 248.5 to 273.5 um, y 8 to 33 um; no rows, no cells, no wire below M7 | met |
| layers | lanes M1-M5, fce_order M1-M6, top M7 | sign-off routing passes at every level | met |
| static IR drop | 3% per rail, 1.5% a level | lane 0.41% VDD and 0.44% VSS (B 0.45%), fce_order 0.13%, top 1.27% VDD (B 1.28%) and 0.32% VSS; the top's figure rests on the equal-share model of the lanes' supply pieces (integration note) | met |
| coverage | 90% of lines and branches | lane 98.2/96.9%, fce_order 100/97.1%, top 98.9/97.2% | met |
| mutants | 26 of 30, 14 of 20 in control | lane 30 of 30 and 18 of 20, fce_order 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20, the same for stepping B | met |
| stepping B ECO | at most 300 cells of a lane added or moved; new flops on existing clock leaves and chains | 190 added, 0 resized, 0 moved (64 removed); 2 flops on existing leaves, in chains 1 and 2 | met |
| stepping B proof | routed netlist equal to the patched RTL, and a planted fault found | EQUIVALENT; the planted fault NOT-EQUIVALENT at a point in its fan-out | met |
| size | about 110,000 placed cells | 82,811 (lanes 10,581 each, fce_order 24,716, top 15,771 own); stepping B 83,315 | below estimate, see the plan |
| sign-off | SIGNOFF PASS at every level and every project check passing | SIGNOFF PASS with the release bars for all five configurations, 38 of 38 steps of `make signoff` | met |

The lane synthesizes to 8,502 cells against its estimate of 20,000, so the
block stays well under the planned size even with the tracker at its
largest accepted size (96 entries). Nothing is added to reach a size (plan,
section Measured sizes).

## What is closed and what is open

Closed:

- the specification (`doc/interface.rst`, `doc/plan.rst`), with the
  stepping B rules, and four design reviews (`doc/design_review.rst`, all
  38 rows closed);
- the Murphi models of the tracker (`make model`, outside CI);
- the reference model, the RTL of all three levels (frozen at commit
  24895d5), and the testbench of both steppings: 12 runs each, two of which
  chain a second test (`end_stall,tracker_order`, `ahb,retire`) for the
  tracker's order, retires and registers after reset, with coverage and
  mutants above their bars;
- both steppings signed off at every level with the release bars in one
  `make signoff` (R13), with the lane's color-cache pins in a published
  order (`doc/integration.rst`, run record `runs/pin_plan.rst`), the top's
  south pin ranges found from the keep-out and lane 0 by query, and a stage
  after routing at every level that repairs hold under a final margin and
  slew on the extracted wires by ECO;
- flat timing in both modes at SS, TT and FF, clock insertion across the
  hierarchy, the floorplan (with the pin order), scan, target and supply-map
  checks, the scan shift through every chain, the four-state reset check
  and the register bank's unit test, each seen to fail on a planted fault,
  and for both steppings in `make signoff`;
- stepping B's proof against the patched RTL, its negative test (a planted
  fault must be found NOT-EQUIVALENT at a point in its fan-out), its cell
  count, and the byte-for-byte freeze of its top (`make eco-top-frozen`,
  with its planted fault);
- the hand-off views of both steppings, current maps included, written by
  `make handoff` in R13's clone;
- the integration notes (`doc/integration.rst`): pins, power and what the
  chip's grid must hold.

Release 1.2, closed so far:

- spare cells in every level, placed by the scan stage beside the logic
  that each cluster serves (fce_lane 6 clusters, 14.08 um2; fce_order 17,
  39.91 um2; fce_top 11, 25.82 um2, four of them below the lanes), their
  inventory read from each final layout and held to the plan's rules
  (`make spare-inventory`, with 8 planted faults caught), and a picture of
  each level with its clusters ringed (`doc/images/*.spares.png`);
- stepping B1's function in the interface note and its RTL patch
  (`eco/stepping_b1.patch`, `make eco-b1-rtl`);
- stepping B1's lane as a metal-only change of stepping B's routed lane
  (`make eco-b1-lane`): one spare NOR2, five nets rerouted with every other
  wire held, no cell added, removed, moved or resized, and the new pin on a
  track that the top can reach (M3 at 35.001 um); flow report +31.6 ps
  setup at SS and +16.4 ps hold at FF; proved EQUIVALENT to the RTL with
  both patches
  (`make eco-b1-proof`), and a fault planted in the changed cone found
  NOT-EQUIVALENT (`make eco-b1-proof-fault`);
- the bench of stepping B1, written from the interface note: EXPAND_ONLY
  set and clear in both orders, written during a pass, each reset alone
  with a FORMAT access in the first cycle after it, the ID version in
  every stepping, and the all-dirty workload with the bit set and clear
  (31.996 pixels per cycle in both); the bench passes in all seven
  configurations and B1's coverage and mutants pass their bars (the
  command's `--only` runs), with two more planted faults caught
  (`make bench-faults`);
- what a retire does that meets its own id's allocate before the answer
  (interface note, section on the pending-write stream), with a directed
  case at the top's ports in every configuration;
- one try of the equivalence tool on each mutant survivor
  (`make mutant-proofs`, run record `runs/mutant_proofs.rst`): all five are
  NOT-EQUIVALENT at their units, so none is proved.

Release 1.2, open:

- stepping B1's top: the hand-written patch (`eco/b1_top_delta.sv`, 57
  spare gates and six spare flops, 18 nets of the routed top reused) is
  placed on spares and routed with every other wire held, no violation,
  the DEF equal to stepping B's in every component, special net and pin;
  its timing is open: the new lane input reaches lane 3 627.6 ps late at SS
  through one spare inverter and a chain of spare BUFx2, one below each far
  lane (plan, section Stepping B1);
- sign-off of every configuration on the new layouts, with the record of
  figures written again (`--record`), and the release run R14; of the new
  layouts fce_lane's sign-off run passed every check but the record
  (+43.3 ps setup, +18.1 ps hold), and the record runs of fce_order and
  fce_lane_b gave SIGNOFF PASS; the design review's rows SP-01 to SP-06 and
  R5-1 wait for R14;
- stepping B1's flat timing, clock insertion across the hierarchy and
  hand-off views, which wait for its top; `make signoff` runs B1's lane
  (release run, proof and planted fault, scan shift, four-state reset,
  floorplan and target checks; the proofs, scan shift, four-state reset
  and floorplan checks pass on R14i's B1 lane) and then its top, so it
  cannot pass while the top is open;
- no test covers the interface's statement that a FORMAT write in progress
  when fabric_rst_n falls is abandoned, because at the ports it cannot be
  told apart from the register bank's reset;
- the top's spare clusters by the register bank, the AHB-Lite slave and the
  pass control lie 36 to 80 um west of those registers, because the
  anchors come from the scan stage's first placement, which is not timing
  driven; placing them later cost setup and utilization (run record).

Release 1.1, open, or held with a weaker check than wanted:

- margins: fce_order's hold slack at FF is +8.5 ps, at its final hold
  margin of 8 ps; the top's VDD drop is 1.27% of its 1.5%; the flat setup
  slack at SS is +13.5 ps;
- mutant survivors, each argued here; the equivalence tool found every one
  NOT-EQUIVALENT at its own unit (`runs/mutant_proofs.rst`), so none is
  proved: fce_order 8 (it grants two ready candidates of lane 0 in the
  other order, which the interface leaves free; the earlier argument, that
  only a reset value changes, did not hold) and 29 (a
  slot's tile is never compared in the cycle it is written, so the inverted
  gate clock moves that write half a cycle within it); fce_lane 92
  (`close_start` stuck at 1 matters only if the next tile's last row passes
  the previous tile's metadata write, which the three-beat write-back stage
  prevents) and 104 (`update_q` not reset finishes, in the lane's first
  reset cycle, the metadata write of a tile whose beats were all accepted,
  which a reset one cycle later also does); fce_top 19 (bit 22 of TILES,
  which is cleared at every START and counts at most 16,384 tiles in a
  pass). The command proved fce_order's mutants 9 and 16 equivalent and set
  aside the top's mutant 10 (scan mode only), and drew others in their
  place. In release 1.1 the interface note does not say what a retire
  does that meets its own id's allocate before the answer, and the tests
  retire only after the answer (mended for release 1.2, above);
- the proof of stepping B's lane against the frozen RTL is recorded, not
  judged: INCONCLUSIVE (exit 2) again in R13's clone, in 6 min 41 s. The
  two new flops have no partner in the frozen RTL, and the proof finds no
  difference within its search from reset, because stepping B differs only
  at the end of a tile (`tools/README.rst`);
- `fce_top_b`'s frozen check in the sign-off command starts from stepping
  A's final netlist (ports, netlist, clock tree, logic), not from its DEF.
  The command refuses a start whose content equals the final layout
  ("frozen.start is the final layout itself", seen again with a copy of a
  routed DEF in R13's clone), and it cannot read the router's own database
  (a newer schema). `make eco-top-frozen` compares the two DEFs byte for
  byte instead, which holds placement, wires, pins and outline;
- the top's drop with the lanes' own current maps (1.35%) and the chip-level
  figures come from a scratch analysis of release 1.0's layout; the hand-off
  map of the top rests on the equal-share model (integration note);
- open items stand in `signoff/pending` alone, which is empty; the sign-off
  command refuses a second list in `tb/pending`, and the mutant survivors
  above fail no check, so they are listed here;
- the SRAMs are the platform's fake macros with typical-only Liberty and no
  layout, so power, drop and the SRAM paths are estimates;
- the block has about 83,000 placed cells against the estimate of 110,000
  (plan, section Measured sizes).

## Building

The project needs these installed tools: `signoff` (the sign-off command,
which is the project's sign-off), OpenROAD and OpenSTA, Yosys, Verilator,
KLayout, Murphi (`rumur`, for `make model` only) and the tools named in
`tools/README.rst`, which also says which tool runs each step. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the lane's flow through global placement with its equivalence proof, early constraint checks of every level, the floorplan check and its planted faults |
| `make signoff` | both steppings of every level to GDS, `signoff run --release` on each configuration (a plain run only where that fails), and every project check; the summary is `build/signoff/summary.txt`, the flat timing and clock lines of both steppings `build/signoff/flat.txt`; `SIGNOFF_JOBS=N` gives the sign-off command N jobs without changing a layout |
| `make LEVEL=fce_top report` | every level to GDS and its timing report (partitions first) |
| `make eco` | stepping B: the patched lane synthesized, its changed cones copied into stepping A's routed lane, routed, its views, reports, parasitics and GDS, and the top's own DEF and GDS with it |
| `make eco-proof`, `make eco-check`, `make eco-top-frozen` | stepping B's proof against the patched RTL, its cell count against the bound, and its top's DEF against stepping A's, byte for byte |
| `make eco-proof-frozen` | the proof against the frozen RTL, whose verdict is recorded and not judged |
| `make handoff` | the hand-off views of both steppings (below) |
| `make flat-timing`, `make hierarchy-clocks` (`-b` for stepping B) | the whole block timed flat, and core clock insertion at every level's registers |
| `make supply-map` | the lane's current under each supply piece of its abstract, from its sign-off run |
| `make LEVEL=... check-floorplan FLOORPLAN_STAGE=final` (`check-floorplan-b`), `make LEVEL=... check-targets` | floorplan, pin order, scan and other targets that the sign-off command does not measure |
| `make LEVEL=... scan-shift SCAN_STAGE=final`, `make scan-shift-b` | shift a pattern through every chain, against its traced length and polarity |
| `make xcheck`, `make xcheck-b`, `make unit-tests` | four-state reset check of both steppings, and the register bank's unit test |
| `make scan-faults`, `make xcheck-faults`, `make check-floorplan-faults`, `make check-targets-faults`, `make hierarchy-clocks-faults`, `make eco-check-fault`, `make eco-proof-fault`, `make eco-top-frozen-fault`, `make supply-map-faults`, `make bench-faults`, `make unit-tests-faults` | each project check on planted faults |
| `make model` | the tracker's Murphi models |
| `make pictures` | the pictures in `doc/images` |

`build/` holds every result and is never committed. The specification is
`doc/interface.rst` (ports, registers, protocols, stepping B) and
`doc/plan.rst` (structure, floorplan, clocking, power and budgets);
`doc/design_review.rst` keeps the review findings and the test that covers
each, and `doc/integration.rst` says how the block is built into the
render backend. `runs/` keeps the run table and records, and
`runs/signoff/` short excerpts of the sign-off reports.

## Hand-off views

`make handoff` writes the views that chip integration takes into
`build/handoff/NAME/` for each level of both steppings (`fce_lane`,
`fce_order`, `fce_top`, `fce_lane_b`, `fce_top_b`), from a checkout whose
sources equal their commit, with `MANIFEST.sha256` (the digest of every file)
and `SOURCE` (the commit). It stops on a missing view. The views of release
1.1 were written by `make handoff` in R13's clone right after its
`make signoff`, in 5 min 8 s: 60 views of the five configurations and
`SOURCE`, 61 files in the manifest, commit e7171b5.

| view | file | made by |
|---|---|---|
| layout | `LEVEL.gds` | `make LEVEL=... finish` (`make eco` for stepping B) |
| abstract | `LEVEL.lef` | `make LEVEL=... views` for the partitions, `make handoff-NAME` for the tops |
| timing at SS, TT and FF | `LEVEL.ss.lib`, `.tt.lib`, `.ff.lib` | as the abstract, one corner a session |
| netlist | `LEVEL.v` | `make LEVEL=... finish` (fill cells left out) |
| parasitics at SS, TT and FF | `LEVEL.ss.spef`, `.tt.spef`, `.ff.spef` | the sign-off command's extraction, taken from the level's sign-off run when it read the same DEF, else from `signoff run --only parasitics` |
| constraints of each mode | `LEVEL.func.sdc`, `LEVEL.shift.sdc` | `make handoff-NAME`: the committed constraints as the timer resolves them on the routed level |
| current map | `LEVEL.current.csv` | `make handoff-NAME`: the current of each net under each supply pin piece of the abstract (at the tops, each 10.8 um of an M7 strap), from the sign-off command's drop analysis of the same DEF (`scripts/supply_map.py`) |

The kit has one set of extraction rules, so the three SPEF files of a level
are the same. A top's current map rests on the sign-off model, in which the
top's analysis gives each supply piece of a lane an equal share of the
lane's current; it understates the straps over the lanes' tile-buffer SRAMs
(integration note, section What the chip's grid must hold). `doc/integration.rst` says how the block is built in.
