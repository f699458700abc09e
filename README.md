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

Release 1.1 is being signed off (run R11, below); until its record lands,
the figures in this file are release 1.0's. Release 1.0 is signed off. One `make signoff` from a fresh clone (run R10)
gave SIGNOFF PASS for all five configurations, `fce_lane`, `fce_order` and
`fce_top` of stepping A and `fce_lane_b` and `fce_top_b` of stepping B,
each under the sign-off command's release bars, and every project check it
runs passed (32 of 32 steps). `signoff/pending` is empty. Release 1.0 is
the design, flow and checks of commit 6cc60c2, which that run built and
signed off; the commits after it add only the run's records and the
documents.

## Targets and results

Figures are from run R10, one `make signoff` from a fresh clone with an
empty build folder at commit 6cc60c2 and 4 threads
(`runs/r10_release.rst`), with the RTL at its freeze (commit 24895d5) and
stepping B as the patch in `eco/`. Slack is from the sign-off command's
extraction with 5% derates. Stepping B's figures are given where they
differ from stepping A's.

| target | required | measured | state |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack at SS: lane +44.7 ps (B +43.9), fce_order +154.5 ps, top +15.3 ps (B +15.4); flat across the hierarchy +16.5 ps | met |
| fabric clock | 500 MHz | met in the top's and the flat timing | met |
| scan shift | 100 MHz | setup slack lane +6.48 ns, fce_order +6.67 ns, top +0.67 ns (the one-period bound of the clock crossings, which shift keeps) | met |
| hold | 8 ps uncertainty | lane +17.3 ps (B +17.2), fce_order +12.6 ps, top +13.2 ps (B +13.1) at FF; flat +12.7 ps at FF | met |
| port budgets | cc 400 ps, pw 500/550 ps, md 450 ps, ahb 0.9 ns | sign-off sdc, slack and clocks pass at every level | met |
| clock balance across levels | spread of the levels' mean insertion at most 50 ps | 9.9 ps at SS, 8.8 ps at TT, 9.2 ps at FF | met |
| throughput | at least 28 pixels per cycle | 31.996 in the all-dirty workload at 64 bpp, both steppings | met |
| SLVT share | at most 28% of cells | 0% at every level | met |
| outline | top about 3:2; die area goals 7,851 / 8,587 / 64,933 um2 | 311.92 x 208.17 um (1.498); 7,850 / 8,586 / 64,932 um2 | met |
| lane utilization | 52% on the routed layout | 52.9% (B 53.4%), plan's definition | met |
| fce_order utilization | 50% on the routed layout | 48.7% | met |
| plain channels | at most 12 um | 3.9 to 4.1 um between lanes, 11.5 um from fce_order to the keep-out | met |
| keep-out | 25 x 25 um, no cells, nothing below M7 | x 248.5 to 273.5 um, y 8 to 33 um; no rows, no cells, no wire below M7 | met |
| layers | lanes M1-M5, fce_order M1-M6, top M7 | sign-off routing passes at every level | met |
| static IR drop | 3% per rail, 1.5% a level | lane 0.53% (B 0.58%), fce_order 0.15%, top 0.80% VDD and 0.32% VSS | met |
| coverage | 90% of lines and branches | 98.9% and 97.2% (whole bench) | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | met |
| stepping B ECO | at most 300 cells of a lane added or moved; new flops on existing clock leaves and chains | 190 added, 0 resized, 0 moved (64 removed); 2 flops on existing leaves, in chains 1 and 2 | met |
| stepping B proof | routed netlist equal to the patched RTL | EQUIVALENT | met |
| size | about 110,000 placed cells | 82,362 (lanes 10,646 each, fce_order 24,669, top 15,109 own) | below estimate, see the plan |
| sign-off | SIGNOFF PASS at every level and every project check passing | SIGNOFF PASS for fce_lane, fce_order, fce_top, fce_lane_b and fce_top_b with the release bars; 32 of 32 steps of `make signoff` | met |

The lane synthesizes to 8,502 cells against its estimate of 20,000, so the
block stays well under the planned size even with the tracker at its
largest accepted size (96 entries). Nothing is added to reach a size (plan,
section Measured sizes).

