R15: release 1.2, every step of make signoff passing from one commit
====================================================================

``make signoff THREADS=4 SIGNOFF_JOBS=8`` ran once in a fresh clone of
commit 7106e89 with an empty build folder, from 03:44:17 to 07:12:59 UTC
(12,522 s, 3 h 28 min), with nothing else running on the machine. The
clone was not touched during the run. ``SIGNOFF_JOBS`` gives the sign-off
command eight jobs and changes no layout.

7106e89 differs from 0ef8964, the commit that R14 ended at, only in the
README, the run records, the design review, the sign-off excerpts and the
pictures; no input of any stage changed. The run built every level of
stepping A from its RTL to GDS, ran the release bars on each (``signoff
run --release``, in which nothing may stand open and every figure is
compared with ``runs/signoff.csv``), then the project's own checks, then
stepping B's ECO, the release runs of its lane and top and its checks, then
stepping B1's lane and top from stepping B's routed layouts, their release
runs and their checks. Every release run gave SIGNOFF PASS, so no plain run
followed.

All 59 steps passed, among them ``fce_lane_b1/check-targets``, the step
that R14 missed. The DEF of every configuration has the same digest as
R14's and the working tree's, and the flat timing and clock lines below
equal R14's line for line. Its summary (``build/signoff/summary.txt``)::

  PASS  fce_lane/build  fce_lane report: 12 s
  PASS  fce_lane/release  SIGNOFF PASS fce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  fce_lane/signoff  SIGNOFF PASS of the release run
  PASS  fce_order/build  fce_order report: 20 s
  PASS  fce_order/release  SIGNOFF PASS fce_order: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  fce_order/signoff  SIGNOFF PASS of the release run
  PASS  fce_top/build  fce_top report: 15 s
  PASS  fce_top/release  SIGNOFF PASS fce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  fce_top/signoff  SIGNOFF PASS of the release run
  PASS  fce_lane/check-floorplan  FLOORPLAN PASS
  PASS  fce_lane/scan-shift  SCAN PASS
  PASS  fce_lane/check-targets  TARGETS PASS
  PASS  fce_order/check-floorplan  FLOORPLAN PASS
  PASS  fce_order/scan-shift  SCAN PASS
  PASS  fce_order/check-targets  TARGETS PASS
  PASS  fce_top/check-floorplan  FLOORPLAN PASS
  PASS  fce_top/scan-shift  SCAN PASS
  PASS  fce_top/check-targets  TARGETS PASS
  PASS  fce_lane/supply-map  VSS  280 pieces  59.42 mA  equal share 0.212 mA  measured 0.000 to 1.042 mA (p10 0.015, median 0.094, p90 0.611)  largest difference +0.830 mA (+391%) at M5 x 5
  PASS  block/xcheck  XCHECK PASS
  PASS  block/flat-timing  FLAT TIMING PASS: 6 of 6 sessions, top build/fce_top, lane build/fce_lane/final.v, parasitics from build/fce_lane
  PASS  block/hierarchy-clocks  HIERARCHY CLOCKS PASS: 3 of 3 corners, top build/fce_top, lane build/fce_lane/final.v, parasitics from build/fce_lane
  PASS  stepping_b/eco  stepping B report: 11 s
  PASS  fce_lane_b/release  SIGNOFF PASS fce_lane_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  fce_lane_b/signoff  SIGNOFF PASS of the release run
  PASS  fce_top_b/release  SIGNOFF PASS fce_top_b: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  fce_top_b/signoff  SIGNOFF PASS of the release run
  PASS  stepping_b/eco-check  ECO CHECK PASS: 190 cells added, resized or moved (cells_added 190, cells_resized 0, cells_moved 0), bound 300
  PASS  stepping_b/eco-proof  stepping B proof: 5 s
  PASS  stepping_b/eco-proof-fault  ECO PROOF FAULT PASS: NOT-EQUIVALENT (exit 1) at u_bank.g_bank[0].u_meta.u_ram.wd_in[39], in the fan-out of the planted fault
  PASS  stepping_b/eco-top-frozen  ECO TOP FROZEN PASS: build/fce_top_b/final.def equals build/fce_top/final.def (f75e8fa631a77724)
  PASS  stepping_b/scan-shift-b  SCAN PASS
  PASS  stepping_b/xcheck-b  XCHECK PASS
  PASS  stepping_b/flat-timing  FLAT TIMING PASS: 6 of 6 sessions, top build/fce_top, lane build/fce_lane_b/final.v, parasitics from build/fce_lane_b
  PASS  stepping_b/hierarchy-clocks  HIERARCHY CLOCKS PASS: 3 of 3 corners, top build/fce_top, lane build/fce_lane_b/final.v, parasitics from build/fce_lane_b
  PASS  fce_lane_b/check-floorplan  FLOORPLAN PASS
  PASS  fce_lane_b/check-targets  TARGETS PASS
  PASS  fce_top_b/check-targets  TARGETS PASS
  PASS  stepping_b1/eco-lane  stepping B1 gds: 5 s
  PASS  fce_lane_b1/release  SIGNOFF PASS fce_lane_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  fce_lane_b1/signoff  SIGNOFF PASS of the release run
  PASS  stepping_b1/eco-b1-proof  stepping B1 proof: 6 s
  PASS  stepping_b1/eco-b1-proof-fault  ECO PROOF FAULT PASS: NOT-EQUIVALENT (exit 1) at u_bank.g_bank[0].u_meta.u_ram.wd_in[11], in the fan-out of the planted fault
  PASS  stepping_b1/eco-b1-names-fault  NAMES FAULT register: refused (NAME SPARE REGISTERS FAIL: 0 flops of build/fce_lane_b1/synth.v hold expand_only_r)
  PASS  stepping_b1/xcheck-b1  XCHECK PASS
  PASS  fce_lane_b1/check-floorplan  FLOORPLAN PASS
  PASS  fce_lane_b1/check-targets  TARGETS PASS
  PASS  stepping_b1/eco-top  stepping B1 report: 11 s
  PASS  fce_top_b1/release  SIGNOFF PASS fce_top_b1: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  fce_top_b1/signoff  SIGNOFF PASS of the release run
  PASS  stepping_b1/eco-b1-top-proof  stepping B1 proof: 4 s
  PASS  stepping_b1/eco-b1-top-proof-fault  ECO PROOF FAULT PASS: NOT-EQUIVALENT (exit 1) at ahb_hrdata[1], in the fan-out of the planted fault
  PASS  stepping_b1/scan-shift-b1  SCAN PASS
  PASS  fce_top_b1/check-floorplan  FLOORPLAN PASS
  PASS  fce_top_b1/check-targets  TARGETS PASS
  PASS  stepping_b1/flat-timing  FLAT TIMING PASS: 6 of 6 sessions, top build/fce_top_b1, lane build/fce_lane_b1/final.v, parasitics from build/fce_lane_b1
  PASS  stepping_b1/hierarchy-clocks  HIERARCHY CLOCKS PASS: 3 of 3 corners, top build/fce_top_b1, lane build/fce_lane_b1/final.v, parasitics from build/fce_lane_b1
  PASS  stepping_b1/clocks-compare  CLOCKS COMPARE PASS: every level at 3 corners within 5.0 ps of B, register counts equal
  PASS  stepping_b1/clocks-compare-fault  CLOCKS COMPARE FAULT: caught (SS u_lane2: 2419 registers (+0), insertion 471.1 to 495.6 ps (+0.9, +2.0), mean 483.9 ps (+7.4) against B: FAIL)

