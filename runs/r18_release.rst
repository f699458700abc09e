R18: release 1.3, every step of make signoff passing from one commit
====================================================================

``make signoff SIGNOFF_JOBS=6`` ran once in a fresh clone of commit 74b78d7
with an empty build folder, at the default of 4 threads, from 16:16:47 to
18:26:40 UTC (7,793 s, 2 h 10 min), with no other run on the
machine. The clone sat beside the locked limits, so that each release run
compared them (its ``lock`` item). ``SIGNOFF_JOBS`` gives the sign-off
command six jobs and changes no layout.

74b78d7 holds the design of R17 (run record R17): it differs from a45429e
and 53c8062, at which R17c's runs were made, in the bench (the case of a
CTRL START whose data phase fabric_rst_n meets before its last edge, with a
bus master that drops its data phase at the fall), the bench faults script,
the pictures, the records, the README and the design review. The run built every level of
stepping A from its RTL to GDS, ran the release bars on each (``signoff run
--release``, in which nothing may stand open and every figure is compared
with ``runs/signoff.csv``), then the project's own checks, then stepping
B's ECO, the release runs of its lane and top and its checks, then stepping
B1's lane and top from stepping B's routed layouts, their release runs and
their checks. Every release run gave SIGNOFF PASS, so no plain run
followed. It is the first sign-off run to read the bench with the
abandoned-START case.

A first start of the same command, from a clone outside the project's
folder, was stopped after fce_lane's release run: with no locked limits
beside the clone its ``lock`` item was not applicable. Nothing of it is
used here.

