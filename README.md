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

Release 1.3 is commit 74b78d7 (run R18, run record `runs/r18_release.rst`).
One `make signoff` from a fresh clone of that commit with an empty build
folder, at 4 threads, passed all 65 of its steps in 2 h 10 min: SIGNOFF PASS
under the sign-off command's release bars for all seven configurations
(`fce_lane`, `fce_order`, `fce_top`, `fce_lane_b`, `fce_top_b`,
`fce_lane_b1`, `fce_top_b1`), with the locked limits compared and every
figure equal to its record, and every project check, the reset-launch
checks included. `make handoff` ran in the same clone.

Commit 4c9dfe1 adds to the bench a fabric reset that falls in either cycle
of an ERROR response, states in the interface note that HRESP reads OKAY
from the first fabric edge of such a reset, and plants the fault of an HRESP
kept through the reset in `tb/faults.sh`; its RTL and layouts are release
1.3's. R19, one `make signoff` from a fresh clone of 4c9dfe1 (run record
`runs/r19_bench.rst`), passed all 65 steps with SIGNOFF PASS under the
release bars for all seven configurations, and every layout figure equal
to R18's. The figures below are R18's, which R19 repeats; coverage and
mutants are R19's.

Release 1.3 holds, beyond release 1.2:

- the top's resets as the interface note states them: `ahb_hreadyout` is
  high from the fall of fabric_rst_n, STATUS is valid after a fabric reset
  from the second status snapshot taken after it, and the START and
  snapshot crossings are launched from a reset registered in their own
  clock, the held descriptor loading without the reset term (run record
  `runs/r17_resets.rst`); release 1.2 and earlier do not;
- a transition budget at every partition input that the partition is
  closed with and the top holds (plan, section Partition input
  transitions), six reserved pin slots on each lane's south edge (integration
  note, section Pins), the top's register bank, AHB-Lite slave and pass
  control held beside their spare clusters, and slew repair after the final
  hold stage (run record `runs/r16a_base.rst`).

Earlier releases, each signed off under the release bars: 1.2 (commit
7106e89, run R15, spare cells in every level and stepping B1), 1.1 (commit
e7171b5, run R13) and 1.0 (commit 6cc60c2, run R10).

## Targets and results

Slack is from the sign-off command's extraction with 5% derates, in ps,
from R18's release runs (commit 74b78d7). Where the steppings differ,
figures are given as A / B / B1; fce_order is the same in all three, and so
is the top of stepping B, whose DEF is stepping A's byte for byte.

