# Milksnake-FCE

Milksnake-FCE is the MSAA fast-clear eliminator of one GPU render backend.
Before a 4x MSAA target is sampled, it finds every 8x8 tile that a fast
clear left CLEARED, waits until earlier draw writes to the tile have
retired, puts the clear color into each pixel's lowest free fragment slot,
rewrites the sample indices and marks the tile EXPANDED. It is built in
ASAP7 for a 1.0 GHz core clock in three levels: `fce_top` with its AHB-Lite
registers, four `fce_lane` partitions with 16 SRAM macros in all, and the
pending-write tracker `fce_order`.

![fce_top routed](doc/images/fce_top.final.png)

The design is not signed off. Both partitions pass sign-off (SIGNOFF PASS
for fce_lane and fce_order). The top's run is SIGNOFF OPEN: 28 checks pass
and its static IR drop stands in `signoff/pending` with its figure and
cause. The stepping B ECO is not started.

## Targets and results

Layout figures are from run R07 and the sign-off runs of R08 (`runs/`), at
commits 5ac7767 (partitions) and 667d8e4 (top), with the RTL at its freeze (commit 24895d5); slack is from extracted parasitics with 5% derates.

| target | required | measured | state |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack at SS: lane +44.7 ps, fce_order +154.5 ps, top +20.9 ps (sign-off); flat across the hierarchy +18.1 ps | met |
| fabric clock | 500 MHz | met in the top's and the flat timing | met |
| scan shift | 100 MHz | over 6.4 ns of setup slack at every level | met |
| hold | 8 ps uncertainty | lane +17.3 ps, fce_order +12.6 ps, top +12.2 ps at FF (sign-off); flat +12.0 ps at FF | met |
| port budgets | cc 400 ps, pw 500/550 ps, md 450 ps, ahb 0.9 ns | sign-off sdc, slack and clocks pass at every level | met |
| throughput | at least 28 pixels per cycle | 31.996 in the all-dirty workload at 64 bpp | met |
| SLVT share | at most 28% of cells | 0% at every level | met |
| top outline | about 3:2 | 311.92 x 208.17 um, 1.498 | met |
| lane utilization | 52% on the routed layout | 52.9% (plan's definition) | met |
| fce_order utilization | 50% on the routed layout | 48.7% | met |
| channels | at most 12 um | 4.0 um between lanes | met |
| keep-out | 25 x 25 um, no cells, nothing below M7 | placement blockage, no rows, M1-M6 blockages, grid M7 only (floorplan check) | met |
| layers | lanes M1-M5, fce_order M1-M6, top M7 | sign-off routing passes at every level | met |
| static IR drop | 3% per rail, 1.5% a level | lane 0.53%, fce_order 0.15%; top 3.16% VDD and 3.62% VSS | open at the top |
| coverage | 90% of lines and branches | 98.9% and 97.2% (whole bench) | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | met |
| size | about 110,000 placed cells | about 83,600 (lanes 10,646 each, fce_order 24,669, top 16,325 own) | below estimate, see the plan |
| sign-off | SIGNOFF PASS at every level | fce_lane PASS, fce_order PASS, fce_top OPEN (IR drop) | open |
| stepping B | ECO signed off at every level | not started | open |

The lane synthesizes to 8,473 cells against its estimate of 20,000, so the
block stays well under the planned size even with the tracker at its
largest accepted size (96 entries). Nothing is added to reach a size
(plan, section Measured sizes).

## What is closed and what is open

Closed:

- the specification (`doc/interface.rst`, `doc/plan.rst`) and three design
  reviews (`doc/design_review.rst`, 29 of 32 rows closed);
- the Murphi models of the tracker (`make model`, outside CI);
- the reference model, the RTL of all three levels (frozen at commit
  24895d5) and the testbench: 12 runs, coverage and mutants above their bars;
- every level routed to GDS with no router or DRC violation;
- sign-off of fce_lane and fce_order (SIGNOFF PASS);
- flat timing of the whole block in both modes at SS, TT and FF;
- the floorplan and scan check, the scan shift through all 24 chains and the
  four-state reset check, each seen to fail on a planted fault.

Open:

- the top's static IR drop (`signoff/pending`): the lanes' current reaches
  the top grid through too few vias, and the port-buffer rows above the
  lanes are fed only along their rails;
- three review rows: the SINGLE marking of stepping B, a top-level check of
  the color-before-write-back order of each row (checked only in the lane's
  own simulation so far), and writes to read-only registers;
- the stepping B ECO and its sign-off;
- the check of clock insertion across the hierarchy (`make
  hierarchy-clocks`, spread of the levels' means 12.5 ps at SS against
  50 ps) has not yet been seen to fail on a bad input;
- `make signoff` has not been run as one command from a clean checkout:
  the levels were built stage by stage and signed off one run at a time.

## Building

The project needs these installed tools: `signoff` (the sign-off command,
which is the project's sign-off), OpenROAD and OpenSTA, Yosys, Verilator,
KLayout, Murphi (`rumur`, for `make model` only) and the tools named in
`tools/README.rst`, which also says which tool runs each step. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the lane's flow through global placement with its equivalence proof, early constraint checks of every level, the floorplan check and its planted faults |
| `make LEVEL=fce_top report` | every level to GDS and its timing report (partitions first) |
| `make signoff` | every level to GDS, `signoff run` on each, then the floorplan, scan and reset checks |
| `make flat-timing` | the whole block timed flat from every level's netlist and parasitics |
| `make hierarchy-clocks` | core clock insertion at every level's registers, read flat |
| `make LEVEL=fce_lane check-floorplan FLOORPLAN_STAGE=final` | floorplan and scan rules of a level |
| `make LEVEL=fce_top scan-shift SCAN_STAGE=final` | shift a pattern through every chain |
| `make xcheck` | four-state reset check |
| `make model` | the tracker's Murphi models |
| `make pictures` | the pictures in `doc/images` |

`build/` holds every result and is never committed. The specification is
`doc/interface.rst` (ports, registers, protocols) and `doc/plan.rst`
(structure, floorplan, clocking and budgets); `doc/design_review.rst` keeps
the review findings and the test that covers each.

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
