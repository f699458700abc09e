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

Release 1.3 is in progress. Its base for stepping A is built by the
committed flow (run record `runs/r16a_base.rst`): every partition input
carries a transition budget that the partition is closed with and the top
holds (plan, section Partition input transitions); six pin slots on each
lane's south edge are reserved and blocked in the lane and below every lane
at the top (integration note, section Pins); the top's register bank,
AHB-Lite slave and pass control are held by their spare clusters (3.5 to
12.2 um, where release 1.2 had 36 to 80 um); the lane's hold repair no
longer slows its color-cache inputs; and the final hold stage repairs the
slew of its delay cells. On that base, R17 (run record
`runs/r17_resets.rst`) mends three faults of the top at a reset:
`ahb_hreadyout` is high from the fall of fabric_rst_n, STATUS is valid
after a fabric reset only from the second status snapshot taken after it,
and no asynchronously falling reset reaches a clock crossing's request or
data, which `make reset-launch` now checks. It also mends stepping B1's
lane script, which had gated the wrong term of the SINGLE flop on the new
lane. With the top laid out again and steppings B and B1 rebuilt on it by
their scripts, sign-off runs with `--record` (R17c, commit a45429e) end
SIGNOFF PASS for all seven configurations (`fce_top_b1` at 53c8062, after
its own goal of rerouted nets was set to the 114 that its change touches on
release 1.3's top). Every project check of
`make signoff` passes on the same layouts, run one by one. No `make
signoff` of release 1.3 has passed from one commit and no run under the
release bars has been made, so release 1.2 stays the signed-off release;
the table below gives R17c's figures, and R15's where R17c measured none.

Release 1.1 is commit e7171b5 (run R13), signed off under the release bars
for `fce_lane`, `fce_order`, `fce_top`, `fce_lane_b` and `fce_top_b`; it
gives the lane's color-cache pins a published order, keeps a sparse zone
beside the lane's metadata SRAMs for stepping B's patch, repairs hold and
slew after routing, and hands off a current map of every level. Release 1.0
(commit 6cc60c2, run R10) stays signed off for both steppings with the
earlier pin placement. Neither holds spare cells.

## Targets and results

Slack is from the sign-off command's extraction with 5% derates, in ps,
from R17c's runs (commit a45429e) unless a row names R15. Where the
steppings differ, figures are given as A / B / B1; fce_order is the same in
all three, and so is the top of stepping B, whose DEF is stepping A's byte
for byte.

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
| static IR drop | 3% per rail, 1.5% a level | lane 0.43% / 0.44% / 0.44%, fce_order 0.12%, top 0.38% / 0.38% / 0.38%; the top's figure rests on the equal-share model of the lanes' supply pieces (integration note), and release 1.2's top read 1.30% | met |
| coverage | 90% of lines and branches | lane 98.2/96.9% in every stepping; fce_order 100/97.1%; top 98.9/97.2% in A and B, 99.0/97.3% in B1 | met |
| mutants | 26 of 30, 14 of 20 in control | lane 30 of 30 and 18 of 20 in every stepping, fce_order 28 and 20, top 28 / 29 / 28 of 30 and 20 | met |
| stepping B ECO | at most 300 cells of a lane added or moved; new flops on existing clock leaves and chains | 186 added, 0 resized, 0 moved (64 removed); 2 flops on existing leaves and chains | met |
| stepping B1 | metal-only: no cell added, removed, moved or resized; nets rerouted no more than the change touches | no cell added, removed, moved or resized in the lane or the top; 10 and 114 nets rerouted, the nets that each change touches | met |
| proofs | routed netlist equal to the patched RTL, and a planted fault found | stepping B and both B1 levels EQUIVALENT; each planted fault NOT-EQUIVALENT at a point in its fan-out | met |
| size | about 110,000 placed cells | 84,614 (lanes 10,422 each, fce_order 25,072, top 17,854 own); steppings B and B1 85,102 | below estimate, see the plan |
| sign-off | SIGNOFF PASS at every level and every project check passing | SIGNOFF PASS for all seven configurations in runs with `--record` (R17c; `fce_top_b1` at 53c8062), every project check of `make signoff` passing on the same layouts, run one by one; no `make signoff` from one commit and no run under the release bars yet (release 1.2: all 59 steps from one commit, R15) | open |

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

New in release 1.3, signed off by R17c's runs with `--record` and not yet
under the release bars:

- partition input transition budgets, reserved pin slots, the top's spare
  clusters held by their logic, the lane's hold repair kept off its link
  inputs, and slew repair after the final hold stage (`runs/r16a_base.rst`);
- the top's resets (`runs/r17_resets.rst`): `ahb_hreadyout` high from the
  fall of fabric_rst_n, STATUS valid after a fabric reset from the second
  snapshot taken after it, and the START and snapshot crossings launched
  from a reset registered in their own clock, the held descriptor loading
  without the reset term; `make reset-launch` and `make reset-launch-b1`
  on the routed tops, seen to fail on release 1.3's base (six inputs) and on
  a planted copy (`make reset-launch-fault`);
- the bench's check of HREADYOUT at every change of fabric_rst_n and the
  directed tests `fabric_reset_ready` and `fabric_reset_start` in every
  configuration, each seen to fail on release 1.3's base and caught as a
  planted fault in `tb/faults.sh`; one test list a stepping, so fce_lane's
  and fce_order's benches now run early_retire, expand_reset and
  expand_only too;
- the interface note's resolve rule for SINGLE tiles, BUSY from the end of
  the CTRL write, and seven rules newly stated (`doc/interface.rst`,
  `doc/integration.rst`);
- the floorplan check holds every lane pin and top port to its published
  track, seen to fail on a pin one track off;
- stepping B's frozen rule lists the gates that the ECO removes from
  release 1.3's lane, B1's lane script gates the SINGLE flop's load term
  on the new lane (its proof EQUIVALENT again), and B1's crossing rule names
  the two spare flops that the change took;
- `make signoff` runs the register bank's unit test;
- the design review's rows BD-01 to BD-06, R6-1 to R6-8 and R7-1 to R7-7
  (`doc/design_review.rst`); rows whose cover is the release run stay open.

Open, or held with a weaker check than wanted:

- release 1.3 as a whole: no `make signoff` of it has passed from one
  commit and no run under the release bars has been made, so release 1.2
  stays the signed-off release; `make signoff` was started three times and
  stopped (run record R17). No hand-off views of release 1.3 have been
  written;
- the top's setup slack at SS is +25.3 ps (R13: +27.0 ps), on a
  color-cache input into lane 2 in the flow's report; the lane's hold at FF
  is +10.4 ps (release 1.2: +18.1) and its setup +33.9 ps (+43.3);
- the top's static drop reads 0.38% against release 1.2's 1.30%, with the
  lanes' currents counted (171.9 mW); the cause of the change is not known;
- a START met by a fabric reset is dropped in silicon when the reset
  reaches the START request first, but in the zero-delay bench the request
  always outlives the reset, so every case of `fabric_reset_start` runs its
  pass; the dropped outcome was exercised only on a scratch copy of the RTL.
  The case of a CTRL START whose data phase fabric_rst_n meets before its
  last edge (the fault that R17a had) landed in `fabric_reset_start` after
  R17c, with a bus master that drops its data phase at the fall: it fails
  on R17a's RTL in every stepping and passes on the present RTL in the
  simulator's own builds of the three top lists, but no sign-off run has
  read that bench. Its planted fault in `tb/faults.sh` restores both halves
  of R17a's defect, because the write strobe alone on the reset changes
  nothing at the ports;
- the bench fault of removing the slave's reset-to-idle is not caught,
  because the design abandons the write in other ways; a slave phase kept
  through the reset is caught (`tb/faults.sh`);
- B1's own proofs read a copy of each routed netlist in which the spare
  flops that the change took bear their registers' names; under the spare
  names the equivalence tool found no partner for them (run record R14j).
  The sign-off command's equiv and rtl checks read the netlists as routed,
  spare names and all, and pass for both B1 levels;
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
  as number 20 in steppings A and B and 19 in B1 (R14 and R15), and 19 in A
  and B1 in R17c; and fce_top's survivor 21 of R17c in every stepping
  (`u_reset.core_launch_rst_n` stuck at 1: the registered core reset
  differs from none at all only at the asynchronous fall of core_rst_n,
  which a zero-delay simulation cannot show, and after a core reset the
  snapshot contents are the reset values either way; the structure is held
  by `make reset-launch`), not tried on the equivalence tool;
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