| target | required | measured (A / B / B1) | state |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack at SS: lane +33.9 / +34.0 / +34.1, fce_order +105.4, top +25.3 / +25.1 / +25.0; flat across the hierarchy +16.2 / +15.4 / +15.4 | met |
| fabric clock | 500 MHz | met in the top's and the flat timing | met |
| scan shift | 100 MHz | setup slack lane +6.48 ns, fce_order +6.65 ns, top +0.59 ns (the one-period bound of the clock crossings, which shift keeps) | met |
| hold | 8 ps uncertainty | at FF: lane +10.4 / +9.9 / +9.1, fce_order +10.1, top +16.7 / +16.5 / +16.1; flat +16.2 in every stepping | met |
| port budgets | cc 400 ps, pw 500/550 ps, md 450 ps, ahb 0.9 ns | sign-off sdc, slack and clocks pass at every level | met |
| clock balance across levels | spread of the levels' mean insertion at most 50 ps | at SS 13.9 ps in every stepping, at TT 9.7 / 10.0 / 10.1, at FF 9.8 / 10.1 / 10.0; each level of B1 within 0.4 ps of stepping B's | met |
| throughput | at least 28 pixels per cycle | 31.996 in the all-dirty workload at 64 bpp in every stepping, B1 with EXPAND_ONLY set and clear | met |
| SLVT share | at most 28% of cells | 0% at every level | met |
| outline | top about 3:2; die area goals 7,851 / 8,587 / 64,933 um2 | 311.92 x 208.17 um (1.498); 7,850 / 8,586 / 64,932 um2 | met |
| lane utilization | 52% on the routed layout, stepping B's lane at most 54% with spares | 52.7% / 53.2% / 53.2%, plan's definition, spares counted | met |
| fce_order utilization | 50% on the routed layout | 49.2% | met |
| spare cells | about 1% of each level's cell area, at most 1.3% | fce_lane 0.85% (6 clusters of 20 cells), fce_order 0.97% (17), fce_top 1.16% (11) | met |
| lane pin plan | color-cache links in an order that the color cache can follow | published in `doc/integration.rst` (sections Color-cache pins and Pins), every pin and top port held to its published track by the floorplan check in every stepping; B1's new pin on reserved slot cfg2 | met |
| layers | lanes M1-M5, fce_order M1-M6, top M7 | sign-off routing passes at every level | met |
| static IR drop | 3% per rail, 1.5% a level | lane 0.43% / 0.44% / 0.44%, fce_order 0.12%, top 0.38% / 0.38% / 0.38%; the top's figure rests on the equal-share model of the lanes' supply pieces (integration note), and release 1.2's top read 1.30%, a change whose cause is not known | met |
| coverage | 90% of lines and branches | R19: lane 98.2/96.9% in every stepping; fce_order 100/97.1%; top 98.9 / 99.0 / 99.0% of lines and 97.2 / 97.2 / 97.3% of branches | met |
| mutants | 26 of 30, 14 of 20 in control | R19: lane 30 of 30 and 18 of 20 in every stepping, fce_order 28 and 20, top 28 / 29 / 28 of 30 and 20 in every stepping | met |
| stepping B ECO | at most 300 cells of a lane added or moved; new flops on existing clock leaves and chains | 186 added, 0 resized, 0 moved (64 removed); 2 flops on existing leaves and chains | met |
| stepping B1 | metal-only: no cell added, removed, moved or resized; nets rerouted no more than the change touches | no cell added, removed, moved or resized in the lane or the top; 10 and 114 nets rerouted, the nets that each change touches | met |
| proofs | routed netlist equal to the patched RTL, and a planted fault found | stepping B and both B1 levels EQUIVALENT; each planted fault NOT-EQUIVALENT at a point in its fan-out | met |
| size | about 110,000 placed cells | 84,614 (lanes 10,422 each, fce_order 25,072, top 17,854 own); steppings B and B1 85,102 | below estimate, see the plan |
| sign-off | SIGNOFF PASS at every level and every project check passing | one `make signoff` from a fresh clone of 74b78d7: SIGNOFF PASS under the release bars for all seven configurations and all 65 steps passed (R18); the same at 4c9dfe1 with the bench's ERROR-response reset (R19) | met |

The lane synthesizes to 8,502 cells against its estimate of 20,000, so the
block stays well under the planned size even with the tracker at its
largest accepted size (96 entries). Nothing is added to reach a size (plan,
section Measured sizes).

## What is closed and what is open

Closed, in R18 unless another run is named:

- the specification (`doc/interface.rst`, `doc/plan.rst`) with the rules
  of steppings B and B1, and the design review (`doc/design_review.rst`,
  67 rows, every one closed);
- the Murphi models of the tracker (`make model`, outside CI);
- the reference model, the RTL of all three levels (the lane and fce_order
  unchanged since commit 24895d5, the top since 82ccaf1), stepping B's and
  B1's patches (`eco/stepping_b.patch`, `eco/stepping_b1.patch`), and the
  testbench of the three steppings: 12 runs each, every configuration
  running its stepping's top test list, with coverage and mutants above
  their bars; the bench checks HREADYOUT at every change of fabric_rst_n
  and drives a fabric reset against a FORMAT write, a STATUS read, a CTRL
  START, including a START whose data phase the reset meets before its
  last edge, and either cycle of an ERROR response, after which HRESP must
  read OKAY from the first fabric edge in the reset; `tb/faults.sh` catches
  a planted fault for each, 16 in all (`make bench-faults`, outside
  `make signoff`, at 4c9dfe1);
- every level of the three steppings to GDS by `make signoff`, signed off
  under the release bars; a stage after routing at every level repairs
  hold under a final margin and slew on the extracted wires by ECO;
- flat timing in both modes at SS, TT and FF, clock insertion across the
  hierarchy and B1's against B's, the floorplan (every lane pin and top
  port on its published track), scan, target and supply-map checks, the
  scan shift through every chain, the four-state reset check, the register
  bank's unit test and the reset-launch check of the routed tops (no
  asynchronous reset reaches a crossing's launch register's data or clock
  gate), each seen to fail on a planted fault, in `make signoff`;
- stepping B: the ECO on stepping A's routed lane (186 cells added, 64
  removed, none resized or moved, against the bound of 300), its proof
  against the patched RTL with its planted fault, and the byte-for-byte
  freeze of its top (`make eco-top-frozen`, with its planted fault);
- stepping B1 as a metal-only change of stepping B's routed lane and top on
  spare cells alone (`make eco-b1`): no cell added, removed, moved or
  resized, fill included; the lane reroutes 10 nets and the top 114, the
  nets that each change touches, with every other wire held; both levels
  EQUIVALENT to the RTL with both patches, each planted fault found
  NOT-EQUIVALENT in its fan-out;
