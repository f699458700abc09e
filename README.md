# Milksnake-FCE

Milksnake-FCE is the MSAA fast-clear eliminator of one GPU render backend.
Before a 4x MSAA target is sampled, it finds every 8x8 tile that a fast
clear left CLEARED, waits until earlier draw writes to the tile have
retired, puts the clear color into each pixel's lowest free fragment slot,
rewrites the sample indices and marks the tile EXPANDED. In stepping B a
finished tile in which every pixel ends with one fragment is marked SINGLE
instead, so that resolve can skip it. Stepping B1, a metal-only revision of
stepping B, adds EXPAND_ONLY (FORMAT[1]) to each target, with which a pass
writes EXPANDED in place of SINGLE. The block is built in ASAP7 for a
1.0 GHz core clock in three levels: `fce_top` with its AHB-Lite registers,
four `fce_lane` partitions with 16 SRAM macros in all, and the
pending-write tracker `fce_order`. Every level carries spare cells in its
base layers, from which stepping B1 is made.

<img src="doc/images/fce_top.final.png" alt="fce_top routed" width="360">

Release 1.2 is commit 7106e89 (run R15, run record `runs/r15_release.rst`):
spare cells in the base layers of every level, stepping B's ECO run again
on the new lane, and stepping B1 made from stepping B's routed lane and top
with spare cells and wires alone. One `make signoff` from a fresh clone of
that commit with an empty build folder, at 4 threads and with nothing else
running, passed all 59 of its steps in 3 h 28 min: SIGNOFF PASS under the
sign-off command's release bars for all seven configurations (`fce_lane`,
`fce_order`, `fce_top`, `fce_lane_b`, `fce_top_b`, `fce_lane_b1`,
`fce_top_b1`), every figure equal to its record, and every project check.
`make handoff` ran in the same clone. The first release run, R14 (commit
0ef8964, `runs/r14_release.rst`), built the same layouts byte for byte and
passed 58 of 59 steps; its one miss, the target check of `fce_lane_b1`,
failed on the check's own reading of the configuration's name and was
mended in 0ef8964. 7106e89 changes no input of any stage against 0ef8964.
The figures below are R15's, equal to R14's.

Release 1.3 is in progress and not signed off. Its base for stepping A is
built by the committed flow (run record `runs/r16a_base.rst`): every partition input now carries a transition
budget that the partition is closed with and the top holds (plan, section
Partition input transitions); six pin slots on each lane's south edge are
reserved and blocked in the lane and below every lane at the top
(integration note, section Pins); the top's register bank, AHB-Lite slave
and pass control are held by their spare clusters (3.5 to 12.2 um, where
release 1.2 had 36 to 80 um); the lane's hold repair no longer slows its
color-cache inputs, which was the cause of the top's setup drop from R13
to R15; and the final hold stage repairs the slew of its delay cells, which
was the 340 ps that flat timing read inside every lane. Sign-off
runs of that base with `--record` (R16b) end SIGNOFF PASS for `fce_lane`,
`fce_order` and `fce_top`; the top reads +23.5 ps of setup at SS and
+5.1 ps of hold at FF. Steppings B
and B1 build on the new base by the same scripts, B1's lane pin on a
reserved slot, and flat timing passes in all three steppings with no slew
or capacitance violator. No release run of 1.3 has been made, so
release 1.2 below stays the signed-off release and the figures in the
table below are still R15's.

Release 1.1 is commit e7171b5 (run R13), signed off under the release bars
for `fce_lane`, `fce_order`, `fce_top`, `fce_lane_b` and `fce_top_b`; it
gives the lane's color-cache pins a published order, keeps a sparse zone
beside the lane's metadata SRAMs for stepping B's patch, repairs hold and
slew after routing, and hands off a current map of every level. Release 1.0
(commit 6cc60c2, run R10) stays signed off for both steppings with the
earlier pin placement. Neither holds spare cells.

## Targets and results

Slack is from the sign-off command's extraction with 5% derates, in ps.
Where the steppings differ, figures are given as A / B / B1; fce_order is
the same in all three, and so is the top of stepping B, whose DEF is
stepping A's byte for byte.

