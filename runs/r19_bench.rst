R19: make signoff with the bench that meets an ERROR response with the fabric reset
===================================================================================

``make signoff SIGNOFF_JOBS=6`` ran once in a fresh clone of commit 4c9dfe1
with an empty build folder, at the default of 4 threads, from 22:01:14 to
00:48:41 UTC (167 min). The clone sat beside the locked limits, so that each
release run compared them (its ``lock`` item). For its first 50 minutes
``make bench-faults`` ran beside it in another folder, which slowed it
against R18 (130 min); no figure depends on the time.

4c9dfe1 differs from release 1.3 (74b78d7, run R18) in the bench, the bench
faults script and the interface note, and in no RTL, constraint or flow
file. ``fabric_reset_ready`` now also holds the core in reset, starts a
CTRL write that is answered ERROR, and drops fabric_rst_n 300 ps into the
first cycle of the response and then into the second. ahb_hresp must read
OKAY at each of the four fabric edges in the reset and the four after it,
and the next CTRL write in core reset must again be answered ERROR in full.
The interface note (section First cycle after a reset) states the rule.

All 65 steps passed (``make signoff: all 65 steps passed``), every release
run with SIGNOFF PASS. The summary's release lines
(``build/signoff/summary.txt``)::

  PASS  fce_lane/release  SIGNOFF PASS fce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  fce_order/release  SIGNOFF PASS fce_order: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  fce_top/release  SIGNOFF PASS fce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  fce_lane_b/release  SIGNOFF PASS fce_lane_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  fce_top_b/release  SIGNOFF PASS fce_top_b: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  fce_lane_b1/release  SIGNOFF PASS fce_lane_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  fce_top_b1/release  SIGNOFF PASS fce_top_b1: 31 passed; not applicable: antenna, rebuilt, faults

Every project check of R18's list passed again, with the same figures where
they print one (stepping B's ECO 186 cells added against the bound of 300;
``eco-top-frozen`` found fce_top_b's DEF equal to fce_top's, hash
2eada5832a53fc28, as in R18).

What equals R18 and what moved
------------------------------

The layouts are R18's: the top's final DEF has R18's hash, and every slack
and drop figure below equals R18's to the digit shown.

* setup at SS / hold at FF, ps: fce_lane +33.9 / +10.4, fce_order +105.4 /
  +10.1, fce_top +25.3 / +16.7, fce_lane_b +34.0 / +9.9, fce_top_b +25.1 /
  +16.5, fce_lane_b1 +34.1 / +9.1, fce_top_b1 +25.0 / +16.1.
* static drop, worst rail: lane 0.43 / 0.44 / 0.44%, fce_order 0.12%, top
  0.38% in every stepping.
* ``build/signoff/flat.txt`` equals R18's line for line (stepping A at SS
  +16.2 ps setup, at FF +16.2 ps hold).

The bench's items at each top are R18's 16, since the new case runs inside
``fabric_reset_ready``. Coverage and mutants, which the bench moves:

=============  ===============  ==================  ===============================
configuration  lines, branches  mutants, control    survivors
=============  ===============  ==================  ===============================
fce_lane       98.2%, 96.9%     30 of 30, 18 of 20  92, 104
fce_order      100%, 97.1%      28 of 30, 20 of 20  8, 29
fce_top        98.9%, 97.2%     28 of 30, 20 of 20  19 (TILES bit 22), 21
fce_top_b      99.0%, 97.2%     29 of 30, 20 of 20  21
fce_top_b1     99.0%, 97.3%     28 of 30, 20 of 20  19, 21
=============  ===============  ==================  ===============================

The lanes of steppings B and B1 read as fce_lane. fce_top_b's survivor 19
was caught in this run, where R18 left it in every stepping; the
survivors are argued in the README.

Planted faults and continuous integration
-----------------------------------------

``make bench-faults`` at 4c9dfe1 (72 min 47 s, beside this run): every
unplanted run passed in its stepping and all 16 planted faults were caught,
``tb/faults.log`` holding its output. The new fault, ``hresp_in_reset``
(the assignment of OKAY to ahb_hresp in the slave's reset branch removed),
fails ``fabric_reset_ready``::

  caught: error_response_reset (+test=fabric_reset_ready)
    cycle 2285: ahb_hresp is 1 and ahb_hreadyout 1 at fabric edge 1 after fabric_rst_n fell in the first cycle of an ERROR response

The same fault planted in a clone of 4c9dfe1 fails the function step of
``make ci`` (``signoff run signoff/fce_top.toml --only lock,design,bench``):
bench 15 of 16 items, the run with ``fabric_reset_ready`` failing with the
message above. ``.ci/run`` in a fresh clone of 4c9dfe1 with an empty HOME
passed in 750 s, and in a fresh clone of b93ae8d (this record and the
README on top) in 787 s.
