R10: release 1.0, one make signoff from a fresh clone
=====================================================

``make signoff THREADS=4`` ran once in a fresh clone of commit 6cc60c2
with an empty build folder, from 23:26 to 01:43 (8,177 s, 2 h 16 min). It
built every level of stepping A from its RTL to GDS, ran the sign-off command's release
bars on each (``signoff run --release``, in which nothing may stand open and
every figure is compared with ``runs/signoff.csv``), then the project's own
checks, then stepping B's ECO, the release runs of its lane and top and its
own checks. Every release run gave SIGNOFF PASS, so no plain run followed.
Its summary (``build/signoff/summary.txt``)::

  PASS  fce_lane/build  fce_lane report: 7 s
  PASS  fce_lane/release  SIGNOFF PASS fce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  fce_lane/signoff  SIGNOFF PASS of the release run
  PASS  fce_order/build  fce_order report: 7 s
  PASS  fce_order/release  SIGNOFF PASS fce_order: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  fce_order/signoff  SIGNOFF PASS of the release run
  PASS  fce_top/build  fce_top report: 8 s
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
  PASS  block/xcheck  XCHECK PASS
  PASS  block/flat-timing  shift FF min worst slack 15.5 ps, total negative 0.0 ps
  PASS  block/hierarchy-clocks  FF spread of the levels' means 9.2 ps, at most 50
  PASS  stepping_b/eco  stepping B top: 12 s
  PASS  fce_lane_b/release  SIGNOFF PASS fce_lane_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  fce_lane_b/signoff  SIGNOFF PASS of the release run
  PASS  fce_top_b/release  SIGNOFF PASS fce_top_b: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  fce_top_b/signoff  SIGNOFF PASS of the release run
  PASS  stepping_b/eco-check  ECO CHECK PASS: 190 cells added, resized or moved (cells_added 190, cells_resized 0, cells_moved 0), bound 300
  PASS  stepping_b/eco-proof  stepping B proof: 4 s
  PASS  stepping_b/scan-shift-b  SCAN PASS
  PASS  stepping_b/xcheck-b  XCHECK PASS
  PASS  fce_lane_b/check-targets  TARGETS PASS
  PASS  fce_top_b/check-targets  TARGETS PASS

Each configuration's verdict lines are in ``runs/signoff/NAME.log`` (those
of R08 are in the history of those files) and its worst setup path at SS
and worst hold path at FF in func mode in ``runs/signoff/NAME.paths.txt``,
both written by ``scripts/signoff_excerpts.py``. The worst setup path of
the top runs from ``cc2_rd_ready`` into lane 2 (+15.3 ps), and its worst
hold path from ``cc0_rdata[82]`` into lane 0 (+13.2 ps).

Every figure came out as recorded (the ``record`` item of each release run
passed, and the printed figures are the same), so the clean build gave the
layouts of runs R08 (the partitions) and R09 (the top) again, and the same
stepping B lane.

=========================  ===========  ===========  ===========  ===========  ===========
figure                     fce_lane     fce_order    fce_top      fce_lane_b   fce_top_b
=========================  ===========  ===========  ===========  ===========  ===========
verdict                    PASS         PASS         PASS         PASS         PASS
setup slack, func SS       +44.7 ps     +154.5 ps    +15.3 ps     +43.9 ps     +15.4 ps
hold slack, func FF        +17.3 ps     +12.6 ps     +13.2 ps     +17.2 ps     +13.1 ps
static IR drop             0.53%        0.15%        0.80%        0.58%        0.80%
placed cells               10,646       24,669       15,109 own   10,772       15,109 own
cell area                  1,637 um2    4,031 um2    1,883 um2    1,652 um2    1,883 um2
power (workload)           41.6 mW      3.5 mW       171.8 mW     41.6 mW      171.9 mW
=========================  ===========  ===========  ===========  ===========  ===========

Stepping B's lane added 190 cells and removed 64, with none resized or moved
(bound 300); its two new flops hang on existing clock leaves and sit in
chains 1 and 2. The proof of its routed netlist against the patched RTL is
EQUIVALENT.

Not part of this run: ``make ci`` (run on commit 6819b5a in a fresh clone
with an empty HOME, passing in 9 min 47 s), the checks on planted faults,
the Murphi models, and ``make handoff``, which ran afterwards in the same
clone in 121 s and wrote 56 files for the five configurations, with their
manifest (README, section Hand-off views).