| target | required | measured (A / B / B1) | state |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack at SS: lane +43.3 / +40.9 / +41.6, fce_order +107.2, top +3.3 / +3.8 / +9.2; flat across the hierarchy +9.1 / +7.8 / +10.2 | met |
| fabric clock | 500 MHz | met in the top's and the flat timing | met |
| scan shift | 100 MHz | setup slack lane +6.47 ns, fce_order +6.65 ns, top +0.66 ns (the one-period bound of the clock crossings, which shift keeps) | met |
| hold | 8 ps uncertainty | at FF: lane +18.1 / +18.0 / +16.6, fce_order +9.95, top +12.0 / +11.9 / +11.2; flat +15.7 / +15.6 / +14.5 | met |
| port budgets | cc 400 ps, pw 500/550 ps, md 450 ps, ahb 0.9 ns | sign-off sdc, slack and clocks pass at every level | met |
| clock balance across levels | spread of the levels' mean insertion at most 50 ps | at SS 7.8 / 7.8 / 8.5 ps, at TT 8.4 / 8.6 / 9.2, at FF 9.3 / 9.5 / 9.7; each level of B1 within 2 ps of stepping B's | met |
| throughput | at least 28 pixels per cycle | 31.996 in the all-dirty workload at 64 bpp in every stepping, B1 with EXPAND_ONLY set and clear | met |
| SLVT share | at most 28% of cells | 0% at every level | met |
| outline | top about 3:2; die area goals 7,851 / 8,587 / 64,933 um2 | 311.92 x 208.17 um (1.498); 7,850 / 8,586 / 64,932 um2 | met |
| lane utilization | 52% on the routed layout, stepping B's lane at most 54% with spares | 52.7% / 53.2% / 53.2%, plan's definition, spares counted | met |
| fce_order utilization | 50% on the routed layout | 49.2% | met |
| spare cells | about 1% of each level's cell area, at most 1.3% | fce_lane 0.85% (6 clusters of 20 cells), fce_order 0.97% (17), fce_top 1.23% (11) | met |
| lane pin plan | color-cache links in an order that the color cache can follow | published in `doc/integration.rst` (section Pins) and held by the floorplan check in every stepping; B1's new pin on the south edge with the other `cfg_*` pins | met |
| layers | lanes M1-M5, fce_order M1-M6, top M7 | sign-off routing passes at every level | met |
| static IR drop | 3% per rail, 1.5% a level | lane 0.39%, fce_order 0.19%, top 1.30% / 1.31% / 1.31%; the top's figure rests on the equal-share model of the lanes' supply pieces (integration note) | met |
| coverage | 90% of lines and branches | lane 98.2/96.9% in every stepping; fce_order 100/97.1%; top 98.9/97.2% in every stepping | met |
| mutants | 26 of 30, 14 of 20 in control | lane 30 of 30 and 18 of 20 in every stepping, fce_order 28 and 20, top 29 and 20 in every stepping | met |
| stepping B ECO | at most 300 cells of a lane added or moved; new flops on existing clock leaves and chains | 190 added, 0 resized, 0 moved (64 removed); 2 flops on existing leaves and chains | met |
| stepping B1 | metal-only: no cell added, removed, moved or resized; nets rerouted no more than the change touches | no cell added, removed, moved or resized in the lane or the top; 10 and 110 nets rerouted, the nets that each change touches | met |
| proofs | routed netlist equal to the patched RTL, and a planted fault found | stepping B and both B1 levels EQUIVALENT; each planted fault NOT-EQUIVALENT at a point in its fan-out | met |
| size | about 110,000 placed cells | 82,659 (lanes 10,476 each, fce_order 24,984, top 15,771 own); steppings B and B1 83,163 | below estimate, see the plan |
| sign-off | SIGNOFF PASS at every level and every project check passing | SIGNOFF PASS with the release bars for all seven configurations, and all 59 steps of `make signoff` passing from one commit (R15) | met |

The lane synthesizes to 8,502 cells against its estimate of 20,000, so the
block stays well under the planned size even with the tracker at its
largest accepted size (96 entries). Nothing is added to reach a size (plan,
section Measured sizes).

## What is closed and what is open

Closed, in R15 unless another run is named:

- the specification (`doc/interface.rst`, `doc/plan.rst`), with the rules
  of steppings B and B1, and six rounds of design review of releases 1.0
  to 1.2 (`doc/design_review.rst`, 46 rows, every one closed); the seventh
  round, BD-01 to BD-06 and R6-1 to R6-8 for release 1.3, has three rows
  closed and eleven open until R16;
- the Murphi models of the tracker (`make model`, outside CI);
- the reference model, the RTL of all three levels (frozen at commit
  24895d5, with stepping B's and B1's patches), and the testbench of the
  three steppings: 12 runs each, with coverage and mutants above their
  bars;
