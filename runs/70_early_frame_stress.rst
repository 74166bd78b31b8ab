Early frames with many rows, timestamped pixels and two falls of D
==================================================================

Runs: the bench of release 1.7 and the cases of 71bb0dd with the targets of 15102e8, on two RTL copies: release 1.7's RTL (``rtl/``, unchanged) and a copy of the RTL under change, whose ``output_timing``, ``video_input``, ``view_synthesis`` and ``stereo_rerender`` differ from ``rtl/``. Each simulation took 4 threads, with at most three simulations at once.

The early-frame cases before this run send beats 7 to 9 cycles apart, so no pixel after a line start is a timestamped event, and their early frames have at most five rows. Specification, Where the setting meets traffic, wants every beat of an early frame to leave in order and none before its D. Every frame after it that meets the rules must leave exactly. Four cases go further, and each ends with such a frame:

================================ ===========================================================================
Case                             Early input
================================ ===========================================================================
``setting_early_long``           22 rows of 1,920 pixels (1080p60 raster at 1.1 GHz), 45,000 cycles early
                                 after a fall from 98,601 to 49,200
``setting_early_events``         three rows of 200 pixels, 40,000 cycles early after the same fall, three
                                 gaps of 10 to 40 cycles a row, a packet of the five values between two
                                 pixels of row 1, a schedule packet in the blanking
``setting_early_events_27044``   the same, 30,000 cycles early after a fall from 81,432
``setting_early_twice``          four rows of 100 pixels 25,000 cycles early after a fall from 98,601 to
                                 72,300, then four rows 22,000 cycles early after a fall to 49,200
================================ ===========================================================================

A fall from 81,432 allows a frame at most 32,232 cycles early, so ``setting_early_events_27044`` is 30,000 early and not 40,000. The events cases send at most 15 events within any 98,601 cycles, and the generator stops at more than 16. With five long gaps a row in place of three, ``setting_early_events`` would send 21, and the generator stopped there, as it must.

Commands
--------

.. code-block:: text

   python3 model/make_cases.py --case NAME              (each of the four)
   make four-state-case-NAME REVIEW_CASES_DIR=build/verify/four_state/stress_rtl17
   make four-state-case-NAME REVIEW_CASES_DIR=build/verify/four_state/stress_rtl18 RTL="..."
   make cases-check
   make setting-misses
   make four-state-setting

For the RTL under change, ``RTL`` named the 25 files of the design file in their order, each taken from the copy in place of ``rtl/``. Every file of the design file is in the copy. ``RTL`` holds no file of ``rtl/models``, which the targets add from ``FOUR_STATE_SOURCES``, and the copy's memory models equal those of ``rtl/``.

Results
-------

================================ ================================================ ===================
Case                             Release 1.7 (``rtl/``)                           RTL under change
================================ ================================================ ===================
``setting_early_long``           fail, cycle 258222, beat of input cycle 164032   pass, all six runs
``setting_early_events``         fail, cycle 253228, beat of input cycle 164059   pass, all six runs
``setting_early_events_27044``   fail, cycle 216032, beat of input cycle 151707   pass, all six runs
``setting_early_twice``          pass, all six runs                               pass, all six runs
================================ ================================================ ===================

On ``rtl/`` the four-state run and the two-state run from all zeros give the same first error, and the target stops there. In ``setting_early_long`` and ``setting_early_events`` the first error is a line start of the early frame where a pixel is due, and the four-state run also reports ``synthesized pixel missing at its output time`` from ``output_timing`` (44 and 12 times):

.. code-block:: text

   ERROR: cycle 258222: early frame's beat of input cycle 164032
     expected config 0 frame_start 0 line_start 0 line_end 0 data free
     seen     config 0 frame_start 0 line_start 1 line_end 0 data 8004080040

In ``setting_early_events_27044`` a pixel with ``vout_data`` 0 leaves where row 1's line start is due, and from there the frame's beats leave one place off the order taken, black fillers among them. The bench then judges each beat against its neighbour, and the schedule packet of the blanking (edge 228,003) is matched to a beat that left at 219,124, which it counts as one beat before D:

