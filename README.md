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

Release 1.1 gives the lane's color-cache pins a published order and adds a
repair stage after routing. Its stepping A is signed off: one
`make signoff` from a fresh clone of commit cd4f454 (run R11) gave SIGNOFF
PASS under the sign-off command's release bars for `fce_lane`,
`fce_order` and `fce_top`, and every stepping A check passed (22 steps).
Stepping B is not signed off in release 1.1: its ECO does not route on the
new lane (below), so the 16 stepping B steps of that run did not pass.
Release 1.0 (commit 6cc60c2, run R10) remains signed off for both
steppings with the earlier pin placement.

## Targets and results

Figures are from run R11, one `make signoff` from a fresh clone with an
empty build folder at commit cd4f454 and 4 threads
(`runs/r11_release.rst`), with the RTL at its freeze (commit 24895d5).
Slack is from the sign-off command's extraction with 5% derates. Stepping
B's figures are release 1.0's (run R10, `runs/r10_release.rst`) and are
marked so.

| target | required | measured | state |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack at SS: lane +28.9 ps, fce_order +167.4 ps, top +11.8 ps; flat across the hierarchy +7.2 ps | met (A) |
| fabric clock | 500 MHz | met in the top's and the flat timing | met (A) |
| scan shift | 100 MHz | setup slack lane +6.46 ns, fce_order +6.71 ns, top +0.67 ns (the one-period bound of the clock crossings, which shift keeps) | met (A) |
| hold | 8 ps uncertainty | lane +18.6 ps, fce_order +8.5 ps, top +11.0 ps at FF; flat +12.4 ps at FF | met (A) |
| port budgets | cc 400 ps, pw 500/550 ps, md 450 ps, ahb 0.9 ns | sign-off sdc, slack and clocks pass at every level | met (A) |
| clock balance across levels | spread of the levels' mean insertion at most 50 ps | 12.1 ps at SS, 10.0 ps at TT, 8.5 ps at FF | met (A) |
| throughput | at least 28 pixels per cycle | 31.996 in the all-dirty workload at 64 bpp (stepping B: R10) | met |
| SLVT share | at most 28% of cells | 0% at every level | met |
| outline | top about 3:2; die area goals 7,851 / 8,587 / 64,933 um2 | 311.92 x 208.17 um (1.498); 7,850 / 8,586 / 64,932 um2 | met |
| lane utilization | 52% on the routed layout | 52.8%, plan's definition | met |
| fce_order utilization | 50% on the routed layout | 48.8% | met |
| lane pin plan | color-cache links in an order that the color cache can follow | published in `doc/integration.rst` (section Pins) and held by the floorplan check | met |
| plain channels | at most 12 um | 3.9 to 4.1 um between lanes, 11.5 um from fce_order to the keep-out | met |
| keep-out | 25 x 25 um, no cells, nothing below M7 | x 248.5 to 273.5 um, y 8 to 33 um; no rows, no cells, no wire below M7 | met |
| layers | lanes M1-M5, fce_order M1-M6, top M7 | sign-off routing passes at every level | met (A) |
| static IR drop | 3% per rail, 1.5% a level | lane 0.46%, fce_order 0.13%, top 0.88% VDD and 0.32% VSS; the top's figure rests on the equal-share model of the lanes' supply pieces (1.35% with the lanes' own map, integration note) | met (A) |
| coverage | 90% of lines and branches | lane 98.2/96.9%, fce_order 100/97.1%, top 98.9/97.2% | met |
| mutants | 26 of 30, 14 of 20 in control | lane 30 of 30 and 18 of 20, fce_order 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | met |
| stepping B ECO | at most 300 cells of a lane added or moved; new flops on existing clock leaves and chains | on the new lane: does not route (802 router violations); R10: 190 added, 0 moved | open |
| stepping B proof | routed netlist equal to the patched RTL, and a planted fault found | R10's lane: EQUIVALENT; planted fault NOT-EQUIVALENT at a point in its fan-out (release 1.0's layout) | open for 1.1 |
| size | about 110,000 placed cells | 81,954 (lanes 10,529 each, fce_order 24,716, top 15,122 own) | below estimate, see the plan |
| sign-off | SIGNOFF PASS at every level and every project check passing | stepping A: SIGNOFF PASS for fce_lane, fce_order and fce_top with the release bars, 22 of 22 steps; stepping B: 16 steps not passed | open (B) |

The lane synthesizes to 8,502 cells against its estimate of 20,000, so the
block stays well under the planned size even with the tracker at its
largest accepted size (96 entries). Nothing is added to reach a size (plan,
section Measured sizes).

## What is closed and what is open

Closed:

- the specification (`doc/interface.rst`, `doc/plan.rst`), with the
  stepping B rules, and four design reviews (`doc/design_review.rst`, 36 of
  38 rows closed; R4-3 and R4-5 wait on stepping B's ECO);
- the Murphi models of the tracker (`make model`, outside CI);
- the reference model, the RTL of all three levels (frozen at commit
  24895d5), and the testbench of both steppings: 12 runs each, two of which
  chain a second test (`end_stall,tracker_order`, `ahb,retire`) for the
  tracker's order, retires and registers after reset, with coverage and
  mutants above their bars;
- stepping A signed off at every level with the release bars (R11), with
  the lane's color-cache pins in a published order (`doc/integration.rst`,
  run record `runs/pin_plan.rst`) and the top's south pin ranges found from
  the keep-out and lane 0 by query;