- the three steppings signed off at every level with the release bars, the
  lane's color-cache pins in a published order (`doc/integration.rst`), and
  a stage after routing at every level that repairs hold under a final
  margin and slew on the extracted wires by ECO;
- flat timing in both modes at SS, TT and FF, clock insertion across the
  hierarchy, the floorplan (with the pin order), scan, target and
  supply-map checks, the scan shift through every chain, the four-state
  reset check and the register bank's unit test, each seen to fail on a
  planted fault, for the three steppings in `make signoff`;
- stepping B's proof against the patched RTL with its planted fault, its
  cell count, and the byte-for-byte freeze of its top (`make
  eco-top-frozen`, with its planted fault);
- the hand-off views of the three steppings, current maps included,
  written by `make handoff` in R15's clone;
- the integration notes (`doc/integration.rst`): pins, power, the spare
  inventory and what the chip's grid must hold.

New in release 1.2:

- spare cells in the base layers of every level, placed by the scan stage
  beside the logic that each cluster serves: fce_lane 6 clusters of 20
  cells (14.08 um2, 0.85% of its cell area), fce_order 17 (39.91 um2, 0.97%),
  fce_top 11 (25.82 um2, 1.23%, four of them below the lanes); spare gates
  fixed and dont_touch with their inputs tied low, spare flops on clock
  leaves and in chains with D tied low; their inventory read from each final
  layout and held to the plan's rules (`make spare-inventory`, 8 planted
  faults caught), published in `doc/integration.rst`, and ringed in a
  picture of each level (`doc/images/*.spares.png`);
- every level of stepping A rebuilt with the spares, and stepping B's ECO
  run again on the new lane by the same script: 190 cells added, none
  resized or moved, against the bound of 300;
- stepping B1's function in the interface note (FORMAT[1] EXPAND_ONLY, the
  ID version 2, each reset and each meeting of a FORMAT write with a START
  or a reset) and its RTL patch (`eco/stepping_b1.patch`, `make
  eco-b1-rtl`): in the lane a register that takes `cfg_expand_only` every
  cycle beside its pin, and one term at the SINGLE result; in the top four
  registers, the held and core descriptor bits, the read-back and the
  version;
- the bench of stepping B1, written from the interface note: EXPAND_ONLY
  set and clear in both orders, written during a pass, each reset alone
  with a FORMAT access in the first cycle after it, the ID version in
  every stepping, and the all-dirty workload with the bit set and clear
  (31.996 pixels per cycle in both); coverage and mutants above their bars
  in every configuration;
- stepping B1 as a metal-only change of stepping B's routed lane and top,
  made by query on spare cells alone (`make eco-b1`): no cell added,
  removed, moved or resized, fill included, in either level; the lane takes
  five spares (a flop for the new register, two delay cells that mend its
  hold, a buffer and an AND-OR gate) and reroutes 10 nets, the top takes
  61 spare gates (five AOI22 of them as NOR2) and six spare flops and
  reroutes 110 nets, each level with every other wire held
  (`doc/images/fce_lane_b1.final.png`,
  `doc/images/fce_top_b1.final.png`); the new pin sits on the lane's south
  edge with the other `cfg_*` pins (M3 at 35.001 um, integration note);
- B1's proofs: the routed lane and top EQUIVALENT to the RTL with both
  patches, read with the spare flops under their registers' names, and a
  fault planted in each changed cone found NOT-EQUIVALENT in its fan-out
  (`make eco-b1-proof`, `eco-b1-top-proof` and their `-fault` targets);
- what a retire does that meets its own id's allocate before the answer
  (interface note, section on the pending-write stream), with a directed
  case at the top's ports in every configuration;
- one try of the equivalence tool on each mutant survivor
  (`make mutant-proofs`, run record `runs/mutant_proofs.rst`): all five are
  NOT-EQUIVALENT at their units, so none is proved and each stays argued
  (below);
- the design review's rows SP-01 to SP-06, R5-1 and R5-2
  (`doc/design_review.rst`).

Open in release 1.2, or held with a weaker check than wanted (the items
that release 1.3's base mends say so; none of them is signed off until its
release run):

- release 1.3 as a whole: no `make signoff` of it has been made (R16 to
  come), and no run under the release bars. Its base (R16a) was signed off
  level by level as R16b: runs with `--record` of `fce_lane`, `fce_order`
  and `fce_top` each end SIGNOFF PASS, and `runs/signoff.csv` holds their
  figures (excerpts in `runs/signoff/r16b/`). The top's static drop there
  reads 0.37% against release 1.2's 1.30%, with the lanes' currents
  counted (171.9 mW), and the cause of that change is not yet known;
  steppings B and B1 still hold release 1.2's records;
