R14a to R14i: spare cells and stepping B1 before release 1.2
=============================================================

These runs put spare cells into every level of stepping A, ran stepping B's
ECO again on the new lane, and built stepping B1's lane and a first B1 top.
They precede release 1.2's run R14. Each is one
layout of the levels with ``make LEVEL=... report``, ``make eco`` and ``make
eco-b1-lane`` at 4 threads; slack is from the flow's own report after
extraction (``build/LEVEL/report.func.log``), which read R13's layouts 7 to
8 ps worse than the sign-off command at the top and the lane. R14a to R14e,
R14g and R14h were laid out from the working tree between commits 4d4f843
and eff5ea5, R14f is eff5ea5, and the layouts that stay (R14i) are those of
604cf05, with the B1 top script of fe8c874.

Spare cells
-----------

===== ======================================== ======== ======= ======== ========= ========= ============
run   spares                                   lane     lane B  lane B1  fce_order  fce_top   B lane util
===== ======================================== ======== ======= ======== ========= ========= ============
R14a  20-cell mix at the scan stage,           +31.5    +37.0   +31.6    +102.7    +11.8     53.2%
      top 8 clusters
R14b  25-cell mix at the scan stage            +66.4    -63.9   -63.8    +149.4    +38.9     53.3%
R14c  20-cell mix after the timing-driven      +49.2    +47.8   +47.7    +153.9    -6.5      54.3%
      placement
R14d  as R14c, placed again around them        -7.4     -6.4             +152.9    -51.3     53.0%
R14e  as R14a, top 10 clusters                                                     +0.6
R14f  as R14a, top 11 clusters, four below     +31.5    +37.0   +31.6    +102.7    +12.4     53.2%
      the lanes (kept)
R14g  as R14f, top clusters 5 um from lanes                                        -11.0
R14h  as R14f, top mix with four NAND2, NOR2                                       +5.3
      and inverters, nine clusters
R14i  as R14f, clusters below the lanes 6 um   +31.5    +37.0   +31.6    +102.7    +5.3      53.2%
      lower (kept)
===== ======================================== ======== ======= ======== ========= ========= ============

Setup slack at SS in ps. Hold at FF stayed between +10.3 and +18.9 ps in
every level of every run. A blank is a level that the run did not lay out
again.

R14b's richer mix was meant to give a metal-only change at the top more
NAND2, NOR2 and inverters. It moved stepping B's ECO cells apart: the path
into ``tile_single_q`` grew to ten gates over 976 ps and missed by 63.9 ps.
R14c placed the spares where the timing-driven placement had put the logic,
which brings the top's clusters to their registers (R14a leaves them 36 to
80 um west), but the lane came out with 33 um2 more cells (1,704 against
1,671 um2), and stepping B's lane reached 54.3% against its 54% bound.
R14d placed the logic again around the fixed clusters and lost setup in the
lane (on ``u_elim.element_wb_addr_q``) and at the top (on ``scan_out``
paths out of the lanes). R14f
is R14a with the top's clusters recounted and four placed below the lanes,
and R14i moves those four 6 um further from the lanes, so that stepping
B1's route reaches them. R14i is the layout kept: the lane, fce_order and
stepping B reproduce R14a exactly, and the top's hold at FF is +13.4 ps.

The sign-off command ran on R14f's lane, which R14i keeps, without --release (35 min at 4
jobs, with other runs beside it): every check passed but the record, whose
wire length (130,780 um) lies more than 2% from R13's 133,720 um. Setup
slack +43.3 ps at SS, hold +18.1 ps at FF, cell area 1,630.8 um2. The record
of figures must be written again with ``--record`` for every configuration
before R14. Two such runs finished on R14i's layouts, without --release:
fce_order gave SIGNOFF PASS with +107.2 ps setup and +9.95 ps hold, and
fce_lane_b SIGNOFF PASS with +40.9 ps setup, +18.0 ps hold and its frozen
check passing against the new lane; ``runs/signoff.csv`` holds their
figures. Stepping B's ECO on the new lane added 190 cells and resized and
moved none (``make eco-check``, bound 300), as in R13. fce_top's record run was stopped when its layout changed in R14i.

