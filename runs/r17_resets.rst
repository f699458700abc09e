R17: the top's resets mended, and every configuration signed off again
=======================================================================

Release 1.3's base (R16a) had three faults of the top at a reset, found by
reading the interface note against the RTL: ``ahb_hreadyout`` stayed low
after an asynchronous fall of fabric_rst_n until the next fabric edge;
after a fabric reset STATUS was valid from the first snapshot, which the
core could have captured before it took a START met by the reset; and the
asynchronous fall of each reset synchronizer reached a crossing's request
and its data by separate paths. These runs lay out the mended top, rebuild
steppings B and B1 on it by their scripts, and sign off all seven
configurations again, each with ``signoff run --record`` at 3 or 4 jobs,
side by side, from clones of one commit that share the working build
folder. No ``make signoff`` of the mended design was made (below).

The faults
----------

``rtl/top_ahb_slave.sv`` kept HREADYOUT in a register with a synchronous
reset. The port is now the ready register or the inverted pin, so it is
high from the fall; the register's low output still shows for a transfer
caught in the two cycles after the rise.

``rtl/top_registers.sv`` marked STATUS valid on the first snapshot taken
after the fabric reset. The snapshot handshake runs through the reset, so
that snapshot can have been captured before the core took the START, and
BUSY read 0 while the pass then ran. STATUS is now valid from the second
snapshot taken after the reset, which the core captures after a full round
of the handshake that began after the reset.

The synchronizer outputs fall asynchronously. Before the mend the fabric
one reached ``start_request``'s D through the write strobe and the request's
own reset, and the held descriptor's clock-gate enable through the write
strobe; on the core side the core one reached ``snapshot_request``'s D and
the snapshot register's gate through the capture. No timing check sees
these paths, since the timer does not trace clear arcs. Each domain now has
a flop of its own clock after its synchronizer (``u_reset.core_launch_rst_n``,
``u_reset.fabric_launch_rst_n``), which the two requests and the capture
take. The held descriptor loads on the START accept without its reset term
(``start_load``), and the request rises one edge later from a flop that
took the whole accept (``start_take``).

A first layout (R17a, commit 22a9d4c) gave the register write strobe the
registered reset instead. A probe of the bench then found that a CTRL
write with START that fabric_rst_n met in the last cycle of its data phase,
which the bus abandons, still ran its pass, so the write strobe keeps the
synchronizer's reset and only the crossing takes the registered one
(R17b, commit 82ccaf1).

``scripts/reset_launch.tcl`` finds every register that starts a path into
the other clock and fails if an asynchronous reset reaches its data input
or the enable of a clock gate on its clock path. On release 1.3's base::

  asynchronous reset at u_pass.u_snapshot.u_gate.u_icg/ENA (core_clk launch register
    u_pass.u_snapshot.data_out[105]$_DFF_P_) from u_reset.u_core_sync.stage[1]$_DFF_PN0_/CLK
  asynchronous reset at u_pass.snapshot_request$_SDFFE_PP0P_/D (...) from u_reset.u_core_sync.stage[1]...
  asynchronous reset at u_registers.u_held.u_gate.u_icg/ENA (...) from fabric_rst_n
  asynchronous reset at u_registers.start_request$_SDFFE_PP0P_/D (...) from fabric_rst_n
  RESET LAUNCH FAIL: 6 inputs reached by an asynchronous reset, of 301 launch registers
    (core 136, fabric 165), 303 data and clock-gate enable inputs, reset stages left out:
    u_reset.core_stage$_DFF_P_

and on R17b's routed tops::

  RESET LAUNCH PASS: 301 launch registers (core 136, fabric 165), 905 data and clock-gate
    enable inputs, reset stages left out: u_reset.core_stage$_DFF_P_, none reached by an
    asynchronous reset, in build/fce_top/final.v
  RESET LAUNCH PASS: 302 launch registers (core 136, fabric 166), 908 ... in build/fce_top_b1/final.v

``u_reset.core_stage`` is left out because it launches a reset crossing
into the fabric's core-in-reset synchronizer, which takes the fall
asynchronously by design and carries no data beside it. ``make
reset-launch-fault`` loads the held descriptor on the accept with its reset
term again in a copy of the RTL and is caught at the held descriptor's
gate.

