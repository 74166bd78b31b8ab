Far-late row and early-frame discard cases
==========================================

Runs: ``rtl/`` of release 1.8 unchanged, with the bench, model and generator of this record, in the simulator in four states and in two states from all zeros. Each simulation took 4 threads, with at most three at once.

Two faults of release 1.8's RTL had no case. After a full-width row whose tail comes later than 48j + 890 and ends shortly before the next line start, the next tick cuts that row off and its last filler leaves hundreds of cycles late, and every beat of the frame's later rows leaves late behind it. The specification leaves only that row and the row before it open. In an early frame whose FIFO discards a pixel event of a row, the row sent its line start and none of the coded pixels before the discarded event, where the interface asks for every beat up to the one before it.

The model had no way to leave a row's beat times open, because kind 3 fixes the time and kind 4 fixes it too. A new expected kind 5 (loose) marks the beats of a row later than 48j + 890 and of the row before it, in the cases of ``LOOSE_ROW_CASES`` only, so that every committed case is written byte for byte as before. The bench takes any beat in the window up to the next fixed beat as a loose beat, drops the loose beats that have not left by then, and judges everything after as before. ``make bench-loose-bad`` shows that beats beyond the loose rows fail.

The model's FIFO needed no change for the discard case. It holds each event until its own D, while an early frame's events wait behind the packet of the larger D. In ``setting_early_discard`` no beat taken before row 2's pixel 50 is due within 2 cycles of it, and none leaves between the fall of D and it, so the model, the 2-cycle release of Interface, Output beats and the early frame's real wait all give 16 waiting events. The case builder checks this and that the model discards that event alone.

Commands
--------

.. code-block:: text

   python3 model/make_cases.py --case late_tail --case late_tail_300 --case late_tail_310 --case setting_early_discard
   make four-state-case-late_tail REVIEW_CASES_DIR=build/verify/four_state/run78
   make four-state-case-late_tail_300 REVIEW_CASES_DIR=build/verify/four_state/run78
   make four-state-case-late_tail_310 REVIEW_CASES_DIR=build/verify/four_state/run78
   make four-state-case-setting_early_discard REVIEW_CASES_DIR=build/verify/four_state/run78
   make bench-loose-bad
   make setting-misses
   make four-state-setting
   python3 model/make_cases.py --out build/verify/run78/cases_all
   diff -rq build/verify/run78/cases_all tests/cases

The last two steps stand in for ``make cases-check``, so that the generator did not rewrite ``tests/cases`` while ``make four-state-setting`` read it. Only the files that the generator does not write differed.

Results
-------

All four cases fail on release 1.8's RTL, in four states and in two states from all zeros:

=========================== ========= ========= ============ =========================================================================================
Case                        Missing   Other     Unexpected   First error
=========================== ========= ========= ============ =========================================================================================
``late_tail``               1,689     231       1,690        ``ERROR: cycle 81811: missing beat of input cycle 32611``, row 2's line start
``late_tail_300``           1,684     236       1,686        the same
``late_tail_310``           1,706     214       1,711        the same
``setting_early_discard``   49        0         0            ``ERROR: cycle 327754: beat of input cycle 196582, in a frame that starts early, has not
                                                             left in order``, row 2's pixel 1
=========================== ========= ========= ============ =========================================================================================

.. code-block:: text

   cycle 227888: end, 11750 beats seen of 13440, 3610 errors
   loose: 3840 beats of rows whose output is not specified, 3839 left before the next fixed beat, 1 did not
   beats: 1689 missing, 231 with other data or sideband bits, 1690 unexpected; first error at cycle 81811

   early frame: frame start of input cycle 163982 is due at cycle 213182, before cycle 262583
   cycle 395127: end, 703 beats seen of 752, 49 errors
   early: 1 frames, 201 of 250 beats seen in order, 0 of them before D, the others at most 49397 cycles after D
   beats: 49 missing, 0 with other data or sideband bits, 0 unexpected; first error at cycle 327754

In ``late_tail`` one loose beat of row 1, and in ``late_tail_300`` and ``late_tail_310`` two and five, had not left by row 2's line start. In ``setting_early_discard`` rows 0 and 1 and row 2's line start left in order (201 beats), the largest wait being row 0's line start at 49,397 cycles after D, and the next frame was exact. No pixel 50 to 99 of row 2 left.

``make bench-loose-bad`` passed in 5.7 s. ``loose_tail`` passed on ``rtl/`` with its 3,840 loose beats, all of them left at D, and ``loose_tail_dropped`` failed with 1,920 unexpected beats, the first ``ERROR: cycle 65515: unexpected beat config 0 frame_start 0 line_start 1 line_end 0 data 727285d6ad, next expected beat at cycle 81811``.

The builders' checks failed on bad inputs: ``setting_early_discard`` with a 9-cycle gap before pixel 50 (no event discarded), and ``late_tail`` with its next frame one line after row 3 (every row open) or with its last beat 400 cycles before row 2 (word 280 within 48j + 890).

=========================== ============================ ============================
Time                        Failing on release 1.8       Estimate once the RTL passes
=========================== ============================ ============================
one simulation              1.1 to 1.5 s                 the same
``four-state-case-NAME``    3.5 to 4.3 s (two runs)      about 10 s (six runs)
``make setting-misses``     15 s                         about 50 s
=========================== ============================ ============================

``make four-state-setting`` passed its 46 cases with the new bench in 314 s, beside the other runs of this record, so the loose kind changes no earlier case. The four new cases are not among them while they are listed misses.

What was not done
-----------------

Only three points of the far-late range were run, each once. The output cycles of row 2's line start and of row 1's last filler on release 1.8 (82,237 and 82,235 in the fault's description) were not printed, because the bench reports only its first ten errors. ``make ci``, ``make model-test`` and the sign-off command were not run.
