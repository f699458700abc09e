R11: release 1.1, one make signoff from a fresh clone
=====================================================

``make signoff THREADS=4 SIGNOFF_JOBS=10`` ran once in a fresh clone of
commit cd4f454 with an empty build folder, from 08:22 to 09:23 (3,658 s).
``SIGNOFF_JOBS`` gives the sign-off command ten jobs and changes no layout.
It built every level of stepping A from its RTL to GDS with the new pin
plan of the lane and the hold stage after routing, ran the release bars on
each (``signoff run --release``, every figure compared with
``runs/signoff.csv``), then the project's own checks and stepping B. All
three levels of stepping A gave SIGNOFF PASS and every stepping A step
passed. Stepping B's ECO did not route, so none of stepping B's steps ran.
Its summary (``build/signoff/summary.txt``)::

  PASS  fce_lane/build  fce_lane report: 7 s
  PASS  fce_lane/release  SIGNOFF PASS fce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  fce_lane/signoff  SIGNOFF PASS of the release run
  PASS  fce_order/build  fce_order report: 10 s
  PASS  fce_order/release  SIGNOFF PASS fce_order: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  fce_order/signoff  SIGNOFF PASS of the release run
  PASS  fce_top/build  fce_top report: 9 s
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
  PASS  fce_lane/supply-map  VSS  280 pieces  59.66 mA  equal share 0.213 mA ...
  PASS  block/xcheck  XCHECK PASS
  PASS  block/flat-timing  FLAT TIMING PASS: 6 of 6 sessions, lane build/fce_lane/final.v, parasitics from build/fce_lane
  PASS  block/hierarchy-clocks  HIERARCHY CLOCKS PASS: 3 of 3 corners, lane build/fce_lane/final.v, parasitics from build/fce_lane
  FAIL  stepping_b/eco  stepping B layout failed, see its log in build/fce_lane_b
  FAIL  fce_lane_b/release  not run, failed before it: stepping_b/eco
  ... (the 14 further stepping B steps, each "not run, failed before it: stepping_b/eco")
  make signoff: 16 of 38 steps did not pass

Stepping A
----------

Every figure came out as the sign-off record of the new layouts gives it
(the ``record`` item of each release run passed). Each configuration's
verdict lines are in ``runs/signoff/NAME.log`` and its worst setup path at
SS and hold path at FF in func mode in ``runs/signoff/NAME.paths.txt``
(``scripts/signoff_excerpts.py``). The top's worst setup path runs from
``cc2_rd_ready`` into lane 2.

=========================  ===========  ===========  ===========  ===========
figure                     fce_lane     fce_order    fce_top      R10 (lane,
                                                                  order, top)
=========================  ===========  ===========  ===========  ===========
verdict                    PASS         PASS         PASS         PASS
setup slack, func SS       +28.9 ps     +167.4 ps    +11.8 ps     +44.7,
                                                                  +154.5, +15.3
hold slack, func FF        +18.6 ps     +8.5 ps      +11.0 ps     +17.3, +12.6,
                                                                  +13.2
static IR drop, VDD / VSS  0.40/0.46%   0.13/0.13%   0.88/0.32%   0.53, 0.15,
                                                                  0.80/0.32%
placed cells               10,529       24,716       15,122 own   10,646,
                                                                  24,669, 15,109
utilization (plan)         52.8%        48.8%                     52.9, 48.7%
cell area                  1,633 um2    4,039 um2    1,890 um2
power (workload)           41.8 mW      3.6 mW       172.6 mW     171.8 (top)
coverage, lines/branches   98.2/96.9%   100/97.1%    98.9/97.2%
mutants, all               30 of 30     28 of 30     29 of 30
mutants, control           18 of 20     20 of 20     20 of 20
=========================  ===========  ===========  ===========  ===========

fce_order's two uncaught mutants were proved equivalent by the command; the
top's one is set aside by it. The lane's control survivors (92, 104) are
argued in the README. The lane gave up 16 ps of setup to the pin plan: its
ready input ``cc_rd_ready`` now enters at x = 12.8 um, the west end of the
ordered links, and still carries the lane's input hold cells. fce_order's
hold slack at FF fell to 8.5 ps, at its final hold margin of 8 ps, which
the stage after routing did not reach (it read 10.5 ps).

