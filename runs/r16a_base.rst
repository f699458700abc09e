R16a: stepping A's base for release 1.3
========================================

These runs rebuilt stepping A with the changes of release 1.3: transition
budgets at every partition input, reserved pin slots in the lane and below
every lane at the top, the top's register bank, AHB-Lite slave and pass
control held by their spare clusters, and the fixes to the hold stage. Each
is one layout of the levels with ``make LEVEL=fce_top report`` at 4 threads
from the working tree between commits 3bad3da and 28350ea; slack is from
the flow's own report after extraction (``build/LEVEL/report.func.log``).
The layouts that stay are those of eabd52b (R16a10) for stepping A and
of 975dd05 for steppings B and B1; the sign-off runs
below were made on R16a8 and R16a10. No release run of 1.3 has been made yet.

Runs
----

====== ============================================ ========= ======== ========= ========= ============================
run    change                                       lane      order    top       top hold  top's worst path at SS
====== ============================================ ========= ======== ========= ========= ============================
R16a1  budgets in the views, slew repair after the  +47.0     +149.9   +12.5     +19.5     cc3_col_ready into lane 3,
       hold stage, link inputs held out of hold                                            a top hold cell and a repair
       repair                                                                              buffer after the port buffer
R16a2  the link inputs' input buffers held too,     +30.9     +149.9   +18.7     +19.7     cc1_rd_ready, a repair
       the top's hold repair keeps 30 ps of setup                                          buffer after the port buffer
R16a3  each top port buffer's wire to its           +30.9     +149.9   +2.0      +9.8      lane 2's scan_out[0] to
       partition pin kept                                                                  scan_out[8]
R16a4  clock pins in the south model, 25 ps added   +3.6      -        -38.9     -         lane 1's scan_out[2] to
       to every lane budget, scan outputs 705 ps                                           scan_out[6]
R16a5  as R16a4 with the lane's budgets of          +40.5     +103.6   -47.5     +15.9     lane 2's scan_out[3] to
       release 1.2                                                                         scan_out[11], 18 fF of the
                                                                                           lane's wire at the pin
R16a6  the lane's scan-output drivers held in the   failed    -        -         -         the lane's router left 16
       rows at their pins                                                                  violations by the south pins
R16a7  the drivers ten rows from the pins           +15.9     +103.6   +1.1      -
R16a8  the top's spare groups held in regions, a    +15.9     +103.6   +13.9     +12.8     lane 2's scan_out[3] to
       second buffer below each lane                                                       scan_out[11]
R16a9  as R16a8 with 25 ps added to every lane      -         -        +4.8      -
       budget
R16a10 as R16a8, only the color-cache links keep    +15.9     +103.6   +6.0      +8.0
       their port buffer's wire (kept)
====== ============================================ ========= ======== ========= ========= ============================