The last line of the run: ``make signoff: all 59 steps passed``.

Flat timing and clock insertion of the three steppings
-------------------------------------------------------

``build/signoff/flat.txt``: each stepping's block linked flat from its
levels' final netlists with their own extraction, one mode and corner a
session, in ps::

  stepping A  func SS max worst slack 9.1 ps, total negative 0.0 ps
  stepping A  func SS min worst slack 34.7 ps, total negative 0.0 ps
  stepping A  func TT max worst slack 194.4 ps, total negative 0.0 ps
  stepping A  func TT min worst slack 23.3 ps, total negative 0.0 ps
  stepping A  func FF max worst slack 259.1 ps, total negative 0.0 ps
  stepping A  func FF min worst slack 15.7 ps, total negative 0.0 ps
  stepping A  shift SS max worst slack 797.3 ps, total negative 0.0 ps
  stepping A  shift SS min worst slack 45.6 ps, total negative 0.0 ps
  stepping A  shift TT max worst slack 867.6 ps, total negative 0.0 ps
  stepping A  shift TT min worst slack 26.5 ps, total negative 0.0 ps
  stepping A  shift FF max worst slack 907.2 ps, total negative 0.0 ps
  stepping A  shift FF min worst slack 16.3 ps, total negative 0.0 ps
  stepping A  SS top: 1036 registers, insertion 244.2 to 486.2 ps, mean 477.3 ps
  stepping A  SS u_lane0: 2417 registers, insertion 477.2 to 501.1 ps, mean 483.9 ps
  stepping A  SS u_lane1: 2417 registers, insertion 475.4 to 499.3 ps, mean 482.1 ps
  stepping A  SS u_lane2: 2417 registers, insertion 469.5 to 493.4 ps, mean 476.1 ps
  stepping A  SS u_lane3: 2417 registers, insertion 471.6 to 495.5 ps, mean 478.3 ps
  stepping A  SS u_order: 5329 registers, insertion 470.8 to 484.0 ps, mean 477.2 ps
  stepping A  SS spread of the levels' means 7.8 ps, at most 50
  stepping A  TT top: 1036 registers, insertion 171.1 to 344.1 ps, mean 338.1 ps
  stepping A  TT u_lane0: 2417 registers, insertion 341.1 to 359.4 ps, mean 346.5 ps
  stepping A  TT u_lane1: 2417 registers, insertion 339.4 to 357.7 ps, mean 344.8 ps
  stepping A  TT u_lane2: 2417 registers, insertion 334.3 to 352.5 ps, mean 339.7 ps
  stepping A  TT u_lane3: 2417 registers, insertion 336.3 to 354.6 ps, mean 341.7 ps
  stepping A  TT u_order: 5329 registers, insertion 336.3 to 343.9 ps, mean 340.2 ps
  stepping A  TT spread of the levels' means 8.4 ps, at most 50
  stepping A  FF top: 1036 registers, insertion 129.4 to 264.2 ps, mean 259.2 ps
  stepping A  FF u_lane0: 2417 registers, insertion 263.4 to 279.3 ps, mean 268.5 ps
  stepping A  FF u_lane1: 2417 registers, insertion 261.8 to 277.7 ps, mean 266.9 ps
  stepping A  FF u_lane2: 2417 registers, insertion 257.4 to 273.3 ps, mean 262.5 ps
  stepping A  FF u_lane3: 2417 registers, insertion 259.4 to 275.2 ps, mean 264.4 ps
  stepping A  FF u_order: 5329 registers, insertion 257.5 to 266.0 ps, mean 262.0 ps
  stepping A  FF spread of the levels' means 9.3 ps, at most 50
  stepping B  func SS max worst slack 7.8 ps, total negative 0.0 ps
  stepping B  func SS min worst slack 33.4 ps, total negative 0.0 ps
  stepping B  func TT max worst slack 195.9 ps, total negative 0.0 ps
  stepping B  func TT min worst slack 23.3 ps, total negative 0.0 ps
  stepping B  func FF max worst slack 258.7 ps, total negative 0.0 ps
  stepping B  func FF min worst slack 15.6 ps, total negative 0.0 ps
  stepping B  shift SS max worst slack 797.3 ps, total negative 0.0 ps
  stepping B  shift SS min worst slack 45.6 ps, total negative 0.0 ps
  stepping B  shift TT max worst slack 867.6 ps, total negative 0.0 ps
  stepping B  shift TT min worst slack 26.5 ps, total negative 0.0 ps
  stepping B  shift FF max worst slack 907.2 ps, total negative 0.0 ps
  stepping B  shift FF min worst slack 16.6 ps, total negative 0.0 ps
  stepping B  SS top: 1036 registers, insertion 244.2 to 486.2 ps, mean 477.3 ps
  stepping B  SS u_lane0: 2419 registers, insertion 478.0 to 501.3 ps, mean 484.3 ps
  stepping B  SS u_lane1: 2419 registers, insertion 476.2 to 499.5 ps, mean 482.4 ps
  stepping B  SS u_lane2: 2419 registers, insertion 470.2 to 493.6 ps, mean 476.5 ps
  stepping B  SS u_lane3: 2419 registers, insertion 472.4 to 495.7 ps, mean 478.6 ps
  stepping B  SS u_order: 5329 registers, insertion 470.8 to 484.0 ps, mean 477.2 ps
  stepping B  SS spread of the levels' means 7.8 ps, at most 50
  stepping B  TT top: 1036 registers, insertion 171.1 to 344.1 ps, mean 338.1 ps
  stepping B  TT u_lane0: 2419 registers, insertion 341.1 to 359.5 ps, mean 346.7 ps
  stepping B  TT u_lane1: 2419 registers, insertion 339.4 to 357.8 ps, mean 345.0 ps
  stepping B  TT u_lane2: 2419 registers, insertion 334.3 to 352.7 ps, mean 339.9 ps
  stepping B  TT u_lane3: 2419 registers, insertion 336.3 to 354.7 ps, mean 341.9 ps
  stepping B  TT u_order: 5329 registers, insertion 336.3 to 343.9 ps, mean 340.2 ps
  stepping B  TT spread of the levels' means 8.6 ps, at most 50
  stepping B  FF top: 1036 registers, insertion 129.4 to 264.2 ps, mean 259.2 ps
  stepping B  FF u_lane0: 2419 registers, insertion 263.5 to 279.4 ps, mean 268.7 ps
  stepping B  FF u_lane1: 2419 registers, insertion 261.8 to 277.7 ps, mean 267.0 ps
  stepping B  FF u_lane2: 2419 registers, insertion 257.4 to 273.4 ps, mean 262.6 ps
  stepping B  FF u_lane3: 2419 registers, insertion 259.4 to 275.3 ps, mean 264.6 ps
  stepping B  FF u_order: 5329 registers, insertion 257.5 to 266.0 ps, mean 262.0 ps
  stepping B  FF spread of the levels' means 9.5 ps, at most 50
  stepping B1  func SS max worst slack 10.2 ps, total negative 0.0 ps
  stepping B1  func SS min worst slack 34.8 ps, total negative 0.0 ps
  stepping B1  func TT max worst slack 196.0 ps, total negative 0.0 ps
  stepping B1  func TT min worst slack 23.6 ps, total negative 0.0 ps
  stepping B1  func FF max worst slack 257.5 ps, total negative 0.0 ps
  stepping B1  func FF min worst slack 14.5 ps, total negative 0.0 ps
  stepping B1  shift SS max worst slack 797.3 ps, total negative 0.0 ps
  stepping B1  shift SS min worst slack 46.8 ps, total negative 0.0 ps
  stepping B1  shift TT max worst slack 867.5 ps, total negative 0.0 ps
  stepping B1  shift TT min worst slack 27.1 ps, total negative 0.0 ps
  stepping B1  shift FF max worst slack 903.2 ps, total negative 0.0 ps
  stepping B1  shift FF min worst slack 16.2 ps, total negative 0.0 ps
  stepping B1  SS top: 1036 registers, insertion 247.1 to 486.9 ps, mean 477.9 ps
  stepping B1  SS u_lane0: 2419 registers, insertion 478.9 to 503.3 ps, mean 485.7 ps
  stepping B1  SS u_lane1: 2419 registers, insertion 477.0 to 501.5 ps, mean 483.8 ps
  stepping B1  SS u_lane2: 2419 registers, insertion 471.1 to 495.6 ps, mean 477.9 ps
  stepping B1  SS u_lane3: 2419 registers, insertion 473.3 to 497.7 ps, mean 480.1 ps
  stepping B1  SS u_order: 5329 registers, insertion 470.8 to 484.0 ps, mean 477.2 ps
  stepping B1  SS spread of the levels' means 8.5 ps, at most 50
  stepping B1  TT top: 1036 registers, insertion 173.2 to 344.6 ps, mean 338.5 ps
  stepping B1  TT u_lane0: 2419 registers, insertion 341.1 to 360.9 ps, mean 347.7 ps
  stepping B1  TT u_lane1: 2419 registers, insertion 339.4 to 359.2 ps, mean 346.0 ps
  stepping B1  TT u_lane2: 2419 registers, insertion 334.3 to 354.1 ps, mean 340.9 ps
  stepping B1  TT u_lane3: 2419 registers, insertion 336.3 to 356.1 ps, mean 342.9 ps
  stepping B1  TT u_order: 5329 registers, insertion 336.3 to 343.9 ps, mean 340.2 ps
  stepping B1  TT spread of the levels' means 9.2 ps, at most 50
  stepping B1  FF top: 1036 registers, insertion 131.0 to 264.6 ps, mean 259.6 ps
  stepping B1  FF u_lane0: 2419 registers, insertion 263.5 to 280.4 ps, mean 269.3 ps
  stepping B1  FF u_lane1: 2419 registers, insertion 261.8 to 278.7 ps, mean 267.6 ps
  stepping B1  FF u_lane2: 2419 registers, insertion 257.4 to 274.3 ps, mean 263.2 ps
  stepping B1  FF u_lane3: 2419 registers, insertion 259.4 to 276.3 ps, mean 265.2 ps
  stepping B1  FF u_order: 5329 registers, insertion 257.5 to 266.0 ps, mean 262.0 ps
  stepping B1  FF spread of the levels' means 9.7 ps, at most 50

