R13: release 1.1, one make signoff from a fresh clone
=====================================================

``make signoff THREADS=4 SIGNOFF_JOBS=10`` ran once in a fresh clone of
commit e7171b5 with an empty build folder, from 11:50 to 14:18 (8,826 s,
2 h 27 min). ``SIGNOFF_JOBS`` gives the sign-off command ten jobs and
changes no layout. It built every level of stepping A from its RTL to GDS,
ran the release bars on each (``signoff run --release``, in which nothing
may stand open and every figure is compared with ``runs/signoff.csv``),
then the project's own checks, then stepping B's ECO, the release runs of
its lane and top, and its own checks, flat timing and clock insertion
included. Every release run gave SIGNOFF PASS, so no plain run followed,
and all 38 steps passed. The commit holds R12's layouts: since R12 only the
hand-off steps and the pictures changed, and every figure came out as R12
recorded it (the ``record`` item of each release run passed). Its summary
(``build/signoff/summary.txt``)::

  PASS  fce_lane/build  fce_lane report: 8 s
  PASS  fce_lane/release  SIGNOFF PASS fce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  fce_lane/signoff  SIGNOFF PASS of the release run
  PASS  fce_order/build  fce_order report: 15 s
  PASS  fce_order/release  SIGNOFF PASS fce_order: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  fce_order/signoff  SIGNOFF PASS of the release run
  PASS  fce_top/build  fce_top report: 12 s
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
  PASS  fce_lane/supply-map  VSS  280 pieces  59.40 mA  equal share 0.212 mA  measured 0.000 to 1.046 mA (p10 0.014, median 0.094, p90 0.611)  largest difference +0.833 mA (+393%) at M5 x 5
  PASS  block/xcheck  XCHECK PASS
  PASS  block/flat-timing  FLAT TIMING PASS: 6 of 6 sessions, lane build/fce_lane/final.v, parasitics from build/fce_lane
  PASS  block/hierarchy-clocks  HIERARCHY CLOCKS PASS: 3 of 3 corners, lane build/fce_lane/final.v, parasitics from build/fce_lane
  PASS  stepping_b/eco  stepping B report: 9 s
  PASS  fce_lane_b/release  SIGNOFF PASS fce_lane_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  fce_lane_b/signoff  SIGNOFF PASS of the release run
  PASS  fce_top_b/release  SIGNOFF PASS fce_top_b: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  fce_top_b/signoff  SIGNOFF PASS of the release run
  PASS  stepping_b/eco-check  ECO CHECK PASS: 190 cells added, resized or moved (cells_added 190, cells_resized 0, cells_moved 0), bound 300
  PASS  stepping_b/eco-proof  stepping B proof: 5 s
  PASS  stepping_b/eco-proof-fault  ECO PROOF FAULT PASS: NOT-EQUIVALENT (exit 1) at u_bank.g_bank[1].u_meta.u_ram.wd_in[5], in the fan-out of the planted fault
  PASS  stepping_b/eco-top-frozen  ECO TOP FROZEN PASS: build/fce_top_b/final.def equals build/fce_top/final.def (ce5ed7cfc98e41ac)
  PASS  stepping_b/scan-shift-b  SCAN PASS
  PASS  stepping_b/xcheck-b  XCHECK PASS
  PASS  stepping_b/flat-timing  FLAT TIMING PASS: 6 of 6 sessions, lane build/fce_lane_b/final.v, parasitics from build/fce_lane_b
  PASS  stepping_b/hierarchy-clocks  HIERARCHY CLOCKS PASS: 3 of 3 corners, lane build/fce_lane_b/final.v, parasitics from build/fce_lane_b
  PASS  fce_lane_b/check-floorplan  FLOORPLAN PASS
  PASS  fce_lane_b/check-targets  TARGETS PASS
  PASS  fce_top_b/check-targets  TARGETS PASS
  make signoff: all 38 steps passed

Figures
-------

Each configuration's verdict lines are in ``runs/signoff/NAME.log`` and its
worst setup path at SS and hold path at FF in func mode in
``runs/signoff/NAME.paths.txt`` (``scripts/signoff_excerpts.py``). The
top's worst setup path runs from ``cc1_col_ready`` into lane 1.

=========================  ==========  ==========  ==========  ==========  ==========
figure                     fce_lane    fce_order   fce_top     fce_lane_b  fce_top_b
=========================  ==========  ==========  ==========  ==========  ==========
verdict (release bars)     PASS        PASS        PASS        PASS        PASS
setup slack, func SS       +44.1 ps    +167.4 ps   +27.0 ps    +42.7 ps    +27.1 ps
hold slack, func FF        +17.2 ps    +8.5 ps     +14.6 ps    +17.2 ps    +14.6 ps
static IR drop, VDD / VSS  0.41/0.44%  0.13/0.13%  1.27/0.32%  0.41/0.45%  1.28/0.32%
placed cells               10,581      24,716      15,771 own  10,707      15,771 own
cell area                  1,634 um2   4,039 um2   1,950 um2   1,649 um2   1,950 um2
power (workload)           41.6 mW     3.6 mW      172.0 mW    41.6 mW     172.1 mW
coverage, lines/branches   98.2/96.9%  100/97.1%   98.9/97.2%  98.2/96.9%  98.9/97.2%
mutants, all               30 of 30    28 of 30    29 of 30    30 of 30    29 of 30
mutants, control           18 of 20    20 of 20    20 of 20    18 of 20    20 of 20
=========================  ==========  ==========  ==========  ==========  ==========

