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

fce_top (commit 667d8e4)::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.1567 % (at most 1.5), 22.1 mV at u_lane2 (194.1, 152.962) [open: ...]
          fail drop/VSS: 3.6191 % (at most 1.5), 25.3 mV at u_lane1 (116.004, 152.953) [open: ...]
  PASS  drc          3 of 3 items passed, 1276 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF OPEN fce_top (not signed off): 28 passed; open: ir

==========================  ==========  ==========  ==========
figure                      fce_lane    fce_order   fce_top
==========================  ==========  ==========  ==========
setup slack, func SS        +44.7 ps    +154.5 ps   +20.9 ps
hold slack, func FF         +17.3 ps    +12.6 ps    +12.2 ps
setup slack, shift SS       +6.48 ns    +6.67 ns    +0.67 ns
placed cells                10,646      24,669      16,325 own
cell area                   1,637 um2   4,031 um2   1,960 um2
static IR drop              0.53%       0.15%       3.62%
power (workload)            41.6 mW     3.5 mW      172.0 mW
clock latency, skew at SS   267, 26 ps  247, 16 ps  480, 16 ps
router and DRC violations   0, 0        0, 0        0, 0
lines, branches covered     98.2, 96.9  100, 97.1   98.9, 97.2
mutants caught              100%        86.7%       96.7%
control mutants caught      90%         90%         100%
==========================  ==========  ==========  ==========

The top's shift-mode setup slack is the one-period bound of the clock
crossings, which shift mode keeps.

The top's drop is read at the single node where the solver draws each
lane's 42 mW, at the lane's centre. Its own rows read at most 1.49% (10.4
mV, the port-buffer rows above the lanes). The lane's current reaches the
top's M6 straps only through the V5 cuts where they cross the lane's M5
supply pins, 5.4 um apart. The item stands open in the pending list.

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

One scratch layout of the top with its M6 straps at 2.7 um instead of
5.4 um read 1.67% on VDD at a port buffer above the lanes, but the scratch
run had no sign-off runs of the partitions beside it, so the lanes' power
was left out and the figure says nothing about the lanes' nodes. It was not
committed.