Setup at SS and the top's hold at FF in ps. A dash is a figure not read.
R16a9 was laid out once and set back. The lane and fce_order of R16a8 stay
(lane +15.9 ps setup at SS and +15.2 ps hold at FF, fce_order +103.6 and
+12.1 ps; lane utilization 52.7% by the flow, 51.7% by the floorplan
check's count, fce_order 49.2%), and R16a10's top (commit eabd52b builds
all three), after R16a8's top failed the slew budgets of five lane scan
inputs at sign-off (below).

The lane's worst path in R16a8 runs inside the eliminate array
(``u_elim.row_q[1]`` to ``u_elim.tile_addr_q[0]``), and its margin moved
between +15.9 and +47.0 ps from one layout to the next as the south pins
and the hold cells moved; release 1.2's lane read +43.3 ps at sign-off.

Cause of the top's setup drop
-----------------------------

Release 1.2's lane, read alone with the flow's extraction, times
``cc_rd_ready`` at +34.0 ps; release 1.1's (R13, rebuilt for this) at
+73.0 ps. The difference is two hold cells on the port net::

  cc_rd_ready (in)                       718.2
  hold2432/Y (BUFx2_ASAP7_75t_R)   27.9  746.2
  hold2433/Y (HB2xp67_ASAP7_75t_R) 51.2  797.4
  input_buffer855/Y (BUFx2)        29.4  826.7
  ...
  u_fetch.request_index_q[1]/D           1153.9   slack +34.0

placed by the route stage's hold repair for the branch to
``u_fetch.read_valid_q``. With the port nets of the color-cache inputs that
feed logic, and their input buffers, held out of hold repair, the lane
alone reads +74.0 ps there, and in R16a8 the top reads its color-cache
inputs at +25.8 ps or more (R15's layout, read the same way: +5.4 ps at
``cc2_rd_ready``).

Flat slew
---------

In release 1.2's lane the final hold stage put ``hold2754`` (HB1xp67) at
(37.7, 1.9) um beside ``cfg_slot_stride[1]``, driving 14.5 fF of wire to
``u_config.slot_stride_q[1]`` at (65.2, 98.8) um: 336.6 ps at its output
and 339.7 ps at D at SS, the same alone as flat. The flat check now fails
on it, which it did in every SS session of A, B and B1 on release 1.2's
layouts (8 violators a session). In R16a8 the flat check of stepping A
passes 6 of 6 sessions::

  func SS max worst slack 16.2 ps, total negative 0.0 ps
  func SS min worst slack 38.5 ps, total negative 0.0 ps
  func SS max_slew 0 violators, worst slack 47.0 ps
  func SS max_capacitance 0 violators, worst slack 12.9 fF
  func FF min worst slack 14.9 ps, total negative 0.0 ps
  FLAT TIMING PASS: 6 of 6 sessions

Clocks, slots and spares
------------------------

Hierarchy clocks at SS in R16a8, registers sorted by their clock::

  SS top: 1026 registers, insertion 503.9 to 518.8 ps, mean 512.9 ps
  SS u_lane0: 2417 registers, insertion 493.8 to 515.4 ps, mean 502.8 ps
  SS u_lane1: 2417 registers, insertion 505.5 to 527.0 ps, mean 514.5 ps
  SS u_lane2: 2417 registers, insertion 513.3 to 534.8 ps, mean 522.3 ps
  SS u_lane3: 2417 registers, insertion 511.0 to 532.6 ps, mean 520.0 ps
  SS u_order: 5329 registers, insertion 496.5 to 512.0 ps, mean 503.5 ps
  SS spread of the levels' means 19.4 ps, at most 50

The top's core registers no longer include the ten fabric-clock spare flops
(1026 registers where release 1.2 counted 1036). The spread of the levels'
means is 19.4 ps against release 1.2's 7.8 ps. The floorplan check holds
every slot of the lane and every band below the lanes (``make
check-floorplan``), and its faults are caught in the lane and at the top.
The spare inventory passes at every level; the top's clusters by the
register bank, AHB-Lite slave and pass control lie 3.5 to 12.2 um from the
centres of their registers (20 um allowed), where release 1.2 read 36 to
80 um. The top's spares are 224 cells, 26.11 um2, 1.15% of its cell area.

Sign-off runs (R16b)
--------------------

Plain runs of the sign-off command (not the release bars), at 4 jobs each
side by side, on R16a8's layouts::

  SIGNOFF FAIL fce_lane (not signed off): 28 passed; failed: record
  SIGNOFF FAIL fce_order (not signed off): 27 passed; failed: record
  SIGNOFF FAIL fce_top (not signed off): 27 passed; failed: electrical, levels, record

========== ============ =========== ======== =====================================
level      setup at SS  hold at FF  IR drop  failed
========== ============ =========== ======== =====================================
fce_lane   +33.9 ps     +10.4 ps    0.43%    record (wire length 138,271 um, 5.7%
                                             over release 1.2's)
fce_order  +105.4 ps    +10.1 ps    0.12%    record (power 3.57 mW, 3.4% under)
fce_top    +27.6 ps     +9.3 ps     0.37%    electrical, levels, record
========== ============ =========== ======== =====================================

The lane's and fce_order's record items fail because the layouts changed
and runs/signoff.csv still holds release 1.2's figures; no run with
``--record`` has been made, because the base may still move. The top's
``levels`` item needs a passing run of each partition on the same GDS, and
fails while those runs fail their records; its power (2.15 mW) and drop
(0.37%) then leave the lanes' own currents out, so neither is a figure of
the block. The top's electrical item found five lane scan inputs over
their new budget::

  fail slew/func/SS: 5 pins over; worst u_lane0/scan_in[0] 0.07641 ns
    (at most 0.0441), u_lane0/scan_in[3] 0.1205 ns (at most 0.09087)

Their port buffers sit on the south edge about 100 um from the lane, and
R16a3 had kept every input port buffer's wire; R16a10 keeps only the
color-cache links' wires, so the top's repair buffers those inputs again.
The sign-off run of R16a10's top::

  PASS  electrical   13 of 13 items passed
  PASS  slack        48 of 48 items passed
  FAIL  levels       0 of 2 items passed
  FAIL  record       16 of 20 items passed
  SIGNOFF FAIL fce_top (not signed off): 28 passed; failed: levels, record

reads +23.5 ps of setup at SS and +5.1 ps of hold at FF (release 1.2:
+3.3 and +12.0 ps). Its levels and record items fail for the reasons
above. The hold margin is thinner than release 1.2's, and the top's final
hold stage works to 8 ps on the flow's extraction.

Stepping B and B1 on R16a10
---------------------------

On a copy of R16a10's build, ``make eco-b1`` ran stepping B's ECO and B1's
lane and top by the committed scripts. B1's lane takes slot cfg2 and its
top opens the band below each lane at cfg2 (x = lane origin + 32.985 um);
both routes close with no violation, the top's with 114 changed nets. On
R16a8's top the same held route had ended with three end-of-line
violations beside the second buffer of the cluster below lane 1, and B1's
lane with three between the two configuration clusters until its delay
cells and buffer were taken by the new register and its own cluster. The
flow's reports read B1's lane at +14.8 ps setup and +14.9 ps hold, B1's
top at +4.0 and +7.8 ps. The floorplan checks of B's lane, B1's lane and
B1's top pass, every unused slot blocked and free. Flat timing of B and B1
first failed two SS sessions each on four violators,
``u_laneN/eco_09542/Y`` at 321.5 ps against 320: an AO332x1 of stepping
B's patch whose net placement's estimate read well under the limit.
Stepping B's ECO now reads its new gates' nets from extraction after the
route and gives a gate over 304 ps the next size (eco_09542 read 322.8 ps
there and became AO332x2); B's lane then reads +15.0 ps setup and +14.3 ps
hold in the flow's report, 53.2% utilization, and flat timing of B and B1
passes 6 of 6 sessions each::

  func SS max worst slack 15.4 ps, total negative 0.0 ps   (B; B1 15.2)
  func SS max_slew 0 violators, worst slack 26.0 ps        (B and B1)
  func FF min worst slack 13.4 ps, total negative 0.0 ps   (B and B1)

Record runs
-----------

With the lane and fce_order unchanged and the top of R16a10, runs with
``--record`` at 6 and 8 jobs, one after the other::

  SIGNOFF PASS fce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fce_order: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========== ============ =========== ======== ==========
level      setup at SS  hold at FF  IR drop  power
========== ============ =========== ======== ==========
fce_lane   +33.9 ps     +10.4 ps    0.43%    41.5 mW
fce_order  +105.4 ps    +10.1 ps    0.12%    3.57 mW
fce_top    +23.5 ps     +5.1 ps     0.37%    171.9 mW
========== ============ =========== ======== ==========

``runs/signoff.csv`` holds these figures, and ``runs/signoff/r16b/`` the
runs' summaries and worst paths (``scripts/signoff_excerpts.py``). The
top's drop of 0.37% stands against release 1.2's 1.30% with the same
lanes' currents and the same supply pieces in the lane's abstract (560);
what moved it is not yet known.

Not run
-------

make signoff, the sign-off runs of steppings B and B1, their proofs,
hierarchy clocks and scan shift, the hand-off, and the pictures of the new
layouts. The committed pictures are still release
1.2's.