The survivors are the same in both steppings: the lane's control mutants
92 and 104, fce_order's 8 and 29 and the top's 19 (bit 22 of TILES, which
is cleared at every START and counts at most 16,384 tiles in a pass). Each
is argued in the README as one that no test at the ports can tell apart;
the command proved none of them. It proved fce_order's mutants 9 and 16
equivalent and set aside the top's mutant 10 (a clock gate's test enable
stuck at 0, which changes only scan mode), and drew others in their place
(``build/signoff/NAME/mutants/mutants.csv``). Earlier records and the
README up to this run called fce_order's two survivors proved and the
top's survivor set aside, with the number 20; the run's own lists above
correct that.

Stepping B's lane adds 190 cells and removes 64, with none resized or moved
(bound 300, ``make eco-check``), and its two new flops join existing clock
leaves in chains 1 and 2. Its proof against the patched RTL is EQUIVALENT,
and the fault planted in a copy of its routed netlist is found
NOT-EQUIVALENT at ``u_bank.g_bank[1].u_meta.u_ram.wd_in[5]``, in the
fault's fan-out. The top's DEF of stepping B equals stepping A's byte for
byte (digest ce5ed7cfc98e41ac).

Flat timing and clock insertion across the hierarchy, both steppings
(``build/signoff/flat.txt``)::

  stepping A  func SS max worst slack 13.5 ps, total negative 0.0 ps
  stepping A  func SS min worst slack 43.1 ps, total negative 0.0 ps
  stepping A  func TT max worst slack 195.7 ps, total negative 0.0 ps
  stepping A  func TT min worst slack 27.2 ps, total negative 0.0 ps
  stepping A  func FF max worst slack 264.7 ps, total negative 0.0 ps
  stepping A  func FF min worst slack 14.0 ps, total negative 0.0 ps
  stepping A  shift SS max worst slack 805.3 ps, total negative 0.0 ps
  stepping A  shift SS min worst slack 47.8 ps, total negative 0.0 ps
  stepping A  shift TT max worst slack 873.1 ps, total negative 0.0 ps
  stepping A  shift TT min worst slack 28.6 ps, total negative 0.0 ps
  stepping A  shift FF max worst slack 911.2 ps, total negative 0.0 ps
  stepping A  shift FF min worst slack 16.6 ps, total negative 0.0 ps
  stepping A  SS u_lane0: 2405 registers, insertion 528.2 to 554.2 ps, mean 537.8 ps
  stepping A  SS u_lane1: 2405 registers, insertion 520.9 to 546.9 ps, mean 530.5 ps
  stepping A  SS u_lane2: 2405 registers, insertion 536.0 to 562.0 ps, mean 545.6 ps
  stepping A  SS u_lane3: 2405 registers, insertion 533.4 to 559.3 ps, mean 543.0 ps
  stepping A  SS top: 1014 registers, insertion 514.7 to 540.2 ps, mean 533.5 ps
  stepping A  SS u_order: 5295 registers, insertion 533.6 to 553.1 ps, mean 541.8 ps
  stepping A  SS spread of the levels' means 15.1 ps, at most 50
  stepping A  TT u_lane0: 2405 registers, insertion 375.4 to 392.8 ps, mean 381.9 ps
  stepping A  TT u_lane1: 2405 registers, insertion 373.6 to 390.9 ps, mean 380.1 ps
  stepping A  TT u_lane2: 2405 registers, insertion 379.6 to 397.0 ps, mean 386.1 ps
  stepping A  TT u_lane3: 2405 registers, insertion 377.3 to 394.7 ps, mean 383.8 ps
  stepping A  TT top: 1014 registers, insertion 364.6 to 384.3 ps, mean 379.1 ps
  stepping A  TT u_order: 5295 registers, insertion 377.8 to 392.5 ps, mean 385.2 ps
  stepping A  TT spread of the levels' means 7.0 ps, at most 50
  stepping A  FF u_lane0: 2405 registers, insertion 287.1 to 302.9 ps, mean 294.1 ps
  stepping A  FF u_lane1: 2405 registers, insertion 287.9 to 303.7 ps, mean 294.9 ps
  stepping A  FF u_lane2: 2405 registers, insertion 288.5 to 304.3 ps, mean 295.5 ps
  stepping A  FF u_lane3: 2405 registers, insertion 286.5 to 302.3 ps, mean 293.5 ps
  stepping A  FF top: 1014 registers, insertion 279.1 to 296.1 ps, mean 291.2 ps
  stepping A  FF u_order: 5295 registers, insertion 289.0 to 303.0 ps, mean 297.2 ps
  stepping A  FF spread of the levels' means 6.1 ps, at most 50
  stepping B  func SS max worst slack 18.2 ps, total negative 0.0 ps
  stepping B  func SS min worst slack 47.7 ps, total negative 0.0 ps
  stepping B  func TT max worst slack 195.6 ps, total negative 0.0 ps
  stepping B  func TT min worst slack 26.4 ps, total negative 0.0 ps
  stepping B  func FF max worst slack 264.6 ps, total negative 0.0 ps
  stepping B  func FF min worst slack 13.3 ps, total negative 0.0 ps
  stepping B  shift SS max worst slack 805.3 ps, total negative 0.0 ps
  stepping B  shift SS min worst slack 47.5 ps, total negative 0.0 ps
  stepping B  shift TT max worst slack 873.1 ps, total negative 0.0 ps
  stepping B  shift TT min worst slack 28.2 ps, total negative 0.0 ps
  stepping B  shift FF max worst slack 911.2 ps, total negative 0.0 ps
  stepping B  shift FF min worst slack 15.6 ps, total negative 0.0 ps
  stepping B  SS u_lane0: 2407 registers, insertion 528.3 to 554.8 ps, mean 538.1 ps
  stepping B  SS u_lane1: 2407 registers, insertion 521.0 to 547.5 ps, mean 530.8 ps
  stepping B  SS u_lane2: 2407 registers, insertion 536.1 to 562.6 ps, mean 545.9 ps
  stepping B  SS u_lane3: 2407 registers, insertion 533.5 to 559.9 ps, mean 543.2 ps
  stepping B  SS top: 1014 registers, insertion 514.7 to 540.2 ps, mean 533.5 ps
  stepping B  SS u_order: 5295 registers, insertion 533.6 to 553.1 ps, mean 541.8 ps
  stepping B  SS spread of the levels' means 15.1 ps, at most 50
  stepping B  TT u_lane0: 2407 registers, insertion 375.4 to 392.9 ps, mean 382.1 ps
  stepping B  TT u_lane1: 2407 registers, insertion 373.6 to 391.1 ps, mean 380.3 ps
  stepping B  TT u_lane2: 2407 registers, insertion 379.7 to 397.2 ps, mean 386.3 ps
  stepping B  TT u_lane3: 2407 registers, insertion 377.4 to 394.9 ps, mean 384.0 ps
  stepping B  TT top: 1014 registers, insertion 364.6 to 384.3 ps, mean 379.1 ps
  stepping B  TT u_order: 5295 registers, insertion 377.8 to 392.5 ps, mean 385.2 ps
  stepping B  TT spread of the levels' means 7.2 ps, at most 50
  stepping B  FF u_lane0: 2407 registers, insertion 287.1 to 303.0 ps, mean 294.2 ps
  stepping B  FF u_lane1: 2407 registers, insertion 287.9 to 303.8 ps, mean 295.0 ps
  stepping B  FF u_lane2: 2407 registers, insertion 288.5 to 304.4 ps, mean 295.7 ps
  stepping B  FF u_lane3: 2407 registers, insertion 286.5 to 302.4 ps, mean 293.6 ps
  stepping B  FF top: 1014 registers, insertion 279.1 to 296.1 ps, mean 291.2 ps
  stepping B  FF u_order: 5295 registers, insertion 289.0 to 303.0 ps, mean 297.2 ps
  stepping B  FF spread of the levels' means 6.1 ps, at most 50

