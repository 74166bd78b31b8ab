Mutants of the line period setting
==================================

Runs: ``make mutants-setting`` and ``make mutants-setting-bad`` on commits 913b2a4 and a1c66f0, and ``signoff run signoff/stereo_rerender.toml -j 4 --only lock,design,bench,coverage --out build/signoff/coverage`` on commit aca4dd0, with the same RTL, on the shared machine with 4 threads while two sign-off runs were running. Every bench run was made in the simulator in two states from all zeros.

The sign-off command's own mutant draw falls on few lines of the line period setting, so a list of 52 mutants was written by hand over the new and changed expressions: the limits of L and E, the pending and active copies and ``schedule_next``, the pass delay compare, arming and count, the line timer compare, the 18-bit stamps and their due test, the ``!event_due`` guard, ``vout_line_end`` on a schedule packet, and the event stage's extra bits.

First list
----------

The first run named only the committed cases. All 12 runs passed without a mutant, and the list took 2 min 17 s:

.. code-block:: text

   24 of 52 mutants caught, 6 accepted survivors, 22 other survivors, 136 s

The largest setting in any case was L = 22,226, so bit 15 of the extra latency (set from L = 27,223 on) was never used, E never reached 296, and every first pixel beat at a large D waited behind the configuration packets, so the sign of the due test's difference was never read at more than 65,536 cycles. No case reset the engine after a frame at a packet's setting and then sent a beat before the next frame start.

Fix
---

The case ``setting_extremes`` (model/make_cases.py) covers these: L = 32,767 with E = 511 taken as 296 and its packets sent 55,000 cycles before the frame, rows ending every word at 48j + 936, a reset in the blanking with a configuration packet after it, and a last frame at L = 16,596 and E = 296. It passes on ``rtl/`` in 1.3 s, and ``make cases-check`` passes with it committed.

======================= ============= ==============
Figure                  First list    With the case
======================= ============= ==============
Clean runs              12, all pass  14, all pass
Mutants caught          24            31
Accepted (equivalent)   6             6
Other survivors         22            15
Time, 4 threads         2 min 17 s    4 min 38 s
======================= ============= ==============

``setting_extremes`` caught ``schedule_taken_any``, ``delay_max_value``, ``active_unreset``, ``stamp_extra_narrow``, ``due_sign_bit``, ``stamp_bits`` and ``stage_width``, each in its first run:

.. code-block:: text

   mutant stage_width: caught by setting_extremes (BENCH FAIL) in run 1 of 10, 1.3 s
   31 of 52 mutants caught, 6 accepted survivors, 15 other survivors, 277 s
   FAIL: 15 mutants survived without a reason: delay_room_span period_last_minus pass_direct_always pass_delay_late pass_real_tick pass_count_unzeroed pass_armed_real pass_count_reset_zero pass_count_restart pass_count_wraps due_equal reset_period core_line_tick census_line_tick delay_of_active

``make mutants-setting-bad`` succeeded: the script reported ``mutant period_limit_equal: survived 1 run`` and failed.

Second fix
----------

Of the 15 survivors, four move the start of the passes or the line timer by one cycle, and a case that sits on the boundary catches them. ``setting_cut`` (model/make_cases.py) sends L = 16,316 with E = 17, taken as E = 16, and a frame of three full rows. Row 1 ends every word at 48j + 657, one cycle after its deadline, and the last row, late by 228 cycles, has beat 1,897 one cycle past the latest beat whose pixel the view side issues before the fourth internal tick. A scan of the late offset on ``rtl/`` (48j + E + 640, 641, 642 and 645 to 650, one bench run each, with the case written to the build folder) passed at every offset, so the census takes a word as late from the deadline plus one. ``make cases-check`` passes with the case committed.

Nine survivors change no output on traffic that meets the rules, for reasons that the list now gives. They were found by reading the RTL, and no formal proof was run. ``pass_real_tick`` and ``pass_armed_real`` drive only ``core_tick_real``, which no unit reads. The others change the census's or the core's tick or pass count only where the passes are idle or every tag is invalid.

======================= ============= ========================= ====================================
Figure                  First list    With ``setting_extremes``  With ``setting_cut`` and reasons
======================= ============= ========================= ====================================
Clean runs              12, all pass  14, all pass              15, all pass
Mutants caught          24            31                        35
Accepted with a reason  6             6                         15
Open                    22            15                        2
Time, 4 threads         2 min 17 s    4 min 38 s                5 min 25 s
======================= ============= ========================= ====================================

.. code-block:: text

   mutant period_last_minus: caught by setting_cut (BENCH FAIL) in run 1 of 13, 1.2 s
   mutant pass_count_restart: caught by setting_cut (BENCH FAIL) in run 1 of 10, 1.1 s
   35 of 52 mutants caught, 15 accepted survivors, 2 other survivors, 324 s
   FAIL: 2 mutants survived without a reason: due_equal reset_period

``make mutants-setting-bad`` succeeded again in 5 s.

Coverage
--------

The sign-off command's coverage check passed with 99.60% of lines and 99.44% of branches over the twelve runs of the design file. The four branches that ``coverage/uncovered.txt`` lists (``output_timing.sv`` lines 232, 243 and 289, ``view_disparity.sv`` line 204) are not on lines that release 1.6 added or changed.

Open
----

``make mutants-setting`` still fails on ``reset_period`` and ``due_equal``, which Verification, Mutants of the line period setting lists with what was tried. ``reset_period`` moves the cut of a late row earlier, which turns pixels that are not specified into fillers, so no case can see it. ``due_equal`` needs a frame that breaks the rule on a smaller D, and a bench mode that judges only the order and the earliest time of its beats; neither was written. The reasons of the 15 accepted mutants come from reading the RTL, and no formal proof was run on them. The mutants ran in two states from all zeros only, not in four states or on a netlist. ``setting_extremes`` and ``setting_cut`` are not among the design file's twelve runs, so the sign-off command's bench, coverage and mutant checks do not run them.
