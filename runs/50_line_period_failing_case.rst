Release 1.5 on the 1080p rasters
================================

Runs: the RTL and the top bench of release 1.5 (commit bcecaf1) in a worktree of their own, in the simulator in two states from all zeros, with 4 threads. The stimuli are the four raster cases of release 1.6 as release 1.5 can take them, without the schedule packet. Each has two frames of 3 rows of 1,920 pixels, 45 blank lines apart, on the cadence of 148.5 MHz pixels at the engine's clock. The case generator of commit 2d083ca wrote the cases and their expected output into the worktree's build folder:

.. code-block:: text

   python3 model/make_cases.py --case raster_1080p50_1250 --without-schedule --out ../wt16_r15/build/task4/cases

Each case ran as ``run_bench_two_state`` in the verification make include runs the top bench, from start 0 only, with the RTL files of release 1.5's ``design.json``, the memory and clock gate models, the bench of release 1.5, and ``+test=NAME +cases=build/task4/cases +period_ns=0.909``. Each run took 1.5 to 2 s.

``--without-schedule`` leaves out the schedule packet and writes what a user expects of the raster: every row rendered by the model from the frame's configuration, and every beat leaving 49,200 cycles after it arrived, the constant latency of release 1.5. Release 1.5's own specification does not promise either for three of the sources, because their line periods are longer than 16,297 cycles, so the timer ticks inside each row. The comparison is therefore with the user's expectation, and not with what release 1.5 specifies. The same stimuli were also run under the bench of commit b006d33 on release 1.5's RTL, which gave the same error counts and splits them into missing beats and beats with other data. A copy of that bench with no report limit, in the build folder only, gave the split by row.

Result
------

================== ========== ============= ========== ========== ================= ========== ================================
Case               Line       First failing Beats      Seen       Missing           Other      Errors (release 1.5's bench,
                   (cycles)   beat (output  expected                                data       with 16 components out of range)
                              cycle)
================== ========== ============= ========== ========== ================= ========== ================================
1080p60, 1.1 GHz   16,296.3   none          11,521     11,521     0                 0          0, BENCH PASS
1080p50, 1.1 GHz   19,555.6   72,755        11,521     3,845      7,676             1,713      9,405, BENCH FAIL
1080p60, 1.25 GHz  18,518.5   71,718        11,521     3,845      7,676             1,560      9,252, BENCH FAIL
1080p50, 1.25 GHz  22,222.2   75,422        11,521     3,845      7,676             1,647      9,339, BENCH FAIL
================== ========== ============= ========== ========== ================= ========== ================================

No beat left late: every beat that left did so 49,200 cycles after its input. In each failing case the first failing beat is the frame-start beat of row 0 (input cycles 23,555, 22,518 and 26,222), which leaves on time with ``vout_data`` 0 in place of the rendered pair. Rows 0 and 1 of each frame then leave only their line-start beat, with data 0, and their other 1,919 beats are missing. The last row of each frame leaves all its beats, with 420 to 1,228 of them carrying other data than the rendered row:

.. code-block:: text

   ERROR: cycle 72755: beat of input cycle 23555
     expected config 0 frame_start 1 line_start 1 line_end 0 data 6f9af894f1
     seen     config 0 frame_start 1 line_start 1 line_end 0 data 0000000000
   ERROR: cycle 72762: missing beat of input cycle 23562, expected config 0 frame_start 0 line_start 0 line_end 0 data 6c1b76c1b7
   cycle 1064812: end, 3845 beats seen of 11521, 9405 errors

=================== =============== ============== ===========================
Case                Rows 0 and 1    Row 2          Rows 3 and 4, row 5
=================== =============== ============== ===========================
1080p50, 1.1 GHz    1,919 missing   481 other      1,919 missing, 1,228 other
1080p60, 1.25 GHz   1,919 missing   457 other      1,919 missing, 1,099 other
1080p50, 1.25 GHz   1,919 missing   420 other      1,919 missing, 1,223 other
=================== =============== ============== ===========================

Cause
-----

The line timer of release 1.5 ticks 16,300 cycles after each line start. A line of 18,518 cycles or more gives a tick 2,218 cycles or more before the next line start, so each row's passes and its view period end early and the view side issues none of its pixels but the first. After the frame's last row the timer's ticks run at 16,300 with no real line start, and the last row keeps its schedule, which is why it leaves whole. Its disparities still come from rows whose schedule the timer cut, so part of its pixels differ. The 1080p60 source at 1.1 GHz, whose lines are 16,296 and 16,297 cycles, passes, as release 1.5 specifies.

Release 1.6's line period setting sets the timer to L = 19,559, 18,522 and 22,226 for these sources, and the pass delay E = 208 at 1.25 GHz. The cases with the schedule packet are in ``tests/cases/`` and run in the bench of ``design.json``.

Not run here: the raster cases in four states on release 1.5's RTL, and the other cases of release 1.6 on it, which fail there because release 1.5 takes a schedule packet as a packet of the five values and forwards it without ``vout_line_end``.