- spare cells in the base layers of every level, read from each final
  layout and held to the plan's rules (`make spare-inventory`, planted
  faults caught), published in the integration note (section Spare
  cells) and ringed in a picture of each level (`doc/images/*.spares.png`);
- the hand-off views of the three steppings at every level, current maps
  included, written by `make handoff` in R18's clone;
- the integration notes (`doc/integration.rst`): pins, power, the spare
  inventory, steppings and what the chip's grid must hold;
- one try of the equivalence tool on each mutant survivor of release 1.2
  (`make mutant-proofs`, run record `runs/mutant_proofs.rst`).

Open, or held with a weaker check than wanted:

- the top's setup slack at SS is +25.3 ps (release 1.1: +27.0 ps), on a
  color-cache input into lane 2; the lane's hold at FF is +10.4 ps and its
  setup +33.9 ps (release 1.2: +18.1 and +43.3);
- the top's static drop reads 0.38% against release 1.2's 1.30%, with the
  lanes' currents counted (171.9 mW); the cause of the change is not known;
- a START met by a fabric reset is dropped in silicon when the reset
  reaches the START request first, but in the zero-delay bench the request
  always outlives the reset, so every case of `fabric_reset_start` runs its
  pass; the dropped outcome was exercised only on a scratch copy of the
  RTL. The planted fault of the abandoned START in `tb/faults.sh` restores
  both halves of the defect that the run record R17 describes, because the
  write strobe alone on the reset changes nothing at the ports;
- the bench fault of removing the slave's reset-to-idle is not caught,
  because the design abandons the write in other ways; a slave phase kept
  through the reset is caught (`tb/faults.sh`);
- B1's own proofs read a copy of each routed netlist in which the spare
  flops that the change took bear their registers' names; under the spare
  names the equivalence tool found no partner for them (run record R14j).
  The sign-off command's equiv and rtl checks read the netlists as routed,
  spare names and all, and pass for both B1 levels;
- mutant survivors, each argued here and failing no check, in R19:
  fce_order 8 (it grants two ready candidates of lane 0 in
  the other order, which the interface leaves free) and 29 (a slot's tile
  is never compared in the cycle it is written, so the inverted gate clock
  moves that write half a cycle within it); fce_lane 92 (`close_start`
  stuck at 1 matters only if the next tile's last row passes the previous
  tile's metadata write, which the three-beat write-back stage prevents)
  and 104 (`update_q` not reset finishes, in the lane's first reset cycle,
  the metadata write of a tile whose beats were all accepted, which a reset
  one cycle later also does), the lane's in every stepping; fce_top 19
  (bit 22 of TILES, which is cleared at every START and counts at most
  16,384 tiles in a pass; caught in fce_top_b's R19 run, a survivor in
  fce_top and fce_top_b1) and 21, in every stepping
  (`u_reset.core_launch_rst_n` stuck at 1: the registered core reset
  differs from none at all only at the asynchronous fall of core_rst_n,
  which a zero-delay simulation cannot show, and after a core reset the
  snapshot contents are the reset values either way; the structure is held
  by `make reset-launch`). The equivalence tool found the first five
  NOT-EQUIVALENT at their units (`runs/mutant_proofs.rst`), so none is
  proved; fce_top 21 was not tried on it;
- the proof of stepping B's lane against the frozen RTL is recorded, not
  judged: its two new flops have no partner in the frozen RTL, and the
  proof ends INCONCLUSIVE (`tools/README.rst`);
- `fce_top_b`'s frozen check in the sign-off command starts from stepping
  A's final netlist (ports, netlist, clock tree, logic), not from its DEF:
  the command refuses a start whose content equals the final layout
  ("frozen.start is the final layout itself", sign-off command 1.6d).
  `make eco-top-frozen` compares the two DEFs byte for byte instead;
- the top's drop with the lanes' own current maps and the chip-level
  figures come from a scratch analysis of release 1.0's layout; the hand-off
  map of the top rests on the equal-share model (integration note);
- `signoff/pending` is empty;
- the SRAMs are the platform's fake macros with typical-only Liberty and no
  layout, so power, drop and the SRAM paths are estimates;
- the block has 84,614 placed cells against the estimate of 110,000 (plan,
  section Measured sizes).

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
stops on a missing view. The views of release 1.3 were written by `make
handoff` in R18's clone right after its `make signoff`, in 3 min 53 s: 84
views of the seven configurations and `SOURCE`, 85 files in the manifest,
commit 74b78d7.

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
