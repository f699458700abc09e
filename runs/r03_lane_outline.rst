R03: partitions placed on the first outlines
============================================

The first flow sized each partition from its placed area at the utilization
target and kept the plan's arrangement: a lane 150 um high with both
tile-buffer SRAMs stacked on the east edge and the metadata SRAMs at the
south-west and south-east corners, and fce_order 190 x 47 um.

Both placed with positive slack at SS (lane +81 ps, fce_order +162 ps, TNS
0), with utilization of 49.1% and 46.9% before the tree and repair. The
lane's worst paths were the row and tile address registers of the eliminate
array and the fetch unit, both short.

The lane's measured size made it only 54 um wide. Four such lanes over the
south strip give a top of about 232 x 204 um, or 1.14:1, against the
required 3:2, and widening the lanes back to 68.5 um would leave them about
31% full against 52%.

Fix: the lane is made shorter. Solving ``4w + 16 = 1.5 (7,650 / w + 61)``
for the lane width gives about 64 um and a height of about 121 um. A 42 um
metadata SRAM no longer fits under the 94 um tile stack, so both metadata
SRAMs are stacked on the west edge, mirrored to face east, with the logic
column between the two stacks (plan, section Lane). fce_order became 160 x
53 um to leave the top's own logic room in the south strip.