All 65 steps passed. Its summary (``build/signoff/summary.txt``)::

  PASS  fce_lane/build  fce_lane report: 5 s
  PASS  fce_lane/release  SIGNOFF PASS fce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  fce_lane/signoff  SIGNOFF PASS of the release run
  PASS  fce_order/build  fce_order report: 6 s
  PASS  fce_order/release  SIGNOFF PASS fce_order: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  fce_order/signoff  SIGNOFF PASS of the release run
  PASS  fce_top/build  fce_top report: 6 s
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
  PASS  fce_top/check-floorplan-faults  FAULTS PASS
  PASS  block/spare-inventory  SPARE INVENTORY PASS: 3 of 3 levels, tables in build/checks/spares
  PASS  fce_lane/supply-map  VSS  280 pieces  59.33 mA  equal share 0.212 mA  measured 0.000 to 1.048 mA (p10 0.015, median 0.094, p90 0.611)  largest difference +0.836 mA (+395%) at M5 x 5
  PASS  block/xcheck  XCHECK PASS
  PASS  block/unit-tests  UNIT PASS: registers_w1c_tb
  PASS  fce_top/reset-launch  RESET LAUNCH PASS: 301 launch registers (core 136, fabric 165), 905 data and clock-gate enable inputs, reset stages left out: u_reset.core_stage$_DFF_P_, none r
  PASS  fce_top/reset-launch-fault  RESET LAUNCH FAULT: caught as expected
  PASS  block/flat-timing  FLAT TIMING PASS: 6 of 6 sessions, top build/fce_top, lane build/fce_lane/final.v, parasitics from build/fce_lane
  PASS  block/hierarchy-clocks  HIERARCHY CLOCKS PASS: 3 of 3 corners, top build/fce_top, lane build/fce_lane/final.v, parasitics from build/fce_lane
  PASS  stepping_b/eco  stepping B report: 5 s
  PASS  fce_lane_b/release  SIGNOFF PASS fce_lane_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  fce_lane_b/signoff  SIGNOFF PASS of the release run
  PASS  fce_top_b/release  SIGNOFF PASS fce_top_b: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  fce_top_b/signoff  SIGNOFF PASS of the release run
  PASS  stepping_b/eco-check  ECO CHECK PASS: 186 cells added, resized or moved (cells_added 186, cells_resized 0, cells_moved 0), bound 300
  PASS  stepping_b/eco-proof  stepping B proof: 3 s
  PASS  stepping_b/eco-proof-fault  ECO PROOF FAULT PASS: NOT-EQUIVALENT (exit 1) at u_bank.g_bank[0].u_meta.u_ram.wd_in[11], in the fan-out of the planted fault
  PASS  stepping_b/eco-top-frozen  ECO TOP FROZEN PASS: build/fce_top_b/final.def equals build/fce_top/final.def (2eada5832a53fc28)
  PASS  stepping_b/scan-shift-b  SCAN PASS
  PASS  stepping_b/xcheck-b  XCHECK PASS
  PASS  stepping_b/flat-timing  FLAT TIMING PASS: 6 of 6 sessions, top build/fce_top, lane build/fce_lane_b/final.v, parasitics from build/fce_lane_b
  PASS  stepping_b/hierarchy-clocks  HIERARCHY CLOCKS PASS: 3 of 3 corners, top build/fce_top, lane build/fce_lane_b/final.v, parasitics from build/fce_lane_b
  PASS  fce_lane_b/check-floorplan  FLOORPLAN PASS
  PASS  fce_lane_b/check-targets  TARGETS PASS
  PASS  fce_top_b/check-targets  TARGETS PASS
  PASS  stepping_b1/eco-lane  stepping B1 gds: 3 s
  PASS  fce_lane_b1/release  SIGNOFF PASS fce_lane_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  fce_lane_b1/signoff  SIGNOFF PASS of the release run
  PASS  stepping_b1/eco-b1-proof  stepping B1 proof: 3 s
  PASS  stepping_b1/eco-b1-proof-fault  ECO PROOF FAULT PASS: NOT-EQUIVALENT (exit 1) at u_bank.g_bank[1].u_meta.u_ram.wd_in[35], in the fan-out of the planted fault
  PASS  stepping_b1/eco-b1-names-fault  NAMES FAULT register: refused (NAME SPARE REGISTERS FAIL: 0 flops of build/fce_lane_b1/synth.v hold expand_only_r)
  PASS  stepping_b1/xcheck-b1  XCHECK PASS
  PASS  fce_lane_b1/check-floorplan  FLOORPLAN PASS
  PASS  fce_lane_b1/check-targets  TARGETS PASS
  PASS  stepping_b1/eco-top  stepping B1 report: 9 s
  PASS  fce_top_b1/release  SIGNOFF PASS fce_top_b1: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  fce_top_b1/signoff  SIGNOFF PASS of the release run
  PASS  stepping_b1/eco-b1-top-proof  stepping B1 proof: 3 s
  PASS  stepping_b1/eco-b1-top-proof-fault  ECO PROOF FAULT PASS: NOT-EQUIVALENT (exit 1) at ahb_hrdata[1], in the fan-out of the planted fault
  PASS  stepping_b1/scan-shift-b1  SCAN PASS
  PASS  fce_top_b1/check-floorplan  FLOORPLAN PASS
  PASS  fce_top_b1/reset-launch  RESET LAUNCH PASS: 302 launch registers (core 136, fabric 166), 908 data and clock-gate enable inputs, reset stages left out: u_reset.core_stage$_DFF_P_, none r
  PASS  fce_top_b1/check-targets  TARGETS PASS
  PASS  stepping_b1/flat-timing  FLAT TIMING PASS: 6 of 6 sessions, top build/fce_top_b1, lane build/fce_lane_b1/final.v, parasitics from build/fce_lane_b1
  PASS  stepping_b1/hierarchy-clocks  HIERARCHY CLOCKS PASS: 3 of 3 corners, top build/fce_top_b1, lane build/fce_lane_b1/final.v, parasitics from build/fce_lane_b1
  PASS  stepping_b1/clocks-compare  CLOCKS COMPARE PASS: every level at 3 corners within 5.0 ps of B, register counts equal
  PASS  stepping_b1/clocks-compare-fault  CLOCKS COMPARE FAULT: caught (SS u_lane2: 2419 registers (+0), insertion 508.7 to 529.0 ps (+0.4, +0.0), mean 522.9 ps (+6.2) against B: FAIL)

The last line of the run: ``make signoff: all 65 steps passed``.

Flat timing and clock insertion of the three steppings
-------------------------------------------------------

