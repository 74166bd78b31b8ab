Early frames after other falls of D, and the frames after them
==============================================================

Runs: release 1.7's RTL (``rtl/``, unchanged) with the bench of release 1.7, the cases of a1b0c3b and the targets of 06a106f, on the project machine with 4 threads a simulation and at most three simulations at once.

Release 1.7 loses most beats of a frame that starts far earlier than a fall of D allows, where Specification, Where the setting meets traffic, wants every beat of it in order and none before its D. ``setting_early_wait_three`` and ``setting_early_full_25000`` showed this after a fall from 98,601 alone (run 65). Four new cases start such a frame after falls from 81,432, 87,810, 92,355 and 98,601, at widths of 69 to 1,920 pixels and 21,577 to 45,000 cycles early. ``setting_early_full_25000`` already sends the fifth input (three rows of 1,920 pixels, 25,000 cycles early after L = 32,767, the reset setting's packet as the last beat before the frame), and it was kept as it is.

The second fault is that the frames after such a frame lose their pixels too, although they meet every rule (Specification, Video timing and the input window, and Interface, Output beats). ``setting_early_later`` sends the five-row frame of ``setting_early_five_rows`` and then two frames that meet every rule, and it is the only case with frames after a frame that loses its beats. Its edges count from the bench's first edge after reset. The bench takes a frame as early at its own frame start, and the generator frees the pixel values of the early frame's rows alone, so the 1,203 beats outside the early frame are judged exactly. No change to the bench or to the generator's marking was needed. The exact judgement of these frames fails on ``rtl/`` in this run, and ``setting_early`` (in CI) already judges a frame after an early one exactly.

Commands
--------

.. code-block:: text

   python3 model/make_cases.py
   make four-state-case-setting_early_five_rows        (and the four other new cases, and setting_early_full_25000)
   make setting-misses
   make cases-check
   make four-state-case-setting_early_wait_two
   make four-state-case-setting_early_full_15000 REVIEW_CASES_DIR=build/verify/four_state/timing

The generator wrote every existing case byte for byte as before, and ``make cases-check`` passed. The first later-frame beats of ``setting_early_later`` were read from one more four-state run with a copy of the bench in the build folder that prints 5,000 errors instead of 10 (``make four-state-case-setting_early_later`` with ``FOUR_STATE_SOURCES`` naming the copy and ``FOUR_STATE_STARTS=0``).

Results
-------

All five new cases fail on ``rtl/``, in four states and in the two-state run from all zeros, which ends the target. Every four-state run reports ``ERROR: rtl/output_timing.sv:441: synthesized pixel missing at its output time`` and runs to its end cycle. In each the first error is a line start of the early frame that leaves where one of its pixels is due, and most of the frame's beats never leave:

================================ ================================================== ====================
Case                             First error on ``rtl/``, four states               Beats seen
================================ ================================================== ====================
``setting_early_five_rows``      cycle 258222, early frame's beat of input          110 of 602,
                                 cycle 164032 (a line start where a pixel is due)   8 of 500 early
``setting_early_full_21577``     cycle 235134, early frame's beat of input          1,640 of 9,702,
                                 cycle 164977 (a line start where a pixel is due)   1,538 of 9,600 early
``setting_early_wide_29008``     cycle 216939, early frame's beat of input          574 of 3,286,
                                 cycle 139160 (a line start where a pixel is due)   472 of 3,184 early
``setting_early_narrow_38610``   cycle 233847, early frame's beat of input          108 of 309,
                                 cycle 146048 (a line start where a pixel is due)   6 of 207 early
``setting_early_later``          cycle 258393, early frame's beat of input          116 of 1,703,
                                 cycle 164203 (a line start where a pixel is due)   8 of 500 early
``setting_early_full_25000``     cycle 245551, early frame's beat of input          1,150 of 5,862,
                                 cycle 171773 (a line start where a pixel is due)   1,048 of 5,760 early
================================ ================================================== ====================

In ``setting_early_later`` the schedule packet leaves at 258,389 and the early frame's first three line starts at 258,391, 258,393 and 258,416, after which the frame sends line starts alone. Both later frames then lose their pixels. The first wrong beat after the early frame is the line start of the frame at edge 311,361:

.. code-block:: text

   ERROR: cycle 360561: beat of input cycle 311361
     expected config 0 frame_start 1 line_start 1 line_end 0 data 5193471189
     seen     config 0 frame_start 1 line_start 1 line_end 0 data 0000000000
   ERROR: cycle 360569: missing beat of input cycle 311369, expected config 0 frame_start 0 line_start 0 line_end 0 data 89e1f719e5

Every row of both later frames sends its line start at its time with ``vout_data`` 0 and none of its 99 or 299 pixels at their times. The configuration packet leaves at its time. The last three pixels of the first later frame's row 1 leave instead at edges 476,346 to 476,362, as unexpected beats with the model's values, about 98,700 cycles after their time. The run ends with ``beats: 1587 missing, 9 with other data or sideband bits, 3 unexpected; first error at cycle 258393`` and ``BENCH FAIL``.

``make setting-misses`` ran its seven cases in 24 s and ended with ``FAIL: setting_early_wait_three setting_early_full_25000 setting_early_five_rows setting_early_full_21577 setting_early_wide_29008 setting_early_narrow_38610 setting_early_later failed``. The two cases of run 65 gave the same end lines as in that run.

Simulation time
---------------

Each target stops at the first failing two-state run, so on ``rtl/`` it makes two runs:

================================ ================ ==================
Case                             Cycles to end    Target on ``rtl/``
================================ ================ ==================
``setting_early_five_rows``      328,675          3.2 s
``setting_early_full_21577``     325,434          3.3 s
``setting_early_wide_29008``     245,851          2.7 s
``setting_early_narrow_38610``   267,049          3.3 s
``setting_early_later``          562,772          4.3 s
================================ ================ ==================

A passing case makes six runs. ``setting_early_wait_two`` (312,372 cycles) passed in 6.5 s and ``setting_early_full_15000`` in 8.3 s, so the five cases should add about 40 s to ``make four-state-setting`` once they leave ``SETTING_MISSES``.

What was not run
----------------

No case was run on a mended RTL, so their passing times are estimates. ``make ci``, ``make model-test`` and the sign-off command's checks were not run, because the model, the bench and the RTL are unchanged. The cause of the loss in the four new early-frame cases and in the later frames was not traced in the RTL. The edges of ``setting_early_later`` count from the bench's first edge after reset. Counted from power-up with reset asserted at edge 2 alone, each is 3 more, and only the time from reset to the first input depends on that count.