Stepping B1's lane
------------------

The first B1 lane put a spare HB4xp67 at the pin, ahead of the NOR2 beside
the SINGLE flop 90 um away: setup at SS missed by 291.9 ps, the delay cell
driving 29.5 fF with a 706 ps slew. Without it the path holds at FF (the
flop's leaf arrives about 50 ps before the port registers' mean) and meets
setup: +31.6 ps at SS, +16.4 ps hold at FF, the same as stepping B but for
the new path. The change touches five nets, and the B1 lane's DEF equals
stepping B's in every component, special net and via. The pin went first on
x = 32.769 um, where the top's held route then met another net's wire on
the same track below lane 2, and now sits at 34.965 um on M3, clear of the
lane's and the top's wires.

Stepping B1's top
-----------------

=====================================================  =========  ======  ============
patch                                                  gates      reused  route
=====================================================  =========  ======  ============
cones of a new synthesis of the patched RTL, copied    61, 119    91      not routed
  (then mapped onto spare kinds)                       mapped
the same, decomposed over the new registers            61         91      not routed
hand-written change over stepping B's registers,       57         18      7 violations
  mapped onto spare kinds (kept)
=====================================================  =========  ======  ============

With eight clusters at the top the kept patch's 19 NOR2 did not fit (16).
With eleven it fits, but five NOR2 come from the clusters below the lanes,
41 to 149 um from the logic they join. In R14f, with those clusters right
below the lanes, the held route ended with seven violations at them
(end-of-line spacing on M2 beside their tie nets, and one short). R14h gave
the top's own clusters four NAND2, NOR2 and inverters each, which holds the
patch by the register bank, but in its top no M3 or M5 track of the lane's
south pin region was clear of the top's wires below every lane, so the B1
lane could not place its pin. In R14i the clusters sit 6 um lower, the pin
goes on M3 at 35.001 um, and the held route of the 105 changed nets ends
with no violation; the B1 top's DEF equals stepping B's in every
component, special net and pin.

Timing of the new lane input stays open. Before the lanes had clusters
(R14e), an INVx1 drove all four lane pins, 175.7 fF with a 2.8 ns slew, and
setup at SS was 1,598.5 ps short; the nearest free buffer for each far pin,
49.6 to 246.2 um from it, left 285.8 ps. In R14i a BUFx2 below each far lane,
chained from the nearest lane out, drives about 50 fF each, and the path to
lane 3 arrives 627.6 ps late at SS (52.2 ps at TT). Hold at FF is +12.7 ps
core and +17.5 ps fabric. The top of stepping B1 stays open.

R14j: stepping B1's new input closed
------------------------------------

R14j changes stepping B1 alone, at commits 58696a0, 0bf162c and f448c48, on
R14i's layouts of stepping A and B; slack is from the flow's report after
extraction.

=============================================  ===========  ============  ==========  =========
B1 change                                      lane pin     top, path to  top worst   lane hold
                                               load         lane 3 (SS)   setup (SS)  FF
=============================================  ===========  ============  ==========  =========
R14i: lane gate reads the pin 90 um up the     28.8 fF      -627.6        -627.6      +16.4
lane; top inverter, then buffers below far
lanes
pin buffer in the lane's config cluster; top   about 2 fF   -70.2         -70.2       +16.4
gates by their new registers, a buffer below
every lane pin
the lane registers the input beside the pin    about 2 fF   not among     +7.0        +16.4
(expand_only_q on a spare flop), no delay                   the worst                 (pin path
cell                                                                                  -38.1)
as above, two spare HB4xp67 ahead of the       about 2 fF   not among     +7.0        +16.4
register (kept)                                             the worst
=============================================  ===========  ============  ==========  =========