``build/signoff/flat.txt``: each stepping's block linked flat from its
levels' final netlists with their own extraction, one mode and corner a
session, in ps::

  stepping A  func SS max worst slack 16.2 ps, total negative 0.0 ps
  stepping A  func SS min worst slack 38.5 ps, total negative 0.0 ps
  stepping A  func SS max_slew 0 violators, worst slack 47.0 ps
  stepping A  func SS max_capacitance 0 violators, worst slack 12.9 fF
  stepping A  func SS note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping A  func TT max worst slack 186.2 ps, total negative 0.0 ps
  stepping A  func TT min worst slack 24.8 ps, total negative 0.0 ps
  stepping A  func TT max_slew 0 violators, worst slack 149.2 ps
  stepping A  func TT max_capacitance 0 violators, worst slack 12.8 fF
  stepping A  func TT note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping A  func FF max worst slack 250.8 ps, total negative 0.0 ps
  stepping A  func FF min worst slack 16.2 ps, total negative 0.0 ps
  stepping A  func FF max_slew 0 violators, worst slack 172.5 ps
  stepping A  func FF max_capacitance 0 violators, worst slack 12.5 fF
  stepping A  func FF note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping A  shift SS max worst slack 802.8 ps, total negative 0.0 ps
  stepping A  shift SS min worst slack 43.3 ps, total negative 0.0 ps
  stepping A  shift SS max_slew 0 violators, worst slack 47.0 ps
  stepping A  shift SS max_capacitance 0 violators, worst slack 12.9 fF
  stepping A  shift SS note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping A  shift TT max worst slack 871.7 ps, total negative 0.0 ps
  stepping A  shift TT min worst slack 28.0 ps, total negative 0.0 ps
  stepping A  shift TT max_slew 0 violators, worst slack 149.2 ps
  stepping A  shift TT max_capacitance 0 violators, worst slack 12.8 fF
  stepping A  shift TT note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping A  shift FF max worst slack 910.2 ps, total negative 0.0 ps
  stepping A  shift FF min worst slack 16.2 ps, total negative 0.0 ps
  stepping A  shift FF max_slew 0 violators, worst slack 172.5 ps
  stepping A  shift FF max_capacitance 0 violators, worst slack 12.5 fF
  stepping A  shift FF note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping A  SS top: 1027 registers, insertion 496.4 to 535.4 ps, mean 526.6 ps
  stepping A  SS u_lane0: 2417 registers, insertion 517.4 to 539.0 ps, mean 526.4 ps
  stepping A  SS u_lane1: 2417 registers, insertion 521.0 to 542.6 ps, mean 530.0 ps
  stepping A  SS u_lane2: 2417 registers, insertion 507.1 to 528.7 ps, mean 516.1 ps
  stepping A  SS u_lane3: 2417 registers, insertion 509.8 to 531.4 ps, mean 518.8 ps
  stepping A  SS u_order: 5329 registers, insertion 511.1 to 526.6 ps, mean 518.1 ps
  stepping A  SS spread of the levels' means 13.9 ps, at most 50
  stepping A  TT top: 1027 registers, insertion 354.1 to 376.6 ps, mean 370.3 ps
  stepping A  TT u_lane0: 2417 registers, insertion 369.7 to 387.4 ps, mean 376.1 ps
  stepping A  TT u_lane1: 2417 registers, insertion 371.0 to 388.7 ps, mean 377.4 ps
  stepping A  TT u_lane2: 2417 registers, insertion 361.3 to 379.0 ps, mean 367.7 ps
  stepping A  TT u_lane3: 2417 registers, insertion 363.6 to 381.4 ps, mean 370.1 ps
  stepping A  TT u_order: 5329 registers, insertion 362.9 to 373.5 ps, mean 367.8 ps
  stepping A  TT spread of the levels' means 9.7 ps, at most 50
  stepping A  FF top: 1027 registers, insertion 272.4 to 288.8 ps, mean 281.5 ps
  stepping A  FF u_lane0: 2417 registers, insertion 285.0 to 301.4 ps, mean 291.1 ps
  stepping A  FF u_lane1: 2417 registers, insertion 285.2 to 301.6 ps, mean 291.3 ps
  stepping A  FF u_lane2: 2417 registers, insertion 277.8 to 294.2 ps, mean 283.9 ps
  stepping A  FF u_lane3: 2417 registers, insertion 279.9 to 296.3 ps, mean 286.0 ps
  stepping A  FF u_order: 5329 registers, insertion 279.0 to 288.6 ps, mean 283.3 ps
  stepping A  FF spread of the levels' means 9.8 ps, at most 50
  stepping B  func SS max worst slack 15.4 ps, total negative 0.0 ps
  stepping B  func SS min worst slack 37.5 ps, total negative 0.0 ps
  stepping B  func SS max_slew 0 violators, worst slack 26.0 ps
  stepping B  func SS max_capacitance 0 violators, worst slack 12.9 fF
  stepping B  func SS note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping B  func TT max worst slack 183.3 ps, total negative 0.0 ps
  stepping B  func TT min worst slack 26.8 ps, total negative 0.0 ps
  stepping B  func TT max_slew 0 violators, worst slack 135.0 ps
  stepping B  func TT max_capacitance 0 violators, worst slack 12.8 fF
  stepping B  func TT note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping B  func FF max worst slack 250.3 ps, total negative 0.0 ps
  stepping B  func FF min worst slack 16.2 ps, total negative 0.0 ps
  stepping B  func FF max_slew 0 violators, worst slack 171.3 ps
  stepping B  func FF max_capacitance 0 violators, worst slack 12.5 fF
  stepping B  func FF note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping B  shift SS max worst slack 802.8 ps, total negative 0.0 ps
  stepping B  shift SS min worst slack 43.2 ps, total negative 0.0 ps
  stepping B  shift SS max_slew 0 violators, worst slack 26.0 ps
  stepping B  shift SS max_capacitance 0 violators, worst slack 12.9 fF
  stepping B  shift SS note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping B  shift TT max worst slack 871.7 ps, total negative 0.0 ps
  stepping B  shift TT min worst slack 28.0 ps, total negative 0.0 ps
  stepping B  shift TT max_slew 0 violators, worst slack 135.0 ps
  stepping B  shift TT max_capacitance 0 violators, worst slack 12.8 fF
  stepping B  shift TT note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping B  shift FF max worst slack 910.2 ps, total negative 0.0 ps
  stepping B  shift FF min worst slack 16.2 ps, total negative 0.0 ps
  stepping B  shift FF max_slew 0 violators, worst slack 171.3 ps
  stepping B  shift FF max_capacitance 0 violators, worst slack 12.5 fF
  stepping B  shift FF note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping B  SS top: 1027 registers, insertion 496.4 to 535.4 ps, mean 526.6 ps
  stepping B  SS u_lane0: 2419 registers, insertion 518.6 to 539.3 ps, mean 527.0 ps
  stepping B  SS u_lane1: 2419 registers, insertion 522.2 to 542.9 ps, mean 530.6 ps
  stepping B  SS u_lane2: 2419 registers, insertion 508.3 to 529.0 ps, mean 516.7 ps
  stepping B  SS u_lane3: 2419 registers, insertion 511.0 to 531.7 ps, mean 519.4 ps
  stepping B  SS u_order: 5329 registers, insertion 511.1 to 526.6 ps, mean 518.1 ps
  stepping B  SS spread of the levels' means 13.9 ps, at most 50
  stepping B  TT top: 1027 registers, insertion 354.1 to 376.6 ps, mean 370.3 ps
  stepping B  TT u_lane0: 2419 registers, insertion 370.1 to 387.6 ps, mean 376.5 ps
  stepping B  TT u_lane1: 2419 registers, insertion 371.4 to 388.9 ps, mean 377.8 ps
  stepping B  TT u_lane2: 2419 registers, insertion 361.7 to 379.2 ps, mean 368.1 ps
  stepping B  TT u_lane3: 2419 registers, insertion 364.1 to 381.6 ps, mean 370.5 ps
  stepping B  TT u_order: 5329 registers, insertion 362.9 to 373.5 ps, mean 367.8 ps
  stepping B  TT spread of the levels' means 10.0 ps, at most 50
  stepping B  FF top: 1027 registers, insertion 272.4 to 288.8 ps, mean 281.5 ps
  stepping B  FF u_lane0: 2419 registers, insertion 285.3 to 301.6 ps, mean 291.4 ps
  stepping B  FF u_lane1: 2419 registers, insertion 285.5 to 301.8 ps, mean 291.6 ps
  stepping B  FF u_lane2: 2419 registers, insertion 278.1 to 294.3 ps, mean 284.2 ps
  stepping B  FF u_lane3: 2419 registers, insertion 280.2 to 296.4 ps, mean 286.3 ps
  stepping B  FF u_order: 5329 registers, insertion 279.0 to 288.6 ps, mean 283.3 ps
  stepping B  FF spread of the levels' means 10.1 ps, at most 50
  stepping B1  func SS max worst slack 15.4 ps, total negative 0.0 ps
  stepping B1  func SS min worst slack 37.4 ps, total negative 0.0 ps
  stepping B1  func SS max_slew 0 violators, worst slack 26.0 ps
  stepping B1  func SS max_capacitance 0 violators, worst slack 12.9 fF
  stepping B1  func SS note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping B1  func TT max worst slack 183.6 ps, total negative 0.0 ps
  stepping B1  func TT min worst slack 26.1 ps, total negative 0.0 ps
  stepping B1  func TT max_slew 0 violators, worst slack 135.0 ps
  stepping B1  func TT max_capacitance 0 violators, worst slack 12.8 fF
  stepping B1  func TT note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping B1  func FF max worst slack 249.6 ps, total negative 0.0 ps
  stepping B1  func FF min worst slack 16.2 ps, total negative 0.0 ps
  stepping B1  func FF max_slew 0 violators, worst slack 171.3 ps
  stepping B1  func FF max_capacitance 0 violators, worst slack 12.5 fF
  stepping B1  func FF note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping B1  shift SS max worst slack 797.3 ps, total negative 0.0 ps
  stepping B1  shift SS min worst slack 42.1 ps, total negative 0.0 ps
  stepping B1  shift SS max_slew 0 violators, worst slack 26.0 ps
  stepping B1  shift SS max_capacitance 0 violators, worst slack 12.9 fF
  stepping B1  shift SS note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping B1  shift TT max worst slack 868.1 ps, total negative 0.0 ps
  stepping B1  shift TT min worst slack 28.0 ps, total negative 0.0 ps
  stepping B1  shift TT max_slew 0 violators, worst slack 135.0 ps
  stepping B1  shift TT max_capacitance 0 violators, worst slack 12.8 fF
  stepping B1  shift TT note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping B1  shift FF max worst slack 904.9 ps, total negative 0.0 ps
  stepping B1  shift FF min worst slack 16.2 ps, total negative 0.0 ps
  stepping B1  shift FF max_slew 0 violators, worst slack 171.3 ps
  stepping B1  shift FF max_capacitance 0 violators, worst slack 12.5 fF
  stepping B1  shift FF note: fanout is not judged, as neither Liberty nor the constraints limit it
  stepping B1  SS top: 1027 registers, insertion 496.5 to 535.5 ps, mean 526.9 ps
  stepping B1  SS u_lane0: 2419 registers, insertion 519.0 to 539.3 ps, mean 527.1 ps
  stepping B1  SS u_lane1: 2419 registers, insertion 522.6 to 542.9 ps, mean 530.8 ps
  stepping B1  SS u_lane2: 2419 registers, insertion 508.7 to 529.0 ps, mean 516.9 ps
  stepping B1  SS u_lane3: 2419 registers, insertion 511.4 to 531.7 ps, mean 519.5 ps
  stepping B1  SS u_order: 5329 registers, insertion 511.1 to 526.6 ps, mean 518.1 ps
  stepping B1  SS spread of the levels' means 13.9 ps, at most 50
  stepping B1  TT top: 1027 registers, insertion 354.1 to 376.6 ps, mean 370.4 ps
  stepping B1  TT u_lane0: 2419 registers, insertion 370.2 to 387.6 ps, mean 376.6 ps
  stepping B1  TT u_lane1: 2419 registers, insertion 371.5 to 388.9 ps, mean 377.9 ps
  stepping B1  TT u_lane2: 2419 registers, insertion 361.8 to 379.2 ps, mean 368.2 ps
  stepping B1  TT u_lane3: 2419 registers, insertion 364.2 to 381.6 ps, mean 370.6 ps
  stepping B1  TT u_order: 5329 registers, insertion 362.9 to 373.5 ps, mean 367.8 ps
  stepping B1  TT spread of the levels' means 10.1 ps, at most 50
  stepping B1  FF top: 1027 registers, insertion 272.4 to 288.8 ps, mean 281.6 ps
  stepping B1  FF u_lane0: 2419 registers, insertion 285.4 to 301.6 ps, mean 291.4 ps
  stepping B1  FF u_lane1: 2419 registers, insertion 285.6 to 301.8 ps, mean 291.6 ps
  stepping B1  FF u_lane2: 2419 registers, insertion 278.2 to 294.4 ps, mean 284.2 ps
  stepping B1  FF u_lane3: 2419 registers, insertion 280.3 to 296.5 ps, mean 286.3 ps
  stepping B1  FF u_order: 5329 registers, insertion 279.0 to 288.6 ps, mean 283.3 ps
  stepping B1  FF spread of the levels' means 10.0 ps, at most 50

