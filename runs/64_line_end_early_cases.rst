Early frames and rows without a line end
========================================

Runs: release 1.6's RTL (``rtl/``, unchanged) with the bench of commit 5da3f33, the cases of de857cb and the targets of 76aa8cd, on the project machine with 4 threads and one simulation at a time. Each case ran with ``make four-state-case-NAME REVIEW_CASES_DIR=build/verify/four_state/new_cases``, then all together with ``make setting-misses``. ``make bench-free-bad``, ``make cases-check``, ``make model-test``, ``make four-state-case-setting_early``, ``make bench-early-bad`` and ``make bench-setting-bad`` passed on the same commits. ``signoff run signoff/stereo_rerender.toml --only lock,design,bench -j 4`` passed with the changed bench (bench 15 of 15 items, 24 s). ``make ci`` was not run as a whole.

Two faults of release 1.6's RTL had no case that showed them. A frame that starts 100 cycles or more earlier than a fall of D allows loses its first row's pixel beats, where Specification, Where the setting meets traffic, wants every beat in order and none before its D. A row whose last beat lacks ``vin_line_end`` is legal input, and every beat of it must leave exactly at D with its own sideband bits (Interface, Output beats). ``setting_early_far`` already showed the first fault at one start, behind a configuration packet.

The pixel values of both kinds of beat are free, but the bench checked every unspecified beat (kind 3) for unknown bits and for codes within 4 to 1,019. The bench now takes kind 4 for a beat with free pixel values and judges only its time and its sideband bits. The generator writes it for the early frames and the rows without a line end of the nine new cases. ``make bench-free-bad`` shows the judgement failing on a copy of ``output_timing`` that sends ``vout_line_end`` with every coded pixel:

.. code-block:: text

   free: 200 beats with free pixel values, 200 seen, 198 of them missing, off their time or with other sideband bits
   beats: 0 missing, 297 with other data or sideband bits, 0 unexpected; first error at cycle 51332
   BENCH FAIL

The same case passes on ``rtl/`` with ``free: 200 beats with free pixel values, 200 seen, 0 of them ...``.

Results
-------

All nine cases fail on ``rtl/``, as the faults predict. Every early case loses the early frame's first row after its line start, however early the frame starts (100, 300, 3,000, 10,000 and 20,000 cycles, at W = 100 and 1,920). The rows without a line end keep their times in two states but their last beat gains ``vout_line_end``. In four states they lose their pixels from pixel 1 on, with ``ERROR: rtl/output_timing.sv:342: synthesized pixel missing at its output time``, and ``line_end_missing_last`` also loses the frame after it.

============================= ================================================ ============================================
Case                          First error on ``rtl/``, four states             Two states from all zeros
============================= ================================================ ============================================
``setting_early_drop``        cycle 150687, input cycle 85199; 203 of 302      the same
                              beats seen
``setting_early_drop_300``    cycle 151022, input cycle 85534; 203 of 302      the same
``setting_early_drop_3000``   cycle 155522, input cycle 90032; 203 of 302      the same
``setting_early_drop_10000``  cycle 167187, input cycle 101699; 203 of 302     the same
``setting_early_full``        cycle 163481, input cycle 97992; 2,023 of 3,942  the same
``setting_early_wait``        cycle 189387, input cycle 120198; 204 of 402     the same
``line_end_missing``          missing beat at cycle 69503 (row 1, pixel 1);    all 5,340 seen, ``vout_line_end`` high on
                              504 of 5,340 seen                                row 1's beat 499 (cycle 72989) and on beat
                                                                               1,919 of the long row (cycle 181687)
``line_end_missing_full``     cycle 67415, beat 1,919 with ``vout_line_end``   the same
                              high; all 3,840 seen
``line_end_missing_last``     missing beat at cycle 85799 (last row, pixel 1); all 2,500 seen, ``vout_line_end`` high on
                              1,003 of 2,500 seen                              the last row's beat 499 (cycle 89285)
============================= ================================================ ============================================

The first lines of ``setting_early_drop``'s four-state log:

.. code-block:: text

   early frame: frame start of input cycle 85190 is due at cycle 134390, before cycle 134490
   ERROR: cycle 150687: early frame's beat of input cycle 85199
     expected config 0 frame_start 0 line_start 0 line_end 0 data free
     seen     config 0 frame_start 0 line_start 1 line_end 0 data 6da5f73eca
   ERROR: 99 expected beats were never checked

and of ``line_end_missing_full``, in both states:

.. code-block:: text

   ERROR: cycle 67415: beat of input cycle 18215
     expected config 0 frame_start 0 line_start 0 line_end 0 data free
     seen     config 0 frame_start 0 line_start 0 line_end 1 data 632949092f

``make setting-misses`` took 20 s for its ten cases and ended with ``FAIL: setting_early_far setting_early_drop setting_early_drop_300 setting_early_drop_3000 setting_early_drop_10000 setting_early_full setting_early_wait line_end_missing line_end_missing_full line_end_missing_last failed``.

What was not seen
-----------------

With beats exactly 7 cycles apart, row 1 of ``line_end_missing`` did not show a beat 498 two cycles late. In two states beat 499 left at its time with ``vout_line_end`` high, and in four states the row's pixels were missing. Other beat spacings were not run. No case was run on a mended RTL, so the time that the nine add to CI (about 40 s) is estimated from ``setting_early``, which took 5.9 s for its six runs of 396,886 cycles.

The nine cases are in ``EARLY_AND_LINE_END_CASES`` and in ``SETTING_MISSES``. Each one leaves ``SETTING_MISSES`` once it passes, and ``make four-state-setting`` then runs it in CI.
