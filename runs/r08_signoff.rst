R08: first whole sign-off of every level
========================================

Each level was built from its committed scripts and signed off with the
sign-off command, one whole run at a time, with ``--record``. The verdict
lines of each run are kept in ``runs/signoff/``.

fce_order (run at commit 5ac7767)::

  PASS  slack        30 of 30 items passed, 139 s
  PASS  drc          3 of 3 items passed, 1170 s
  PASS  mutants      2 of 2 items passed, 1225 s
  SIGNOFF PASS fce_order: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

fce_lane (commit 5ac7767)::

  PASS  gatesim      24 of 24 items passed, 874 s
  PASS  drc          3 of 3 items passed, 882 s
  PASS  mutants      2 of 2 items passed, 924 s
  SIGNOFF PASS fce_lane: 27 passed; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

==========================  ==========  ==========
figure                      fce_lane    fce_order
==========================  ==========  ==========
setup slack, func SS        +44.7 ps    +154.5 ps
hold slack, func FF         +17.3 ps    +12.6 ps
setup slack, shift SS       +6.48 ns    +6.67 ns
placed cells                10,646      24,669
cell area                   1,637 um2   4,031 um2
static IR drop              0.53%       0.15%
power (workload)            41.6 mW     3.5 mW
clock latency, skew at SS   267, 26 ps  247, 16 ps
router and DRC violations   0, 0        0, 0
lines, branches covered     98.2, 96.9  100, 97.1
mutants caught              100%        86.7%
control mutants caught      90%         90%
==========================  ==========  ==========

The lane's power is mostly the SRAMs' 26 mW of the limits and their
Liberty's internal power. Its IR drop of 0.53% is within the partition's
share of 1.5%.

Three earlier attempts at these runs failed, and each failure was fixed at
its cause:

* fce_order's bench, coverage, mutants and gate-level runs did not build,
  because its bench runs the lanes as RTL and the configuration lacked the
  SRAM models; its ``test_mode`` pin, which no logic of fce_order reads, was
  unlisted.
* The lane's equivalence check found 418 registers whose next state
  differed from the synthesized netlist. A proof of each stage's netlist
  placed the fault at the clock-tree stage: re-stitching the chains on the
  tree had rewired a shared inverter on the last flop's output, which
  drove the reset of those registers (commit c00b87e).
* The lane's gate-level runs failed at the fourth core edge of the power-up
  reset, because a reset that is low from time zero has no falling edge and
  the synchronizer takes it one edge late in simulation. The bench now
  judges the power-up reset one edge later.