- a stage after routing at every level that repairs hold under a final
  margin and slew on the extracted wires by ECO;
- flat timing in both modes at SS, TT and FF, clock insertion across the
  hierarchy, the floorplan (with the pin order), scan, target and supply-map
  checks, the scan shift through every chain, the four-state reset check
  and the register bank's unit test, each seen to fail on a planted fault;
- for stepping B, new checks run on release 1.0's stepping B layout: the
  proof's negative test (a planted fault must be found NOT-EQUIVALENT at a
  point in its fan-out, `tools/README.rst`), the byte-for-byte freeze of its
  top (`make eco-top-frozen`, with its planted fault) and the floorplan
  check of its lane; `make signoff` now also runs flat timing and clock
  insertion for stepping B, from the lane parasitics that the ECO writes,
  which no run has reached yet;
- the integration notes (`doc/integration.rst`): pins, power and what the
  chip's grid must hold.

Open, or held with a weaker check than wanted:

- stepping B on the new lane: the ECO's incremental route ends with 802
  router violations where the patch lands, at the south end of the column
  between the SRAM stacks (1,003 nets across that area's edge against 961
  tracks). In scratch variants of the ECO script (not committed, run
  record R11), routing every net again closed the route but left one net on
  a detour (617 ps slew, setup -143 ps), and a repair on the extracted wires
  after it ended with 1 violation at the metadata SRAM's corner. The next
  step is more room for the patch in stepping A's placement (the sparse zone
  beside the metadata SRAMs), which changes stepping A and needs its own
  sign-off. Until then stepping B's layout, proof, sign-off and hand-off
  views are release 1.0's;
- the margins that the pin plan cost: the lane's setup slack fell from
  +44.7 to +28.9 ps and the flat setup slack from +16.5 to +7.2 ps, on the
  ready input `cc_rd_ready`, which now enters at the west end of the ordered
  links; fce_order's hold slack at FF is +8.5 ps (R10 +12.6 ps);
- mutant survivors that no test at the ports can tell apart, each argued:
  fce_order 8 (`fresh_q`'s reset value is read only when both held
  candidates are ready, which reset clears) and 29 (a slot's tile is never
  compared in the cycle it is written, so the inverted gate clock moves that
  write half a cycle within it), both proved equivalent by the command in
  R11; fce_lane 92 (`close_start` stuck at 1 matters only if the next tile's
  last row passes the previous tile's metadata write, which the three-beat
  write-back stage prevents) and 104 (`update_q` not reset finishes, in the
  lane's first reset cycle, the metadata write of a tile whose beats were
  all accepted, which a reset one cycle later also does); fce_top 20 (bit 22
  of TILES, which a pass of at most 16,384 tiles never sets, set aside by
  the command). The interface note does not say whether an id is in use
  before its allocate is answered; the tests retire only after the answer;
- the proof of stepping B's lane against the frozen RTL is recorded, not
  judged: INCONCLUSIVE (exit 2), because the two new flops have no partner;
- `fce_top_b`'s frozen check in the sign-off command keeps the netlist
  start, because the command will not freeze a layout against a
  byte-identical file; `make eco-top-frozen` compares the two DEFs byte for
  byte instead;
- the top's drop with the lanes' own current maps (1.35%) and the chip-level
  figures come from a scratch analysis of release 1.0's layout, and the map
  is not yet among the hand-off views;
- open items stand in `signoff/pending` alone (the stepping B ECO); the
  sign-off command refuses a second list in `tb/pending`, and the mutant
  survivors above fail no check, so they are listed here;
- the SRAMs are the platform's fake macros with typical-only Liberty and no
  layout, so power, drop and the SRAM paths are estimates;
- the block has about 82,000 placed cells against the estimate of 110,000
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
and `SOURCE` (the commit). It stops on a missing view, and so fails for
stepping B until `make eco` has built it. For release 1.1 the views of
stepping A were written in R11's clone by `make handoff-fce_lane
handoff-fce_order handoff-fce_top` and the manifest of those three (34
files, commit cd4f454), because `make eco` fails there.

| view | file | made by |
|---|---|---|
| layout | `LEVEL.gds` | `make LEVEL=... finish` (`make eco` for stepping B) |
| abstract | `LEVEL.lef` | `make LEVEL=... views` for the partitions, `make handoff-NAME` for the tops |
| timing at SS, TT and FF | `LEVEL.ss.lib`, `.tt.lib`, `.ff.lib` | as the abstract, one corner a session |
| netlist | `LEVEL.v` | `make LEVEL=... finish` (fill cells left out) |
| parasitics at SS, TT and FF | `LEVEL.ss.spef`, `.tt.spef`, `.ff.spef` | the sign-off command's extraction, taken from the level's sign-off run when it read the same DEF, else from `signoff run --only parasitics` |
| constraints of each mode | `LEVEL.func.sdc`, `LEVEL.shift.sdc` | `make handoff-NAME`: the committed constraints as the timer resolves them on the routed level |

The kit has one set of extraction rules, so the three SPEF files of a level
are the same. `doc/integration.rst` says how the block is built in.