Flat timing and clock insertion across the hierarchy, stepping A
(``build/signoff/flat.txt``)::

  stepping A  func SS max worst slack 7.2 ps, total negative 0.0 ps
  stepping A  func SS min worst slack 31.0 ps, total negative 0.0 ps
  stepping A  func TT max worst slack 189.0 ps, total negative 0.0 ps
  stepping A  func TT min worst slack 21.4 ps, total negative 0.0 ps
  stepping A  func FF max worst slack 261.4 ps, total negative 0.0 ps
  stepping A  func FF min worst slack 12.4 ps, total negative 0.0 ps
  stepping A  shift SS max worst slack 806.3 ps, total negative 0.0 ps
  stepping A  shift SS min worst slack 39.3 ps, total negative 0.0 ps
  stepping A  shift TT max worst slack 873.2 ps, total negative 0.0 ps
  stepping A  shift TT min worst slack 25.1 ps, total negative 0.0 ps
  stepping A  shift FF max worst slack 911.0 ps, total negative 0.0 ps
  stepping A  shift FF min worst slack 14.0 ps, total negative 0.0 ps
  stepping A  SS u_lane0: 2405 registers, insertion 465.0 to 493.1 ps, mean 475.6 ps
  stepping A  SS u_lane1: 2405 registers, insertion 463.7 to 491.8 ps, mean 474.3 ps
  stepping A  SS u_lane2: 2405 registers, insertion 456.2 to 484.3 ps, mean 466.8 ps
  stepping A  SS u_lane3: 2405 registers, insertion 457.8 to 485.9 ps, mean 468.4 ps
  stepping A  SS top: 1014 registers, insertion 454.3 to 473.2 ps, mean 467.8 ps
  stepping A  SS u_order: 5295 registers, insertion 455.3 to 474.8 ps, mean 463.5 ps
  stepping A  SS spread of the levels' means 12.1 ps, at most 50
  stepping A  TT u_lane0: 2405 registers, insertion 330.1 to 350.8 ps, mean 337.6 ps
  stepping A  TT u_lane1: 2405 registers, insertion 328.9 to 349.7 ps, mean 336.5 ps
  stepping A  TT u_lane2: 2405 registers, insertion 324.0 to 344.7 ps, mean 331.5 ps
  stepping A  TT u_lane3: 2405 registers, insertion 325.5 to 346.2 ps, mean 333.0 ps
  stepping A  TT top: 1014 registers, insertion 323.0 to 334.3 ps, mean 329.9 ps
  stepping A  TT u_order: 5295 registers, insertion 320.2 to 334.9 ps, mean 327.6 ps
  stepping A  TT spread of the levels' means 10.0 ps, at most 50
  stepping A  FF u_lane0: 2405 registers, insertion 253.6 to 270.2 ps, mean 259.8 ps
  stepping A  FF u_lane1: 2405 registers, insertion 252.4 to 269.1 ps, mean 258.7 ps
  stepping A  FF u_lane2: 2405 registers, insertion 249.3 to 266.0 ps, mean 255.6 ps
  stepping A  FF u_lane3: 2405 registers, insertion 250.8 to 267.5 ps, mean 257.0 ps
  stepping A  FF top: 1014 registers, insertion 248.2 to 256.4 ps, mean 252.1 ps
  stepping A  FF u_order: 5295 registers, insertion 243.1 to 257.2 ps, mean 251.4 ps
  stepping A  FF spread of the levels' means 8.5 ps, at most 50

The flat setup slack at SS fell from +16.5 ps (R10) to +7.2 ps, on
``cc2_rd_ready`` into lane 2's fetch registers, the path that the lane's
own setup figure shows. The lane's supply map, from its release run
(``make supply-map``)::

  VDD  280 pieces  59.66 mA  equal share 0.213 mA  measured 0.000 to 0.956 mA (p10 0.000, median 0.087, p90 0.656)
       largest difference +0.743 mA (+349%) at M5 x 54.972-55.092 y 5.400-10.800
       168 of 280 pieces under half the share, 67 over twice it, 0 vias off the pieces
  VSS  280 pieces  59.66 mA  equal share 0.213 mA  measured 0.000 to 1.047 mA (p10 0.014, median 0.094, p90 0.611)
       largest difference +0.834 mA (+392%) at M5 x 54.780-54.900 y 10.800-16.200
       165 of 280 pieces under half the share, 67 over twice it, 0 vias off the pieces

Stepping B
----------

The ECO copies the changed cones into the routed lane as before (162 new
cells on 64 endpoints, 28 buffers for wide nets, 64 cells removed), but the
new lane has
less room for them at the south end of the column between the SRAM stacks,
where the patch lands. The incremental global route left overflow there and
the detailed route ended with 802 violations (x 19 to 28 um, y 25 to 31 um),
so the script stopped, as it must::

  [WARNING GRT-1288] Incremental routing left 146 tracks of overflow above the least that the routes held ...
  router violations: 802
  Error: layout.tcl, 432 the route ends with 802 violations

After the run, scratch variants of the ECO script (not committed) were
tried on the same stepping A layout:

============================================  ==================================
variant                                       result
============================================  ==================================
fresh global route of the patched lane        overflow: 1,003 nets across the
                                              edge of the area from (16.5, 0)
                                              to (40.5, 31.9) um, 961 tracks
every net routed again on the incremental     0 violations, but one net on a
global routes                                 detour: 75.9 fF, 617 ps slew,
                                              setup -143 ps at SS
the same, then slew, setup and hold repaired  5 buffers, 9 resized; 1 violation
on the extracted wires and those nets routed  left at the metadata SRAM's lower
again                                         corner (17.3, 0.15 um, M2), also
                                              after rerouting the 12 nets near it
M2 to M4 closed beside the SRAMs' lower       3,751 violations
corners before the whole route
============================================  ==================================

The patch lands at the south end of the column between the SRAM stacks,
where the new lane has no room left for it. The cure is room for the patch
in stepping A's own placement, which changes stepping A and needs its own
sign-off. Stepping B is not signed
off in release 1.1.

Not part of this run: ``make ci`` (run on commit 3c5f265 in a fresh clone
with an empty HOME, passing in about 10 minutes), the checks on planted
faults, the Murphi models and ``make eco-proof-frozen``. The hand-off views
of stepping A were written afterwards in the same clone by
``make handoff-fce_lane handoff-fce_order handoff-fce_top`` and
``scripts/handoff.py manifest`` (34 files, commit cd4f454); ``make handoff``
itself stops at ``make eco``.
