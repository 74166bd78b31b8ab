Review Q3 cases in four states
==============================

Runs: commit 95db072, whose RTL is release 1.4's, with 4 threads. ``python3 model/make_cases.py`` wrote the three cases of review Q3 into ``tests/cases/`` and every other case unchanged. ``make four-state-cases`` ran each of them under the top bench in the simulator in four states and in two states from all zeros, all ones and random starts 1 to 3, and ``make four-state-cases-bad`` ran ``short_cut`` on a view side without release 1.4's guard. ``make model-test`` and ``make cases-check`` passed. Each simulation took 1 to 3 seconds.

The trace used a harness in ``build/verify/four_state/trace/`` that instantiates the top bench unchanged and prints, by hierarchical name, every change between known and unknown of the line store's left-eye read register, the census words and left-eye output, the view side's control registers and ``vout_data``. It also prints every line tick with its tag, every start of the census and of the view side, and the first ring word of each census read group.

Result
------

=================================== ============ ========================================== ==================================
Case                                Beats        Four states                                Two states from 0, 1, random:1-3
=================================== ============ ========================================== ==================================
``short_cut``                       9,883        BENCH PASS, 9,883 of 9,883, 17 fillers     BENCH PASS each
                                                 black
``short_internal``                  718          BENCH FAIL, 243 of 718 seen, 498 errors    BENCH PASS each
``wide``                            1,154        BENCH PASS, 1,154 of 1,154                 BENCH PASS each
``short_cut``, unguarded view side  9,883        BENCH FAIL, 3,841 of 9,883 seen, 6,071     BENCH PASS each
(``make four-state-cases-bad``)                  errors
``wide``, unguarded view side, by   1,154        BENCH FAIL, 108 of 1,154 seen, 1,093       BENCH PASS each
hand                                             errors
=================================== ============ ========================================== ==================================

``make four-state-cases`` took 22.4 s and failed on ``four-state-short-internal`` alone::

  Judging the four-state run
  cycle 265822: end, 243 beats seen of 718, 498 errors
  BENCH FAIL
  ERROR: cycle 134684: unspecified beat of input cycle 85484, view 0 luma 0 outside 4 to 1019
  FAIL: the four-state run lost beats
  FAIL: four-state-short-internal failed

In ``short_cut`` and ``wide``, every row whose census reads a word that no row has written is guarded. In ``short_cut`` these are row 0, whose census reads the late short row's words before they arrive (tag ``late``), the short row and the row after it (widths 1,914 after 1,920 and 1,920 after 1,914). In ``wide`` they are each row wider than the one before it, each row whose row below has fewer words (tag ``late``), and each row after a wider one. Without the guard, both cases lose the row after the first width change and every later row in four states, so both depend on it.

Trace
-----

``short_internal`` loses the row after the internal tick. Cycles are those that the harness printed, which are the bench's within one cycle. Frame 0's rows 0 to 2 are running rows 1 to 3. The internal tick takes running number 4, since every tick advances the number, so row 3 is running row 5. Running number 4 has ring words 256 to 271, and no row writes them in the whole run.

=========== ================================ ==========================================================
Cycle       Register                         Event
=========== ================================ ==========================================================
69,189      ``u_input.internal_tick``        the line timer ticks 16,300 cycles after row 2, the short
                                             row, with an invalid tag of width 0
85,485      ``u_input.tick_real``            row 3 starts, 16,296 cycles after the internal tick
102,426     ``u_census`` start               the census of row 3 takes running row 4, the internal
                                             tick's, as its row above (``tag_reverse.number``), since
                                             its own tag is not the first of a frame
102,433     ``u_census.census_rd_word``      asks for ring word 256
102,436     ``u_line_store.read_left``       unknown, the first register to be so, and again for each
                                             of words 257 to 271 up to 103,219
102,437     ``u_census.word_up``             unknown
102,540     ``u_census.census_left``         unknown, and so are row 3's census words from here on
118,084     ``u_view_disparity.width_last``  the view side starts the internal tick's empty slot and
                                             loads 2,047
134,384     ``u_view_disparity.late``        row 3 starts at the view side after ``width_last``
                                             2,047, so ``follows_short`` is 0, and its tag's ``late``
                                             bit is clear
134,388     ``u_view_disparity.head``,       unknown, since the reorder memory returns row 3's group 0
            ``lane_found``, ``group_pop``    unknown, and the fill stalls on it
134,684     ``u_output``                     row 3's line start leaves with data 0, and its other
                                             pixels never come
232,462     ``u_output``                     row 0 of frame 1, a frame that meets every rule, leaves
                                             its line start with luma 0, and the output stays out of
                                             step up to the end of the run
=========== ================================ ==========================================================

The mechanism at the view side is that of runs 31 and 37. The unwritten words are not the short row's, though. They belong to the internal tick's ring slot, which the census of the next row takes as its row above, and release 1.4's guard does not take that row, because an internal tick leaves ``width_last`` at 2,047. The short row plays no part: the same stimulus with row 2 at 96 beats, built by hand in the build folder, lost the same rows in four states (294 of 769 beats seen). Frame 0's pixels are not specified, because its line period of 32,596 cycles breaks the rules. In a circuit the row's fill would take its control from whatever ring words 256 to 271 held at power-up, and the two-state runs pass from all five starts, but the specification's rule that no control state may take a value from such a word is broken, and in four states the next frame, which meets every rule, is lost too.

Fix
---

The proposed fix is in ``rtl/census_transform.sv`` alone, and it is not made. The census already takes row m+1 as row m itself when the tag after it is not a real row. It should take row m-1 the same way, so that the row after a tick without a row reads its own words, as the first row of a frame does::

  -  assign row_number[UP] = tag_census.first ? tag_census.number : tag_reverse.number;
  +  assign row_number[UP] = (tag_census.first | ~tag_reverse.valid) ? tag_census.number : tag_reverse.number;

In a frame that meets the rules, only the first row follows a tick without a row, so no specified output changes. On a copy with this line:

=============================================================== ============================== ==============================
Run                                                             Release 1.4's RTL              With the fix
=============================================================== ============================== ==============================
``short_internal``, four states                                 BENCH FAIL, 243 of 718         BENCH PASS, 718 of 718
``short_cut``, ``wide``, ``short``, four states                 BENCH PASS each                BENCH PASS each
the thirteen runs of both design files, four states             BENCH PASS each                BENCH PASS each
the seventeen committed cases, two states from all five starts  not run in full                BENCH PASS each (85 runs)
``make four-state-limits``                                      BENCH PASS                     BENCH PASS
``make four-state-cases``                                       FAIL (``short_internal``)      passes
``census_transform`` alone, synthesized at the 1.1 GHz          2,837 cells, 1,141 registers,  2,830 cells, 1,141 registers,
constraints                                                     area 480.9                     area 480.5
=============================================================== ============================== ==============================

The guard at the view side could instead take a row after a tick without a row that is not the first of its frame, but the east copy of the tag carries no ``first`` bit, and the census fix keeps the unknown out of the costs as well.

Not checked
-----------

The fix in the full design's synthesis, its timing, equivalence and layout, and whether it fits release 1.4's spare cells as a metal-only change. ``short_internal`` in a later frame, where the internal tick's ring slot can hold an earlier row's pixels and a four-state run would not show the loss. A frame with an internal tick and no short row, which ran only by hand. Verilator runs of the three cases. The three targets are not in ``make ci``, since ``four-state-short-internal`` fails on release 1.4's RTL.