Figures
-------

From each release run's ``report.json``: slack at the worst corner of each
kind, with the sign-off command's extraction and 5% derates; coverage and
mutants of the bench through that configuration; for the ECO steppings,
the frozen check's cells added and nets rerouted (stepping B's lane reroutes
the nets of its 190 new cells; the B1 levels add no cell, move, resize or
remove none, and reroute the nets that their changes touch). fce_top_b's
frozen check starts from stepping A's final netlist and counts no net.

=============  =======  =============  ============  ===============  ============  =========  =======  ==========  ================  =================  ===========  =============
configuration  verdict  setup SS (ps)  hold FF (ps)  cell area (um2)  placed cells  wire (um)  IR drop  power (mW)  lines / branches  mutants / control  cells added  nets rerouted
=============  =======  =============  ============  ===============  ============  =========  =======  ==========  ================  =================  ===========  =============
fce_lane       PASS     +43.3          +18.1         1,630.8          10,476        130,783    0.39%    41.6        98.2/96.9%        100/90%            -            -
fce_order      PASS     +107.2         +10.0         4,077.0          24,984        177,467    0.19%    3.7         100.0/97.1%       93/100%            -            -
fce_top        PASS     +3.3           +12.0         1,949.4          15,771        184,746    1.30%    172.2       98.9/97.2%        97/100%            -            -
fce_lane_b     PASS     +40.9          +18.0         1,646.6          10,602        133,669    0.39%    41.6        98.2/96.9%        100/90%            190          1010
fce_top_b      PASS     +3.8           +11.9         1,949.4          15,771        184,746    1.31%    172.3       98.9/97.2%        97/100%            0            -
fce_lane_b1    PASS     +41.6          +16.6         1,646.6          10,602        133,817    0.39%    41.6        98.2/96.9%        100/90%            0            10
fce_top_b1     PASS     +9.2           +11.2         1,949.4          15,771        186,787    1.31%    172.3       98.9/97.2%        97/100%            0            110
=============  =======  =============  ============  ===============  ============  =========  =======  ==========  ================  =================  ===========  =============

