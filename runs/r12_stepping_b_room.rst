R12: room for stepping B's patch, every configuration signed off in whole runs
==============================================================================

Run R11 left stepping B's ECO with 802 router violations at the south end
of the lane's column between the SRAM stacks. The lane keeps a zone beside
the metadata SRAMs, where the patch lands, filled below its average. It was
6 um wide at a density of 45%; with the color-cache pins in their published
order the rest of the lane had filled the column around it. The zone is now
8 um wide at 30%. Nothing else changed in the flow, the constraints or the
RTL.

With it the ECO's incremental global route left an overflow of 267 (R11:
631) and its detailed route ended with no violation::

  [INFO GRT-0752] Incremental routing of 466 nets left an overflow of 267. ...
  router violations: 0

The new layouts were built in one worktree at 4 threads, then judged by a
whole sign-off run of each configuration with ``--record`` (a plain run,
which renews ``runs/signoff.csv``) and by every project check of
``make signoff``, one by one. fce_order is the same layout as in R11 (same
DEF), so its R11 release run stands and was given to the top's level
check. This is not yet one ``make signoff`` from a fresh clone under the
release bars; that run is the next step.

=========================  ===========  ===========  ===========  ===========
figure                     fce_lane     fce_lane_b   fce_top      fce_top_b
=========================  ===========  ===========  ===========  ===========
verdict (plain run)        PASS         PASS         PASS         PASS
setup slack, func SS       +44.1 ps     +42.7 ps     +27.0 ps     +27.1 ps
hold slack, func FF        +17.2 ps     +17.2 ps     +14.6 ps     +14.6 ps
static IR drop, VDD / VSS  0.41/0.44%   0.41/0.45%   1.27/0.32%   1.28/0.32%
placed cells               10,581       10,707       15,771 own   15,771 own
cell area                  1,634 um2    1,649 um2    1,950 um2    1,950 um2
power (workload)           41.6 mW      41.6 mW      172.0 mW     172.1 mW
mutants, all / control     30/30, 18/20 30/30, 18/20 29/30, 20/20 29/30, 20/20
=========================  ===========  ===========  ===========  ===========

Stepping B's lane adds 190 cells and removes 64, with none resized or moved
(``make eco-check``: bound 300), and its proof against the patched RTL is
EQUIVALENT; the planted fault is found NOT-EQUIVALENT at
``u_bank.g_bank[1].u_meta.u_ram.wd_in[5]``, in its fan-out. The top's DEF
of stepping B equals stepping A's byte for byte (``make eco-top-frozen``).
The lane's utilization is 52.8% (stepping B 53.3%) and its setup slack is
back at release 1.0's level (+44.1 ps against +44.7 ps). The top's VDD drop rose from 0.88% to 1.27%, at the clock
root buffer in the row under fce_order (x 123.0, y 1.35 um), within the
top's 1.5%.

Project checks, each run on its own in the same worktree: check-floorplan
(lane, top, stepping B's lane), scan-shift (lane, top, stepping B),
check-targets (lane, top, fce_lane_b, fce_top_b), xcheck-b, eco-check and
its faults, eco-proof, eco-proof-fault, eco-top-frozen, flat timing and the
hierarchy clocks of both steppings, all passing. fce_order's checks and
xcheck are R11's (unchanged layout and RTL). The flat and clock lines::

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

``make ci`` passed in a fresh clone of commit 0630810 with an empty HOME
(about 10 minutes). Not run: one ``make signoff`` from a fresh clone under
the release bars on this commit, and ``make handoff`` for stepping B.