Figures
-------

From each release run's ``report.json``: slack at the worst corner of each
kind, with the sign-off command's extraction and 5% derates; coverage and
mutants of the bench through that configuration; for the ECO steppings,
the frozen check's cells added and nets rerouted (stepping B's lane
reroutes the nets of its 186 new cells and removes 64 gates; the B1 levels
add no cell, move, resize or remove none, and reroute the nets that their
changes touch). fce_top_b's frozen check starts from stepping A's final
netlist and counts no net.

=============  =======  =============  ============  ===============  ============  =========  =======  ==========  ================  =================  ===========  =============
configuration  verdict  setup SS (ps)  hold FF (ps)  cell area (um2)  placed cells  wire (um)  IR drop  power (mW)  lines / branches  mutants / control  cells added  nets rerouted
=============  =======  =============  ============  ===============  ============  =========  =======  ==========  ================  =================  ===========  =============
fce_lane       PASS     +33.9          +10.4         1,631.8          10,422        138,271    0.43%    41.5        98.2/96.9%        100/90%            -            -
fce_order      PASS     +105.4         +10.1         4,075.7          25,072        176,853    0.12%    3.6         100.0/97.1%       93/100%            -            -
fce_top        PASS     +25.3          +16.7         2,109.4          17,854        202,380    0.38%    171.9       98.9/97.2%        93/100%            -            -
fce_lane_b     PASS     +34.0          +9.9          1,647.3          10,544        141,055    0.44%    41.6        98.2/96.9%        100/90%            186          995
fce_top_b      PASS     +25.1          +16.5         2,109.4          17,854        202,380    0.38%    172.0       99.0/97.2%        93/100%            0            -
fce_lane_b1    PASS     +34.1          +9.1          1,647.3          10,544        141,194    0.44%    41.6        98.2/96.9%        100/90%            0            10
fce_top_b1     PASS     +25.0          +16.1         2,109.4          17,854        204,261    0.38%    172.0       99.0/97.3%        93/100%            0            114
=============  =======  =============  ============  ===============  ============  =========  =======  ==========  ================  =================  ===========  =============