Four spare BUFx2 in a row across 235 um of the top take 460 ps at SS, and
the path from the core descriptor bit to lane 3 cannot end inside a lane
within one cycle through them. The lane now registers ``cfg_expand_only``
every cycle beside its pin, as it registers its other ``cfg_*`` inputs
after ``pass_start``; the top changes the bit only between passes, and the
bench's B1 runs (``signoff run --only design,bench`` on fce_lane_b1 and
fce_top_b1) pass on the new RTL. The spare flops by the config pins arrive
about 48 ps after the lane's port registers' mean at SS, so straight from
the pin the path missed hold by 63.2 ps at SS, 47.3 ps at TT and 38.1 ps at
FF; the two spare HB4xp67 of the config clusters mend it. The B1 lane's
change touches ten nets, and the flow's report reads its worst slack as
stepping B's: +31.6 ps setup at SS and +16.4 ps hold at FF. A timing-only
sign-off run of the lane with the pin buffer alone passed slack, clocks
and the other timing checks (+41.6 ps setup, +18.5 ps hold).

The first sign-off run of fce_top_b1 on that top (with ``--record``)
failed electrical: four inputs of patch gates in the clusters below the
lanes slewed up to 636 ps at SS (limit 320), on wires of 116 to 156 um
from lane 0's cluster to lane 2's and back, since the patch needs 19 NOR2
and the clusters by the logic hold 14. At f448c48 each patch gate also
goes by the spares of the gates that drive it, and the five NOR2 short
are AOI22 spares by the register bank, the pass control and the router
with one input of each pair tied high. The longest changed net then runs
80 um from its driver, the change touches 110 nets and routes with no
violation, flat timing at SS shows no slew over the limit at the top, and
the flow's report gives +6.7 ps setup at SS and +12.8 ps hold at FF. The
same flat report shows 340 ps at ``u_config.slot_stride_q[1]``'s input
inside each lane, in stepping B as well, where the lane's own sign-off
run, with its input drivers, passes.

Proofs of B1. Under their spare names the new registers found no partner,
and the proofs of the B1 lane and the B1 top against the patched RTL ended
INCONCLUSIVE (exit 2; the lane in 3 and 11 min, with and without its reset,
and the top in 3 to 18 min from the RTL and from its synthesized netlist).
A copy of each routed netlist in which the spare flops that the change took
bear their registers' names, from the change's own map, proves EQUIVALENT
in 6 s (lane) and 5 s (top, with both resets named). The planted faults
are found NOT-EQUIVALENT in their fan-outs: the lane's at
``u_bank.g_bank[0].u_meta.u_ram.wd_in[11]``, the top's (EXPAND_ONLY of
target 0 inverted at its flop) at ``ahb_hrdata[1]``.

B1 flat timing with the B1 top and lane and fce_order (at f448c48): func
setup +10.2 ps at SS, +196.0 ps at TT, +257.5 ps at FF; hold +34.8, +23.6
and +14.5 ps; shift hold +46.8, +27.1 and +16.2 ps. Clock insertion of every level is
within 2 ps of stepping B's at every corner (spread of the levels' means
8.5 ps at SS, 9.2 at TT, 9.7 at FF), the B1 top's and lane's chains shift (24 and 4 chains), and
the B1 top passes the top's floorplan rules.

Continuous integration
----------------------

``.ci/run`` (``make ci``) with an empty HOME in a fresh clone of ba8e042,
the commit that adds stepping B1's bench, passed in 18 min (1,080 s): the
sign-off command's function checks of fce_top (bench, coverage, mutants),
the lane through global placement with its spares and its proof, the early
constraint checks of every level, and the floorplan check with its planted
faults. It passed again in a fresh clone of ed2e410, the commit that ends
this record's layout changes, in 19 min 31 s (1,171 s).

Release run
-----------

The record runs of fce_lane, fce_top, fce_top_b, fce_lane_b1 and fce_top_b1
on these layouts wrote ``runs/signoff.csv`` again, and the release run R14
followed (run record R14: release 1.2).
