Census after an internal tick
=============================

Run: commit a565510, release 1.5's RTL with the census change, with 4 threads. ``make four-state-cases`` ran the three cases of review Q3 in the simulator in four states and in two states from all zeros, all ones and random starts 1 to 3. ``make four-state-bench``, ``four-state-bench-bad``, ``four-state-short-row``, ``four-state-short-row-bad``, ``four-state-cases-bad``, ``late-short-bad``, ``model-test`` and ``cases-check`` ran on the same commit.

Cause
-----

Run 43 traced the loss of ``short_internal`` in four states to the census. Every tick advances the running row number, so the internal tick after the short row took ring position 4 (words 256 to 271), which no row writes. The census of the next row asked for that position as its row above (``tag_reverse.number`` = 4), the line store's read register went unknown at cycle 102,436, and the unknown words reached the view side's fill through that row's disparities. The release 1.4 guard does not take this row, because it follows a tick without a row and ``width_last`` is 2,047. The short row plays no part: the same stimulus with a full-width row 2 lost the same rows.

Fix
---

``census_transform`` takes the row itself as its row m-1 when the row above is not a real row (``tag_reverse.valid`` low), as it already did for the first row of a frame. In a frame that meets the rules only the first row follows a tick without a row, so no specified output changes. The specification's Census and Video timing sections state the rule.

======================================= ============================================== ==============================================
Case                                    Release 1.4's RTL (run 43)                     Release 1.5's RTL
======================================= ============================================== ==============================================
``short_internal``, four states         243 of 718 beats seen, 498 errors, BENCH FAIL  718 of 718, 0 errors, BENCH PASS
``short_internal``, two states          BENCH PASS from each of 5 starts               BENCH PASS from each of 5 starts
``short_cut``, four states              9,883 of 9,883, BENCH PASS                     9,883 of 9,883, BENCH PASS
``wide``, four states                   1,154 of 1,154, BENCH PASS                     1,154 of 1,154, BENCH PASS
======================================= ============================================== ==============================================

The twelve bench runs of ``design.json`` passed in four states, and without release 1.4's guard only ``late_short`` failed, as ``four-state-bench-bad`` requires. ``short`` passed in four states and from every two-state start, and the unguarded view side lost it in four states alone. ``four-state-cases-bad`` failed ``short_cut`` on the unguarded view side as it should.

Not run here: synthesis, equivalence, layout and sign-off of this RTL, which are run 46 and later. ``short_internal`` in a later frame, where the unwritten position may hold known data from an earlier row, was not built.