Every figure that ``runs/signoff.csv`` records equals R17c's (the
``record`` item of each release run passed). The mutant draw of the top
leaves two survivors in every stepping, 19 (bit 22 of TILES) and 21
(``u_reset.core_launch_rst_n`` stuck at 1); in R17c's run of ``fce_top_b``,
which read the bench before the abandoned-START case, 19 was killed. The
record holds no mutant figure. The worst setup and hold paths of every
configuration are in ``runs/signoff/NAME.paths.txt`` and each release
run's lines in ``runs/signoff/NAME.log``, renewed from this run by
``scripts/signoff_excerpts.py``. The top's worst setup path in all three
steppings is the color-cache input ``cc2_wb_ready`` into lane 2, whose
400 ps budget counts from the top's mean clock arrival.

Spare inventory
---------------

``make spare-inventory`` in the run, read from its final layouts (the
tables are in the integration note, section Spare cells)::

  fce_lane: 6 clusters, 120 cells (12 flops), 14.08 um2, 0.85% of the level's 1655.9 um2 of standard cells
  fce_order: 17 clusters, 340 cells (34 flops), 39.91 um2, 0.97% of the level's 4103.8 um2 of standard cells
  fce_top: 11 clusters, 224 cells (22 flops), 26.11 um2, 1.16% of the level's 2259.1 um2 of standard cells
  SPARE INVENTORY PASS: 3 of 3 levels