The lane's supply map, from its release run (``make supply-map``), is the
fce_lane/supply-map line above: 280 pieces a net, 59.40 mA, an equal share
of 0.212 mA against a measured 0 to 1.05 mA under one piece.

After the run
-------------

In the same clone, right after the run:

* ``make handoff`` wrote the views of all five configurations, current maps
  included, in 5 min 8 s: 61 files in ``build/handoff/MANIFEST.sha256``,
  commit e7171b5. The top's current map gives 7.06 to 8.92 mA per M7
  strap in both steppings (245.7 mA a net, 245.9 mA for stepping B).
* ``make pictures`` wrote every picture in ``doc/images`` from this build,
  stepping B's lane with its 190 new cells ringed among them.
* ``make eco-proof-frozen`` ended INCONCLUSIVE (exit 2) in 6 min 41 s, as
  recorded in ``tools/README.rst``; the target records the verdict and
  does not judge it.
* fce_top_b's frozen check was tried once more with a stepping A DEF as its
  start, on a scratch configuration of the lane with a copy of its routed
  DEF: the command refuses a start whose content equals the final layout
  (``error run: frozen.start is the final layout itself``), and it cannot
  read the router's own database as a start, whose schema is newer than
  its own. fce_top_b therefore keeps stepping A's final netlist as its
  start, and ``make eco-top-frozen`` compares the DEFs byte for byte.

Not part of this run: the checks on planted faults other than
``make eco-proof-fault``, which ``make signoff`` runs, and the Murphi
models. ``make ci`` ran afterwards through ``.ci/run`` in a fresh clone of
commit 2f7461a, which records this run, with an empty HOME, and passed in
20 min 11 s (921 s of it in the bench, coverage and mutants), with the
early runs of all three levels, the floorplan check and its planted faults.