.. code-block:: text

   ERROR: cycle 216032: early frame's beat of input cycle 151707
     expected config 0 frame_start 0 line_start 1 line_end 0 data free
     seen     config 0 frame_start 0 line_start 0 line_end 0 data 0000000000

End and early lines of the four-state runs:

.. code-block:: text

   rtl/:
   setting_early_long:          cycle 717203: end, 129 beats seen of 46182, 46084 errors
                                early: 1 frames, 25 of 42240 beats seen in order, 0 of them before D, the others at most 342045 cycles after D
   setting_early_events:        cycle 394976: end, 319 beats seen of 1104, 810 errors
                                early: 1 frames, 213 of 602 beats seen in order, 0 of them before D, the others at most 76199 cycles after D
   setting_early_events_27044:  cycle 349183: end, 1104 beats seen of 1104, 13 errors
                                early: 1 frames, 602 of 602 beats seen in order, 1 of them before D, the others at most 29995 cycles after D
   setting_early_twice:         cycle 603318: end, 1303 beats seen of 1303, 0 errors
                                early: 2 frames, 801 of 801 beats seen in order, 0 of them before D, the others at most 24995 cycles after D
   RTL under change:
   setting_early_long:          cycle 717203: end, 46182 beats seen of 46182, 0 errors
                                early: 1 frames, 42240 of 42240 beats seen in order, 0 of them before D, the others at most 44996 cycles after D
   setting_early_events:        cycle 394976: end, 1104 beats seen of 1104, 0 errors
                                early: 1 frames, 602 of 602 beats seen in order, 0 of them before D, the others at most 39996 cycles after D
   setting_early_events_27044:  cycle 349183: end, 1104 beats seen of 1104, 0 errors
                                early: 1 frames, 602 of 602 beats seen in order, 0 of them before D, the others at most 29996 cycles after D
   setting_early_twice:         cycle 603318: end, 1303 beats seen of 1303, 0 errors
                                early: 2 frames, 801 of 801 beats seen in order, 0 of them before D, the others at most 24996 cycles after D

The three cases that fail on ``rtl/`` join ``SETTING_MISSES``, because CI runs ``rtl/``. They pass on the RTL under change and can leave the list when it lands. ``setting_early_twice`` joins ``four-state-setting`` and so CI. ``make setting-misses`` failed on its ten cases in 39 s, as it must while they stand. ``make cases-check`` passed in 20 s, with every earlier case written byte for byte as before. ``make four-state-setting`` on ``rtl/`` passed its 32 cases, ``setting_early_twice`` among them, in 4 min 33 s beside ``make setting-misses``.

Simulation time
---------------

A passing target makes six runs (four states, then two states from five starts). A failing one stops after the first two-state run.

================================ ============== ============== ==================
Case                             Cycles to end  ``rtl/``       RTL under change
================================ ============== ============== ==================
``setting_early_long``           717,203        6.2 s (2)      13.5 s (6)
``setting_early_events``         394,976        3.5 s (2)      5.9 s (6)
``setting_early_events_27044``   349,183        3.4 s (2)      7.3 s (6)
``setting_early_twice``          603,318        9.9 s (6)      10.5 s (6)
================================ ============== ============== ==================

``setting_early_long`` takes about 2 s a run, far below the 2 minutes allowed for it. Generating it takes under 1 s.

What was not run
----------------

``make ci``, ``make model-test`` and the sign-off command's checks were not run, because the model, the bench and the RTL are unchanged. The bench judges the order and the earliest time of early beats, not how fast their wait shrinks, so ``setting_early_long`` shows only that the largest wait is 44,996 cycles and that every beat leaves before the later frame. ``setting_early_twice`` passes on ``rtl/`` as well and shows no fault of release 1.7. The cause of the failures on ``rtl/`` was not traced in the RTL.
