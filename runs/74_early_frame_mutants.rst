Early-frame mutants and three cases that catch them
===================================================

Runs: ``rtl/`` unchanged, the bench and cases of commit 662233a with the simulator in four states and two, and the mutant script on the list of commit 81543da. Each simulation took 4 threads, with at most three simulations at once.

Nine of the 17 mutants of the early-frame logic survived every early case. The early rows of those cases wait thousands of cycles behind the larger D, so a pixel without a gap code never comes near its own D and the bound on such pixels never acts. The new cases keep the wait of a row without gap codes shorter than the gap before one of its pixel events. That event then leaves at its own D, and the 9-cycle beats after it must leave on the bound:

============================ ==================================================================
Case                         Early input
============================ ==================================================================
``setting_early_bound``      one row of 1,920 pixels 200 cycles early after a fall from
                             L = 17,000, last beat 16,290 cycles after the line start, a gap
                             of 215 cycles before pixel 1,916 and 9-cycle beats after it
``setting_early_codes``      four rows of 20 pixels 32,210 cycles early after a fall from
                             98,601, a gap of 16,100 cycles before pixel 1 of row 1
``setting_early_pending``    the same 40,000 cycles early with a gap of 30 cycles
============================ ==================================================================

The lead of ``setting_early_codes`` was found by trial on ``timed_count``: at 32,140 and 32,180 cycles early the mutant survived, at 32,200 and 32,220 it was caught. 32,210 lies between the two that catch it.

Commands
--------

.. code-block:: text

   python3 model/make_cases.py --case NAME              (each of the three)
   make four-state-case-NAME
   python3 tests/mutants_setting.py build/probe_nine.txt --out build/mutants_probe
   make cases-check
   make mutants-setting

``build/probe_nine.txt`` holds the blocks of the nine mutants as the list gives them.

Results
-------

Each new case passed on ``rtl/`` in four states and in two states from every start. ``make cases-check`` passed (19 s).

================== ================================== ============================================
Mutant             Before                             After
================== ================================== ============================================
``bound_lost``     survived                           caught by ``setting_early_bound``
``bound_step``     survived                           caught by ``setting_early_bound``
``bound_event``    survived                           caught by ``setting_early_bound``
``timed_always``   survived                           caught by ``setting_early_bound``
``timed_count``    survived                           caught by ``setting_early_codes``
``pending_lost``   survived                           caught by ``setting_early_pending``
``claim_oldest``   survived                           survived
``coded_exact``    survived                           survived
``pending_off``    survived                           survived
================== ================================== ============================================

.. code-block:: text

   mutant bound_lost: caught by setting_early_bound (BENCH FAIL) in run 1 of 4, 1.1 s
     ERROR: cycle 150660: early frame's beat of input cycle 101462 leaves 49198 cycles later, before its D = 49200
   mutant bound_step: caught by setting_early_bound (BENCH FAIL) in run 1 of 3, 1.0 s
     ERROR: cycle 150679: early frame's beat of input cycle 101480 leaves 49199 cycles later, before its D = 49200
   mutant timed_count: caught by setting_early_codes (BENCH FAIL) in run 1 of 5, 1.7 s
     ERROR: cycle 245587: early frame's beat of input cycle 196422 leaves 49165 cycles later, before its D = 49200
   mutant pending_lost: caught by setting_early_pending (BENCH FAIL) in run 1 of 5, 1.8 s
     ERROR: cycle 253382: early frame's beat of input cycle 180370

Under ``pending_lost`` row 2's line start of ``setting_early_pending`` leaves where a pixel of row 1 is due, so the frame's beats leave out of order.

``make mutants-setting`` on the full list of 69 mutants took 297 s and fails, because three mutants survive without a reason:

.. code-block:: text

   51 of 69 mutants caught, 15 accepted survivors, 3 other survivors, 297 s; results in build/verify/mutants_setting/results.txt
   FAIL: 3 mutants survived without a reason: coded_exact claim_oldest pending_off

What was not done
-----------------

No case was found for ``claim_oldest``, ``coded_exact`` or ``pending_off``, and no reason was written for them, because none was shown from the RTL and the specification. ``coded_exact`` and ``pending_off`` need a row whose next pixel is not yet in the view side's output queue when its time comes. ``claim_oldest`` needs a discarded line start followed within 384 cycles by the next row's line start. The window of ``setting_early_bound`` is narrow (the event must arrive more than 36 pixels after the first cut pixel and before the internal tick), and other gaps and leads were not tried. ``make ci`` and the sign-off command were not run.