- steppings B and B1 on release 1.3's base were built by `make eco-b1`
  only (R16a): B1's lane takes slot cfg2, both held routes close, and the
  floorplan checks and flat timing pass, but their sign-off runs, proofs,
  clocks and scan shift have not been run. Stepping B's ECO script now
  gives a new gate the next size where its routed net breaks the slew
  limit (one gate, `eco_09542`, 322.8 ps before);
- flat timing at SS read a slew of 340 ps (limit 320) at the input of
  `u_config.slot_stride_q[1]` inside each lane in every stepping of
  release 1.2. The cause was the lane's own final hold stage, whose HB1xp67
  beside the south pin drove 125 um of wire; the flat check now fails on
  it (8 violators in each SS session of A, B and B1), and on release 1.3's
  base steppings A, B and B1 read no violator (worst slew slack +47.0,
  +26.0 and +26.0 ps at SS, R16a);
- margins: fce_top's setup slack at SS was +3.3 ps at sign-off in release
  1.2 (+27.0 ps in release 1.1). The cause was two hold cells that the
  lane's route-stage repair put on the port net of `cc_rd_ready` (plan,
  section The top's setup margin). On release 1.3's base the color-cache
  inputs read +25.8 ps or more at the top in the flow's report, and the
  top's worst path moved to a lane's scan output; its sign-off runs read
  +27.6 ps (R16a8) and +23.5 ps (R16a10, kept) at SS, so R13's +27.0 ps is
  not held on the kept layout. Hold at FF is thinner on the new base: the
  top +5.1 ps (release 1.2: +12.0), the lane +10.4 ps (+18.1), fce_order
  +10.1 ps (+9.95); the lane's setup at SS is +33.9 ps (+43.3);
- B1's own proofs read a copy of each routed netlist in which the spare
  flops that the change took bear their registers' names; under the spare
  names the equivalence tool found no partner for them and every try ended
  without a verdict (run record R14j). The sign-off command's equiv and rtl
  checks read the netlists as routed, spare names and all, and pass for both
  B1 levels;
- release 1.2 holds no pin slot for a later lane input, its top's spare
  clusters by the register bank, AHB-Lite slave and pass control lie 36 to
  80 um west of their registers, and its bench drives no FORMAT write whose
  data phase meets a falling fabric_rst_n. Release 1.3's base reserves six
  slots per lane, holds those clusters within 20 um (3.5 to 12.2 um), and
  its bench has the directed case in every stepping, which a slave phase
  kept through the reset fails (`tb/faults.sh`); all three await R16;
- mutant survivors, each argued here; the equivalence tool found every one
  NOT-EQUIVALENT at its own unit (`runs/mutant_proofs.rst`), so none is
  proved: fce_order 8 (it grants two ready candidates of lane 0 in the
  other order, which the interface leaves free) and 29 (a slot's tile is
  never compared in the cycle it is written, so the inverted gate clock
  moves that write half a cycle within it); fce_lane 92 (`close_start`
  stuck at 1 matters only if the next tile's last row passes the previous
  tile's metadata write, which the three-beat write-back stage prevents)
  and 104 (`update_q` not reset finishes, in the lane's first reset cycle,
  the metadata write of a tile whose beats were all accepted, which a reset
  one cycle later also does); fce_top's survivor (bit 22 of TILES, which is
  cleared at every START and counts at most 16,384 tiles in a pass), drawn
  as number 20 in steppings A and B and 19 in B1 (R14 and R15);
- the proof of stepping B's lane against the frozen RTL is recorded, not
  judged: its two new flops have no partner in the frozen RTL, and the
  proof ends INCONCLUSIVE (`tools/README.rst`);