## What is closed and what is open

Closed:

- the specification (`doc/interface.rst`, `doc/plan.rst`), with the
  stepping B rules, and three design reviews (`doc/design_review.rst`, all
  32 rows closed);
- the Murphi models of the tracker (`make model`, outside CI);
- the reference model, the RTL of all three levels (frozen at commit
  24895d5), and the testbench of both steppings: 12 runs each, with the
  single-fragment and DR-07 backpressure runs in stepping B's, coverage and
  mutants above their bars;
- sign-off of every level of both steppings, with the release bars (R10);
- the top's static drop, from 3.16% and 3.62% to 0.80% and 0.32%, and its
  hold cells, from 1,581 to 365, each at its cause (R09);
- stepping B as a scripted ECO on stepping A's routed lane, within the
  300-cell bound, proved equal to the patched RTL;
- flat timing in both modes at SS, TT and FF, clock insertion across the
  hierarchy, the floorplan, scan and target checks, the scan shift through
  every chain of both steppings against its traced length and polarity, the
  four-state reset check of both steppings and the register bank's unit
  test, each seen to fail on a planted fault;
- the hand-off views of both steppings (`make handoff`) and the integration
  notes (`doc/integration.rst`).

Open, or held with a weaker check than wanted:

- the proof of stepping B's lane against the frozen RTL, which should fail,
  ends without a verdict (exit 2, INCONCLUSIVE) rather than NOT-EQUIVALENT,
  because the two new flops have no partner there and random runs from
  reset reach no SINGLE tile; `make eco-proof-fault` takes any exit but 0
  as the failure (`tools/README.rst`);
- `fce_top_b`'s frozen check holds the top's ports, cells, connections and
  clock tree against stepping A's final netlist, not its layout, because its
  layout is stepping A's own DEF, which the command will not compare with
  itself;
- the SRAMs are the platform's fake macros with typical-only Liberty and no
  layout, so power, drop and the SRAM paths are estimates;
- the block has about 82,400 placed cells against the estimate of 110,000
  (plan, section Measured sizes);
- the top's setup slack at SS is 15.3 ps, on the color-cache ready inputs
  into the lanes.

## Building

The project needs these installed tools: `signoff` (the sign-off command,
which is the project's sign-off), OpenROAD and OpenSTA, Yosys, Verilator,
KLayout, Murphi (`rumur`, for `make model` only) and the tools named in
`tools/README.rst`, which also says which tool runs each step. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the lane's flow through global placement with its equivalence proof, early constraint checks of every level, the floorplan check and its planted faults |
| `make signoff` | both steppings of every level to GDS, `signoff run --release` on each configuration (a plain run only where that fails), and every project check; the summary is `build/signoff/summary.txt` |
| `make LEVEL=fce_top report` | every level to GDS and its timing report (partitions first) |
| `make eco` | stepping B: the patched lane synthesized, its changed cones copied into stepping A's routed lane, routed, its views and GDS, and the top's GDS with it |
| `make eco-proof`, `make eco-check` | stepping B's proof against the patched RTL, and its cell count against the bound |
| `make handoff` | the hand-off views of both steppings (below) |
| `make flat-timing`, `make hierarchy-clocks` | the whole block timed flat, and core clock insertion at every level's registers |
| `make LEVEL=... check-floorplan FLOORPLAN_STAGE=final`, `make LEVEL=... check-targets` | floorplan, scan and other targets that the sign-off command does not measure |
| `make LEVEL=... scan-shift SCAN_STAGE=final`, `make scan-shift-b` | shift a pattern through every chain, against its traced length and polarity |
| `make xcheck`, `make xcheck-b`, `make unit-tests` | four-state reset check of both steppings, and the register bank's unit test |
| `make scan-faults`, `make xcheck-faults`, `make check-floorplan-faults`, `make check-targets-faults`, `make hierarchy-clocks-faults`, `make eco-check-fault`, `make eco-proof-fault`, `make bench-faults`, `make unit-tests-faults` | each project check on planted faults |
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
stepping B until `make eco` has built it.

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
