# Milksnake-FCE

Milksnake-FCE is the MSAA fast-clear eliminator of one GPU render backend.
Before a 4x MSAA target is sampled, it finds every 8x8 tile that a fast
clear left CLEARED, waits until earlier draw writes to the tile have
retired, puts the clear color into each pixel's lowest free fragment slot,
rewrites the sample indices and marks the tile EXPANDED. It is built in
ASAP7 for a 1.0 GHz core clock in three levels: `fce_top` with its AHB-Lite
registers, four `fce_lane` partitions with 16 SRAM macros in all, and the
pending-write tracker `fce_order`.

![fce_top placed](doc/images/fce_top.placed.png)

The design is not signed off. Every level is placed on its designed
floorplan at the real clocks; clock trees, routing, GDS and the sign-off
runs are still open.

## Targets and results

Figures come from run R04 at commit 1408b8c (layout, slow corner, ideal
clocks, 5% derates) and from the testbench at the commit named, unless a
row says otherwise. The runs are listed in `runs/runs.rst`.

| target | required | measured | state |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | placed WNS: lane +62.5 ps, fce_order +229.9 ps, top +14.6 ps; TNS 0 | placed only |
| fabric clock | 500 MHz | top +661.7 ps | placed only |
| scan shift | 100 MHz | shift constraints written; not timed after placement | open |
| hold | 8 ps uncertainty | about -5 ps at every level before any tree or hold repair | open |
| throughput | at least 28 pixels per cycle | 32.0 in the all-dirty workload at 64 bpp (RTL bench) | met on RTL |
| SLVT share | at most 28% of cells | 0% at every level | met at placement |
| top outline | about 3:2 | 273.0 x 183.6 um, 1.49 | met at placement |
| lane utilization | 52% on the routed layout | 49.3% placed (52.2% with the 6% expected from tree and repair) | open until routed |
| fce_order utilization | 50% on the routed layout | 47.2% placed (50.0% with the 6%) | open until routed |
| channels | at most 12 um | 4.0 um between lanes | met at placement |
| keep-out | 25 x 25 um, no cells, nothing below M7 | placement blockage, no rows, M1-M6 blockages, grid M7 only | met at placement |
| layers | lanes M1-M5, fce_order M1-M6, top M7 | settings and pins; no routing yet | open until routed |
| static IR drop | 3% per rail (1.5% a level) | not run | open |
| size | about 110,000 placed cells | about 84,000 placed cells in all (lanes 10,594 each) | below estimate, see the plan |
| sign-off | SIGNOFF PASS at every level | not run past the early checks | open |
| stepping B | ECO signed off at every level | not started | open |

The lane synthesizes to 8,473 cells against its estimate of 20,000, so the
block stays well under the planned size even with the tracker at its
largest accepted size (96 entries). Nothing is added to reach a size
(plan, section Measured sizes).

## What is closed and what is open

Closed:

- the specification (`doc/interface.rst`, `doc/plan.rst`) and two design
  reviews (`doc/design_review.rst`);
- the Murphi models of the tracker (`make model`, outside CI);
- the reference model and the RTL of all three levels;
- placement of every level with positive setup slack at SS;
- the project's floorplan and scan check, the scan shift simulation through
  all 24 chains, and the four-state reset check, each seen to fail on a
  planted fault.

Open:

- clock trees, hold repair, routing, GDS and the partitions' routed views;
- the full sign-off runs, coverage, mutants and the RTL freeze;
- static IR drop, flat timing across the hierarchy and port skew;
- the stepping B ECO.

## Building

The project needs these installed tools: `signoff` (the sign-off command,
which is the project's sign-off), OpenROAD, Yosys, Verilator, KLayout,
Murphi (`rumur`, for `make model` only) and the tools named in
`tools/README.rst`, which also says which tool runs each step. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, the lane's flow through global placement with its equivalence proof, early constraint checks of every level, the floorplan check |
| `make LEVEL=fce_top place` | every level through placement (partitions first) |
| `make LEVEL=fce_lane check-floorplan` | floorplan and scan rules of a placed level |
| `make LEVEL=fce_top scan-shift` | shift a pattern through every chain |
| `make xcheck` | four-state reset check |
| `make model` | the tracker's Murphi models |
| `make pictures` | the pictures in `doc/images` |

`build/` holds every result and is never committed.