The top's clusters by its register bank, AHB-Lite slave and pass control
lie 7.9 to 17.4 um (in x plus y) from the centre of the registers that they
serve, against the bound of 20 um.

Hand-off
--------

``make handoff`` in the same clone right after the run, from 18:29:53 UTC,
took 3 min 53 s: 84 views of the seven configurations (12 each: layout,
abstract, timing and parasitics at SS, TT and FF, netlist, constraints of
both modes and the current map) and ``SOURCE``, 85 files in
``build/handoff/MANIFEST.sha256``, commit 74b78d7. Each timing view was
written in a session of its own corner; the lane's clock-to-output at
``cc_rd_valid`` reads 212 ps at FF, 284 ps at TT and 410 ps at SS in the
first entry of its table.

Pictures
--------

``make pictures`` and ``make spare-pictures`` in the same clone after the
hand-off drew every picture in ``doc/images`` again from R18's layouts:
each is the committed picture pixel for pixel (``compare -metric AE`` reads
0 for all twelve), so the committed pictures stand.

Planted faults of the project checks
------------------------------------

The fault targets that ``make signoff`` does not run were run one after
another in the same clone after the hand-off, on R18's layouts, from
18:37:44 UTC; each passed, that is, each check failed on its planted
fault::

  PASS  scan-faults  135 s  SCAN FAULTS PASS
  PASS  xcheck-faults  1 s  XCHECK FAULTS PASS
  PASS  check-floorplan-faults  7 s  FAULTS PASS
  PASS  check-targets-faults  45 s  TARGETS FAULTS PASS
  PASS  hierarchy-clocks-faults  123 s  HIERARCHY CLOCKS FAULTS PASS
  PASS  eco-check-fault  1 s  ECO CHECK FAULT missing: failed as expected
  PASS  eco-top-frozen-fault  1 s  ECO TOP FROZEN FAULT: caught (ECO TOP FROZEN FAIL: build/stepping_b/eco/top_fault/final.def differs from build/fce_top/final.def: build/stepping_b/eco
  PASS  spare-inventory-faults  37 s  SPARE FAULTS PASS: 10 of 10 faults caught by their rule
  PASS  supply-map-faults  3 s  caught: lost_vias (SUPPLY MAP FAIL: VSS: the map holds 39.684 mA, the solver's total is 59.286 mA)
  PASS  unit-tests-faults  1 s  UNIT FAULTS PASS
  PASS  mutant-proofs-fault  2 s  MUTANT PROOFS FAULT PASS: planted fault NOT-EQUIVALENT, unmatched edit and mismatched exit code without a verdict
  PASS  bench-faults  2710 s  BENCH FAULTS PASS

``make bench-faults`` planted 15 faults in copies of the RTL and the bench,
each caught by the run named beside it, among them the four of the top's
resets: ``ready_at_power_up`` and ``ready_in_wait_state``
(``fabric_reset_ready``), ``busy_before_start`` and
``start_in_data_phase`` (``fabric_reset_start``).

Continuous integration
----------------------

``.ci/run`` in a fresh clone of f5fb83b (the README and records of this run
on top of 74b78d7), with an empty HOME: passed in 563 s.
