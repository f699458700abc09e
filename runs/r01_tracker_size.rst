R01 and R02: tracker size from the first synthesis
==================================================

The tracker size TRACKER_ENTRIES is set once, from the first synthesis, to
bring the whole block's placed cells nearest the planned 110,000.

R01 synthesized fce_order alone at 64 entries and SS: 16,720 cells, 4,367
flops and 2,368 um2, with the allocate lookup as the worst path (12 cells,
met by 10 ps, since synthesis spends spare slack on area). Trial runs at 48
and 96 entries gave 14,384 and 21,617 cells.

R02 synthesized every level at commit 2502e3a:

==========  =======  ======  =========
level       cells    flops   area um2
==========  =======  ======  =========
fce_lane    8,473    2,405   1,152
fce_order   22,379   5,295   3,372
fce_top     5,115    2,077   884
==========  =======  ======  =========

The lane came in at well under half of its 20,000-cell estimate, so the
whole block is about 57,000 cells at synthesis even at 96 entries, and about
73,000 after placement. 96 is the accepted size nearest the plan, so it was
chosen. Nothing was added to reach a size. At 96 entries fce_order holds
5,295 flops, which with four chains would give 1,324 flops a chain, over the
limit of about 1,200, so fce_order got a fifth chain.