- `fce_top_b`'s frozen check in the sign-off command starts from stepping
  A's final netlist (ports, netlist, clock tree, logic), not from its DEF:
  the command refuses a start whose content equals the final layout
  ("frozen.start is the final layout itself", tried again with this
  release's sign-off command 1.6d). `make eco-top-frozen` compares the two
  DEFs byte for byte instead;
- the top's drop with the lanes' own current maps and the chip-level
  figures come from a scratch analysis of release 1.0's layout; the hand-off
  map of the top rests on the equal-share model (integration note);
- open items stand in `signoff/pending` alone, which is empty; the mutant
  survivors above fail no check, so they are listed here;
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
| `make signoff` | the three steppings of every level to GDS, `signoff run --release` on each of the seven configurations (a plain run only where that fails), and every project check; the summary is `build/signoff/summary.txt`, the flat timing and clock lines of the three steppings `build/signoff/flat.txt`; `SIGNOFF_JOBS=N` gives the sign-off command N jobs without changing a layout |
| `make LEVEL=fce_top report` | every level to GDS and its timing report (partitions first) |
| `make eco` | stepping B: the patched lane synthesized, its changed cones copied into stepping A's routed lane, routed, its views, reports, parasitics and GDS, and the top's own DEF and GDS with it |
| `make eco-proof`, `make eco-check`, `make eco-top-frozen` | stepping B's proof against the patched RTL, its cell count against the bound, and its top's DEF against stepping A's, byte for byte |
| `make eco-proof-frozen` | the proof against the frozen RTL, whose verdict is recorded and not judged |
| `make eco-b1` (`eco-b1-lane`, `eco-b1-top`) | stepping B1: the patched RTL (`eco-b1-rtl`), stepping B's routed lane and top rewired on spare cells by query, the changed nets routed with every other wire held and spliced into stepping B's DEF, views, reports and GDS |
| `make eco-b1-proof`, `make eco-b1-top-proof` | B1's routed lane and top against the RTL with both patches, the spare flops read under their registers' names |
| `make clocks-compare-b1` | B1's clock insertion at every level against stepping B's, lane by lane |
| `make spare-inventory`, `make spare-pictures` | the spare cells of every level read from its final layout and held to the plan's rules, and the pictures with their clusters ringed |
| `make mutant-proofs` | one try of the equivalence tool on each argued mutant survivor |
| `make handoff` | the hand-off views of the three steppings (below) |
| `make flat-timing`, `make hierarchy-clocks` (`-b` for stepping B, `-b1` for B1) | the whole block timed flat, and core clock insertion at every level's registers |
| `make supply-map` | the lane's current under each supply piece of its abstract, from its sign-off run |
| `make LEVEL=... check-floorplan FLOORPLAN_STAGE=final` (`check-floorplan-b`, `check-floorplan-b1`, `check-floorplan-b1-top`), `make LEVEL=... check-targets` | floorplan, pin order, scan and other targets that the sign-off command does not measure |
| `make LEVEL=... scan-shift SCAN_STAGE=final`, `make scan-shift-b`, `make scan-shift-b1` | shift a pattern through every chain, against its traced length and polarity |
| `make xcheck`, `make xcheck-b`, `make xcheck-b1`, `make unit-tests` | four-state reset check of the three steppings, and the register bank's unit test |
| `make scan-faults`, `make xcheck-faults`, `make check-floorplan-faults`, `make check-targets-faults`, `make hierarchy-clocks-faults`, `make eco-check-fault`, `make eco-proof-fault`, `make eco-top-frozen-fault`, `make eco-b1-proof-fault`, `make eco-b1-top-proof-fault`, `make eco-b1-names-fault`, `make clocks-compare-b1-fault`, `make spare-inventory-faults`, `make mutant-proofs-fault`, `make supply-map-faults`, `make bench-faults`, `make unit-tests-faults` | each project check on planted faults |
| `make model` | the tracker's Murphi models |
| `make pictures` | the pictures in `doc/images` |

`build/` holds every result and is never committed. The specification is
`doc/interface.rst` (ports, registers, protocols, steppings B and B1) and
`doc/plan.rst` (structure, floorplan, clocking, power and budgets);
`doc/design_review.rst` keeps the review findings and the test that covers
each, and `doc/integration.rst` says how the block is built into the
render backend. `runs/` keeps the run table and records, and
`runs/signoff/` short excerpts of the sign-off reports.

## Hand-off views

`make handoff` writes the views that chip integration takes into
`build/handoff/NAME/` for each level of the three steppings (`fce_lane`,
`fce_order`, `fce_top`, `fce_lane_b`, `fce_top_b`, `fce_lane_b1`,
`fce_top_b1`), from a checkout whose sources equal their commit, with
`MANIFEST.sha256` (the digest of every file) and `SOURCE` (the commit). It
stops on a missing view. The views of
release 1.2 were written by `make handoff` in R15's clone right after its
`make signoff`, in 7 min 56 s: 84 views of the seven configurations and
`SOURCE`, 85 files in the manifest, commit 7106e89.

| view | file | made by |
|---|---|---|
| layout | `LEVEL.gds` | `make LEVEL=... finish` (`make eco` for stepping B, `make eco-b1` for B1) |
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