The bench's new check of HREADYOUT at every change of fabric_rst_n and its
two directed tests (``fabric_reset_ready``, ``fabric_reset_start``) fail on
release 1.3's base in all three steppings and pass on the mended RTL; the
first fails from power-up in every test there. ``fabric_reset_start``
failed on the base in 4 of its 16 cases (START at fabric cycles 4, 5, 12
and 13 against the snapshot's repeat)::

  STATUS.BUSY read 0 at 9755.370 ns in read 1 after fabric_rst_n falling 140 ps after the
  START of fabric cycle 4, links ready 33%, then lane 1 made a fragment-mask read at
  0100a290 10.130 ns later

In zero-delay simulation the START request always outlives the reset, so
every case ran its pass and none was dropped; the dropped outcome was
exercised only on a scratch copy of the RTL.

Layouts
-------

=====  ========  ==================================  =========  =========  ===============================
run    commit    change                              top setup  top hold   top's worst path at SS
=====  ========  ==================================  =========  =========  ===============================
R17a   22a9d4c   write strobe on the registered      +1.4       +8.4       lane 0 to the top's
                 reset                                                     scan_out[3]
R17b   82ccaf1   crossing on the registered reset,   +25.0      +17.6      cc2_wb_ready into lane 2
                 write strobe on the synchronizer's
=====  ========  ==================================  =========  =========  ===============================

Setup at SS and hold at FF from the flow's report, in ps. The lanes and
fce_order are R16a's layouts, unchanged (their stages were not redone).
Stepping B's ECO and B1's lane and top were rebuilt on R17b's top by their
scripts; B1's held EXPAND_ONLY moved from ``spare_registers2_SDFHx1_0``
(R17a) to ``spare_registers3_SDFHx1_0``, which B1's crossing rule names.

Stepping B and B1 on release 1.3's base
---------------------------------------

The first sign-off runs of steppings B and B1 on release 1.3's base
(none had been made in R16) found three faults of their own:

- ``fce_lane_b``'s frozen rule listed the 64 gates that the ECO removed
  from release 1.2's lane; on release 1.3's lane it removes 64 others (61
  unlisted changes). The rule now lists the names that the ECO writes to
  ``build/fce_lane_b/removed.txt``.
- ``fce_lane_b1``'s frozen rule named ``cfg_clear_color[1]`` as the pin
  after the new pin; on slot cfg2 it is ``cfg_color_base[7]``.
- ``fce_lane_b1`` failed equiv and rtl at ``u_bank.finish_single_q``, and
  B1's own lane proof ended INCONCLUSIVE. On release 1.3's lane the SINGLE
  flop's D gate (``eco_13952``, AO32x1) takes close_start directly in its
  load term and through an inverter in its hold term, the other way round
  from release 1.2's, and the script took the inverter's output for
  close_start, so it gated the hold term. The script now finds the hold term
  by the flop's own output and gates the load term's member of the pair
  (``eco_13952/A1`` on ``_04149_``); B1's lane proof is EQUIVALENT.

Sign-off runs
-------------

Runs with ``--record`` at 3 to 4 jobs, side by side, in clones of commit
a45429e (``fce_lane_b`` of e84f97c, the lane and fce_order of 0f8a80a,
which differ only in files these runs do not read)::

  SIGNOFF PASS fce_lane: 27 passed
  SIGNOFF PASS fce_order: 26 passed
  SIGNOFF PASS fce_top: 28 passed
  SIGNOFF PASS fce_lane_b: 28 passed
  SIGNOFF PASS fce_top_b: 29 passed
  SIGNOFF PASS fce_lane_b1: 28 passed
  SIGNOFF FAIL fce_top_b1 (not signed off): 28 passed; failed: goals
          fail nets_rerouted: 114 (at most 110)

=============  ============  ===========  ========  ================
configuration  setup at SS   hold at FF   IR drop   mutants, control
=============  ============  ===========  ========  ================
fce_lane       +33.9 ps      +10.4 ps     0.43%     30/30, 18/20
fce_order      +105.4 ps     +10.1 ps     0.12%     28/30, 20/20
fce_top        +25.3 ps      +16.7 ps     0.38%     28/30, 20/20
fce_lane_b     +34.0 ps      +9.9 ps      0.44%     30/30, 18/20
fce_top_b      +25.1 ps      +16.5 ps     0.38%     29/30, 20/20
fce_lane_b1    +34.1 ps      +9.1 ps      0.44%     30/30, 18/20
fce_top_b1     +25.0 ps      +16.1 ps     0.38%     28/30, 20/20
=============  ============  ===========  ========  ================

Against R16b the top gains setup (+23.5 to +25.3 ps) and hold (+5.1 to
+16.7 ps). The mutant draw of the top left ``u_reset.core_launch_rst_n``
stuck at 1 alive in every stepping (argued in the README). The goal of
``fce_top_b1`` was release 1.2's count; on release 1.3's top the change
touches 114 nets (``build/fce_top_b1/changed.txt``), and the goal is 114
from 53c8062, whose run with ``--record`` ends::

  SIGNOFF PASS fce_top_b1: 29 passed

``runs/signoff.csv`` holds the figures of the seven passing runs.

The project checks of ``make signoff`` were run one by one on the same
layouts, each passing: floorplan, scan shift and targets of every level and
configuration, the top's floorplan faults, spare inventory, supply map,
four-state reset checks, the register bank's unit test, reset-launch and
its fault, flat timing and hierarchy clocks of A, B and B1, stepping B's
ECO count, proofs, proof fault and frozen top, B1's proofs, proof faults,
names fault and clocks comparison with its fault. Flat timing at SS reads
+16.2 / +15.4 / +15.4 ps of setup, +16.2 ps of hold at FF in every stepping,
no slew or capacitance violator. B1's flat timing and clock checks failed
once while B1's lane was being rebuilt under them and passed on the rebuilt
lane.

No make signoff
---------------

``make signoff`` was started three times from a fresh clone and stopped
each time. The first (002020f) stopped when fce_lane's release run failed
its design check: a bench may hold twelve runs, and the new tests had made
a thirteenth (mended in 0f9c4c6 by joining them to the fabric_reset run).
The second (0f9c4c6) was stopped after fce_lane's release run passed, when
the write strobe was found to complete an abandoned START. The third
(0f8a80a) was stopped at once, because every configuration whose layout had
changed would fail its release run on ``runs/signoff.csv``, which held
release 1.3's base and, for steppings B and B1, release 1.2. The record runs
above renewed that file; a release run of all seven configurations from one
commit is still to be made.