Every figure equals R14's and the record in ``runs/signoff.csv`` (the
``record`` item of each release run passed). The worst setup and hold
paths of every configuration are in ``runs/signoff/NAME.paths.txt`` and
each release run's lines in ``runs/signoff/NAME.log``, renewed from this
run by ``scripts/signoff_excerpts.py``; the paths are R14's, unchanged. The
top's worst setup path in all three steppings is the color-cache input
``cc2_rd_ready`` into lane 2, whose 400 ps budget counts from the top's
mean clock arrival.

Spare inventory
---------------

``make spare-inventory`` in R15's clone after the run, read from its final
layouts (the tables are in the integration note, section Spare cells)::

  fce_lane: 6 clusters, 120 cells (12 flops), 14.08 um2, 0.85% of the level's 1655.0 um2 of standard cells
  fce_order: 17 clusters, 340 cells (34 flops), 39.91 um2, 0.97% of the level's 4105.1 um2 of standard cells
  fce_top: 11 clusters, 220 cells (22 flops), 25.82 um2, 1.23% of the level's 2099.2 um2 of standard cells
  SPARE INVENTORY PASS: 3 of 3 levels

Stepping B1 takes five of the lane's spares (a flop, two HB4xp67, a BUFx2
and an AO22) and 67 of the top's (61 gates, five AOI22 of them as NOR2,
and six flops).

Hand-off
--------

``make handoff`` in the same clone right after the run, from 07:14:16 UTC,
took 7 min 56 s: 84 views of the seven configurations (12 each: layout,
abstract, timing and parasitics at SS, TT and FF, netlist, constraints of
both modes and the current map) and ``SOURCE``, 85 files in
``build/handoff/MANIFEST.sha256``, commit 7106e89. Against R14's hand-off,
56 of the 84 views have the same digest; the other 28 differ only in the
dates that their headers carry: the SPEF files in their ``*DATE`` line,
and the GDS files in the dates of their library and structure records
(with those dates set to zero, each GDS file has the same digest as R14's).
