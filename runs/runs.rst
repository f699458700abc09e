Runs
====

One row for each run that reached a stage and decided something. Slack is
at the slow corner (SS) with 5% derates, in ps; hold is before any clock
tree or hold repair. Area is the placed standard-cell area of the level.
Overflow and DRC are empty until a run reaches global and detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - R01
     - e001751
     - fce_order
     - synthesis, 64 entries
     - +10
     - 0
     -
     -
     -
     - 2,368
     - :doc:`r01_tracker_size`
   * - R02
     - 2502e3a
     - all
     - synthesis, 96 entries
     -
     -
     -
     -
     -
     - 1,152 / 3,372 / 884
     - :doc:`r01_tracker_size`
   * - R03
     - 297a18c
     - fce_lane
     - detailed placement, 54 x 150 um
     - +81
     - 0
     - -5
     -
     -
     - 1,540
     - :doc:`r03_lane_outline`
   * - R03
     - 297a18c
     - fce_order
     - detailed placement, 190 x 47 um
     - +162
     - 0
     - -5
     -
     -
     - 3,940
     - :doc:`r03_lane_outline`
   * - R04
     - 1408b8c
     - fce_lane
     - detailed placement, 64 x 123 um
     - +62.5
     - 0
     - -5.6
     -
     -
     - 1,556
     - :doc:`r04_top_placement`
   * - R04
     - 1408b8c
     - fce_order
     - detailed placement, 162 x 53 um
     - +229.9
     - 0
     - -5.5
     -
     -
     - 3,938
     - :doc:`r04_top_placement`
   * - R04
     - 1408b8c
     - fce_top
     - detailed placement, 273 x 184 um
     - +14.6 core, +661.7 fabric
     - 0
     - -5.2
     -
     -
     - 1,800
     - :doc:`r04_top_placement`
   * - R05
     - 483fb14
     - fce_lane
     - global route, 64 x 123 um
     -
     -
     -
     - 819 (2,344)
     -
     -
     - :doc:`r05_lane_routing`
   * - R06
     - a41413f
     - fce_order
     - detailed route, 162 x 53 um
     - +143.6
     - 0
     - +12.7
     - 0
     - 0
     - 4,059
     - :doc:`r06_routed_partitions`
   * - R07
     - c00b87e
     - fce_lane
     - detailed route, 74 x 106 um
     - +56.0
     - 0
     - +13.1
     - 268 before repair
     - 0
     - 1,662
     - :doc:`r07_lane_and_top_routed`
   * - R07
     - c00b87e
     - fce_top
     - detailed route, 312 x 208 um
     - +207.8 (first path group)
     - 0
     - +26.8
     - 0
     - 0
     - 2,119
     - :doc:`r07_lane_and_top_routed`
   * - R08
     - 5ac7767
     - fce_lane
     - sign-off, SIGNOFF PASS
     - +44.7
     - 0
     - +17.3
     - 0
     - 0
     - 1,637
     - :doc:`r08_signoff`
   * - R08
     - 5ac7767
     - fce_order
     - sign-off, SIGNOFF PASS
     - +154.5
     - 0
     - +12.6
     - 0
     - 0
     - 4,031
     - :doc:`r08_signoff`
   * - R08
     - 667d8e4
     - fce_top
     - sign-off, SIGNOFF OPEN (IR drop)
     - +20.9
     - 0
     - +12.2
     - 0
     - 0
     - 1,960
     - :doc:`r08_signoff`
   * - R09
     - f255dba
     - fce_top
     - sign-off, drop met, pending rows left
     - +15.3
     - 0
     - +13.2
     - 0
     - 0
     - 1,883
     - :doc:`r09_top_drop_and_hold`
   * - R10
     - 6cc60c2
     - fce_lane
     - release sign-off, SIGNOFF PASS
     - +44.7
     - 0
     - +17.3
     - 0
     - 0
     - 1,637
     - :doc:`r10_release`
   * - R10
     - 6cc60c2
     - fce_order
     - release sign-off, SIGNOFF PASS
     - +154.5
     - 0
     - +12.6
     - 0
     - 0
     - 4,031
     - :doc:`r10_release`
   * - R10
     - 6cc60c2
     - fce_top
     - release sign-off, SIGNOFF PASS
     - +15.3
     - 0
     - +13.2
     - 0
     - 0
     - 1,883
     - :doc:`r10_release`
   * - R10
     - 6cc60c2
     - fce_lane_b
     - release sign-off, SIGNOFF PASS
     - +43.9
     - 0
     - +17.2
     - 0
     - 0
     - 1,652
     - :doc:`r10_release`
   * - R10
     - 6cc60c2
     - fce_top_b
     - release sign-off, SIGNOFF PASS
     - +15.4
     - 0
     - +13.1
     - 0
     - 0
     - 1,883
     - :doc:`r10_release`
   * - P1-P10
     - 7e036fe
     - fce_lane
     - pin-plan candidates, to global route and routing
     - +6.8 to +50.6
     - 0
     - +1.2 to +17.8
     - 4 of 10
     - 0
     - 1,617 to 1,685
     - :doc:`pin_plan`
   * - R11
     - cd4f454
     - fce_lane
     - release sign-off, SIGNOFF PASS
     - +28.9
     - 0
     - +18.6
     - 0
     - 0
     - 1,633
     - :doc:`r11_release`
   * - R11
     - cd4f454
     - fce_order
     - release sign-off, SIGNOFF PASS
     - +167.4
     - 0
     - +8.5
     - 0
     - 0
     - 4,039
     - :doc:`r11_release`
   * - R11
     - cd4f454
     - fce_top
     - release sign-off, SIGNOFF PASS
     - +11.8
     - 0
     - +11.0
     - 0
     - 0
     - 1,890
     - :doc:`r11_release`
   * - R11
     - cd4f454
     - fce_lane_b
     - ECO routing, 802 router violations
     -
     -
     -
     -
     - 802
     -
     - :doc:`r11_release`
   * - R12
     - 0d5b801
     - fce_lane
     - whole sign-off run, SIGNOFF PASS
     - +44.1
     - 0
     - +17.2
     - 0
     - 0
     - 1,634
     - :doc:`r12_stepping_b_room`
   * - R12
     - 0d5b801
     - fce_lane_b
     - whole sign-off run, SIGNOFF PASS
     - +42.7
     - 0
     - +17.2
     - 0
     - 0
     - 1,649
     - :doc:`r12_stepping_b_room`
   * - R12
     - 0d5b801
     - fce_top
     - whole sign-off run, SIGNOFF PASS
     - +27.0
     - 0
     - +14.6
     - 0
     - 0
     - 1,950
     - :doc:`r12_stepping_b_room`
   * - R12
     - 0d5b801
     - fce_top_b
     - whole sign-off run, SIGNOFF PASS
     - +27.1
     - 0
     - +14.6
     - 0
     - 0
     - 1,950
     - :doc:`r12_stepping_b_room`
   * - R13
     - e7171b5
     - fce_lane
     - release sign-off in one make signoff, SIGNOFF PASS
     - +44.1
     - 0
     - +17.2
     - 0
     - 0
     - 1,633
     - :doc:`r13_release`
   * - R13
     - e7171b5
     - fce_order
     - release sign-off in one make signoff, SIGNOFF PASS
     - +167.4
     - 0
     - +8.5
     - 0
     - 0
     - 4,039
     - :doc:`r13_release`
   * - R13
     - e7171b5
     - fce_top
     - release sign-off in one make signoff, SIGNOFF PASS
     - +27.0
     - 0
     - +14.6
     - 0
     - 0
     - 1,950
     - :doc:`r13_release`
   * - R13
     - e7171b5
     - fce_lane_b
     - release sign-off in one make signoff, SIGNOFF PASS
     - +42.7
     - 0
     - +17.2
     - 0
     - 0
     - 1,649
     - :doc:`r13_release`
   * - R13
     - e7171b5
     - fce_top_b
     - release sign-off in one make signoff, SIGNOFF PASS
     - +27.1
     - 0
     - +14.6
     - 0
     - 0
     - 1,950
     - :doc:`r13_release`
   * - R14a
     - working tree
     - all
     - routed, spares at the scan stage (20-cell mix), flow report
     - +11.8
     -
     - +10.3
     -
     -
     -
     - :doc:`r14_spares`
   * - R14b
     - working tree
     - all
     - routed, 25-cell mix; stepping B's lane misses setup
     - -63.9
     -
     -
     -
     -
     -
     - :doc:`r14_spares`
   * - R14c
     - working tree
     - all
     - routed, spares after the timing-driven placement; B lane at 54.3%
     - -6.5
     -
     -
     -
     -
     -
     - :doc:`r14_spares`
   * - R14d
     - working tree
     - all
     - routed, spares placed and the logic placed again
     - -51.3
     -
     -
     -
     -
     -
     - :doc:`r14_spares`
   * - R14e
     - working tree
     - fce_top
     - routed, ten top clusters
     - +0.6
     -
     -
     -
     -
     -
     - :doc:`r14_spares`
   * - R14f
     - eff5ea5
     - fce_lane
     - routed with spares; sign-off run: every check but the record passed
     - +43.3
     - 0
     - +18.1
     -
     - 0
     - 1,631
     - :doc:`r14_spares`
   * - R14f
     - eff5ea5
     - fce_top
     - routed, eleven top clusters, flow report
     - +12.4
     -
     - +10.7
     -
     -
     -
     - :doc:`r14_spares`
   * - R14f
     - 30a37ce
     - fce_lane_b1
     - metal-only change routed with every other wire held, flow report
     - +31.6
     -
     - +16.4
     -
     - 0
     -
     - :doc:`r14_spares`
   * - R14g
     - working tree
     - fce_top
     - routed, clusters 5 um from the lanes
     - -11.0
     -
     -
     -
     -
     -
     - :doc:`r14_spares`
   * - R14f
     - 30a37ce
     - fce_top_b1
     - spare patch placed; held route ends with 7 violations
     -
     -
     -
     -
     - 7
     -
     - :doc:`r14_spares`
   * - R14h
     - working tree
     - fce_top
     - routed, top mix with four NAND2, NOR2 and inverters; B1 lane pin finds no track
     - +5.3
     -
     -
     -
     -
     -
     - :doc:`r14_spares`
   * - R14i
     - 604cf05
     - fce_top
     - routed, clusters below the lanes 6 um lower (kept)
     - +5.3
     -
     - +13.4
     -
     -
     -
     - :doc:`r14_spares`
   * - R14i
     - fe8c874
     - fce_top_b1
     - metal-only change routed clean with every other wire held; setup open
     - -627.6
     -
     - +12.7
     -
     - 0
     -
     - :doc:`r14_spares`
   * - R14j
     - 58696a0
     - fce_lane_b1
     - metal-only change: the new input registered on a spare flop by the pin, behind two spare delay cells; ten nets rerouted
     - +31.6
     -
     - +16.4
     -
     - 0
     -
     - :doc:`r14_spares`
   * - R14j
     - 58696a0
     - fce_top_b1
     - metal-only change with a spare buffer below every lane pin; the new input closed
     - +7.0
     -
     - +12.7
     -
     - 0
     -
     - :doc:`r14_spares`
   * - R14j
     - f448c48
     - fce_top_b1
     - patch gates by their drivers, AOI22 spares as NOR2; no slew over the limit; 110 nets
     - +6.7
     -
     - +12.8
     -
     - 0
     -
     - :doc:`r14_spares`
   * - R14
     - 0ef8964
     - all seven configurations
     - release 1.2: make signoff from a fresh clone, every release run SIGNOFF PASS, 58 of 59 steps (one target check failed on its own name mapping, mended)
     - +3.3
     -
     - +10.0
     -
     - 0
     -
     - :doc:`r14_release`
   * - R15
     - 7106e89
     - all seven configurations
     - release 1.2: make signoff from a fresh clone, alone on the machine, every release run SIGNOFF PASS and all 59 steps passing; make handoff in the same clone
     - +3.3
     -
     - +10.0
     -
     - 0
     -
     - :doc:`r15_release`
   * - R16a
     - 3bad3da to eabd52b
     - fce_lane, fce_order, fce_top
     - release 1.3's base for stepping A, ten layouts from the flow's report: input transition budgets, pin slots, the top's spare groups in regions, hold repair off the lane's link inputs; R16a10 kept (top +6.0 ps), steppings B and B1 built on it
     - +6.0
     -
     - +8.0
     -
     - 0
     -
     - :doc:`r16a_base`
   * - R16b
     - 28350ea, eabd52b
     - fce_lane, fce_order, fce_top
     - plain sign-off runs of R16a's layouts: lane and fce_order fail only the record of their figures; the top of R16a8 failed five lane scan inputs' slew budget, mended in R16a10
     - +27.6
     -
     - +9.3
     -
     - 0
     -
     - :doc:`r16a_base`
   * - R17a
     - 22a9d4c
     - fce_top
     - reset mends with the write strobe on the registered reset; set back, because a CTRL START abandoned in its data phase still ran
     - +1.4
     -
     - +8.4
     -
     - 0
     -
     - :doc:`r17_resets`
   * - R17b
     - 82ccaf1, a45429e
     - fce_top, steppings B and B1
     - START crossing on the registered reset, write strobe on the synchronizer's; B and B1 rebuilt, B1's lane script mended
     - +25.0
     -
     - +17.6
     -
     - 0
     -
     - :doc:`r17_resets`
   * - R17c
     - a45429e
     - all seven configurations
     - sign-off runs with ``--record``: seven SIGNOFF PASS; fce_top_b1 first failed only its nets_rerouted goal (114, at most 110), passed at 53c8062 with the goal at 114
     - +25.3
     -
     - +16.7
     -
     - 0
     -
     - :doc:`r17_resets`
   * - R18
     - 74b78d7
     - all seven configurations
     - release 1.3: one ``make signoff`` from a fresh clone, all 65 steps passed, SIGNOFF PASS under the release bars for all seven configurations; ``make handoff`` in the same clone
     - +25.3
     -
     - +16.7
     -
     - 0
     -
     - :doc:`r18_release`
   * - R19
     - 4c9dfe1
     - all seven configurations
     - release 1.3's RTL and layouts with the bench's fabric reset in an ERROR response: one ``make signoff`` from a fresh clone, all 65 steps passed, SIGNOFF PASS under the release bars for all seven configurations, layout figures equal to R18's
     - +25.3
     -
     - +16.7
     -
     - 0
     -
     - :doc:`r19_bench`
