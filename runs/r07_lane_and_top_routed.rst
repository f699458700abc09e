R07: the reshaped lane and the top routed
=========================================

The lane was rebuilt at 73.98 x 106.11 um on M2 to M5 (R05) and the top at
311.92 x 208.17 um around it, with fce_order as routed in R06. Slack is from
extracted parasitics in the report stage of each level, in ps.

==========  ========  ========  ========  =====  ==========  ======  ============
level       setup SS  setup TT  hold FF   DRC    hold cells  cells   utilization
==========  ========  ========  ========  =====  ==========  ======  ============
fce_lane    +58.5     +213.9    +18.3     0      261         11,466  52.9%
fce_order   +143.6    +244.4    +12.7     0      437         25,635  48.7%
fce_top     +207.8    +292.9    +20.7     0      1,617       21,934  9.1%
==========  ========  ========  ========  =====  ==========  ======  ============

The lane's global route left 268 of overflow after repair, and detailed
routing cleared every violation. The top's global route had no overflow.
Shift mode has over 6.4 ns of setup at every level and the same hold.

Before this run the top missed its one-period crossing bound by 46 ps on the
path from ``core_rst_n`` to the fabric's core-in-reset synchronizer::

  Startpoint: core_rst_n (input port clocked by core_clk)
  Endpoint: u_reset.u_core_flag_sync.stage[0]$_DFF_PN0_
            (recovery check against rising-edge clock fabric_clk)
                        500.0 1053.5 ^ input external delay
                               -46.5   slack (VIOLATED)

The pin's 500 ps budget counts from the core clock's mean arrival (553 ps),
so a path from the pin into the other clock domain starts at 1,053 ps, past
the 1 ns bound of a crossing, however short its wire. The flag is now
cleared from the core's first reset stage, a core register, so the crossing
starts at that register's clock and met with +880 ps. The flag asserts one
core cycle later, and the interface note gives its release as 4 to 6 fabric
cycles after core_rst_n rises. All twelve testbench runs pass with the
change.

The top's 1,617 hold cells sit mostly on the lane links, where the lanes'
registers are clocked earlier than the top's. They are counted in the top's
cells. The top's own logic fills 9% of the room left beside the partitions
and the keep-out.
