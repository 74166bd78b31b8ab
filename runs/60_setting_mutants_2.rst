Mutants of the line period setting, second pass
===============================================

Runs: ``make mutants-setting``, ``make mutants-setting-bad``, ``make cases-check``, ``make four-state-setting``, ``make bench-early-bad`` and ``make ci`` on commit bca66d4, and the same targets but ``make ci`` again on commit c058b44, which only shortens two of the bench's messages. They ran on the shared machine with 4 threads while two sign-off runs were running. Every bench run of the mutant script was made in the simulator in two states from all zeros.

Run 58 left ``make mutants-setting`` failing on two survivors without a reason, ``reset_period`` and ``due_equal``. Both now have a case that catches them, and the target passes.

reset_period
------------

The mutant sets the reset setting's timer compare to 16,298, so the internal tick comes 16,299 cycles after the tick before it. Run 58 looked only at the cut of a late last row, where the extra fillers fall on pixels whose values are not specified. The timer also decides whether a line start 16,300 cycles after the previous tick is the next tick. On ``rtl/`` the timer and the line start fall in the same cycle and give one tick. On the mutant an internal tick comes one cycle before the line start, and the row tags shift twice. Video timing and the input window fixes the output timing and the latency for any line period from 16,296 to 16,300 cycles, so the beats of such a frame have specified times even though its pixel values are not specified.

The new case ``longest_period`` sends a frame of six rows of 96 pixels at the reset setting with line periods of 16,298, 16,299, 16,300, 16,296 and 16,300 cycles, then a frame of three rows that starts exactly 5 x 16,300 cycles after the last row, in the cycle of the timer's fifth tick. No committed case had a line period between 16,298 and 16,310. The mutant loses the rows from row 0 on:

.. code-block:: text

   ERROR: cycle 69496: unspecified beat of input cycle 20296, view 0 luma 0 outside 4 to 1019
   beats: 855 missing, 3 with other data or sideband bits, 0 unexpected; first error at cycle 69503

due_equal
---------

The mutant is release 1.5's due test, under which the head leaves only in the cycle that equals its stamp. It differs from ``rtl/`` only when a head's stamp has passed before it reaches the head, which needs a frame that starts earlier than a fall of D allows. Specification, Where the setting meets traffic, says that such a frame's beats leave in the order they were taken, each no earlier than D after it arrived, with times and pixel values not specified. The bench could not judge that, and the case generator refused such a frame.

The bench now takes a frame as early when its frame start is due less than 7 cycles after the latest output of the beats before it, as the model does. From that frame start to the next frame start each beat must leave at or after its D, in order, with its sideband bits, and before the next beat whose time is fixed. The generator writes an early frame only for the cases in ``EARLY_FRAME_CASES``. The new case ``setting_early`` has a frame at L = 22,226 and E = 224, a frame at the reset setting that starts 20 cycles earlier than the fall of D from 66,978 to 49,200 allows, and a frame that meets every rule. On ``rtl/`` the early frame's 289 beats leave at most 15 cycles after D. On the mutant the overtaken frame start waits for the 18-bit replay counter to come round:

.. code-block:: text

   early frame: frame start of input cycle 182276 is due at cycle 231476, before cycle 231496
   early: 1 frames, 0 of 289 beats seen in order, 0 of them before D, the others at most 0 cycles after D
   ERROR: cycle 345748: beat of input cycle 182276, in a frame that starts early, has not left in order

``make bench-early-bad`` runs ``setting_early`` on release 1.5's due test and on coded pixels one cycle ahead of their gap. Both fail as they should, the second with ``270 of them before D``.

Results
-------

===================================== ======================= =======================
Figure                                Run 58 (a1c66f0)        Run 60 (bca66d4)
===================================== ======================= =======================
Clean runs                            15, all pass            17, all pass
Mutants caught                        35                      37
Accepted with a reason                15                      15
Open                                  2                       0
``make mutants-setting``              fails, 5 min 25 s       passes, 4 min 41 s
``make mutants-setting-bad``          fails as it should      fails as it should, 3 s
``make four-state-setting``           not run                 13 cases, pass, 2 min 19 s
``make ci``                           not run                 passes, 22 min 3 s
===================================== ======================= =======================

.. code-block:: text

   mutant due_equal: caught by setting_early (BENCH FAIL) in run 1 of 10, 1.5 s
   mutant reset_period: caught by longest_period (BENCH FAIL) in run 1 of 10, 1.5 s
   37 of 52 mutants caught, 15 accepted survivors, 0 other survivors, 280 s

Each new case took about 11 s in ``make four-state-setting`` (one four-state and five two-state runs). ``make cases-check`` passed with both cases committed. ``make ci`` passed in 22 min 3 s, which includes the two new cases, ``make bench-early-bad`` (5 s) and the sign-off command's twelve bench runs on the changed bench. c058b44 was committed while that CI run was in its layout steps, so the bench runs after that point used its messages. On c058b44 ``make mutants-setting`` passed again in 4 min 14 s with the same 37 caught and 15 accepted, ``make four-state-setting`` in 1 min 51 s, and ``make bench-early-bad``, ``make cases-check`` and ``make mutants-setting-bad`` behaved as on bca66d4.

Open
----

A scan of how early the frame starts, on ``rtl/`` (cases written to the build folder, one bench run each) passed at 6, 7, 8, 20, 60, 70, 80 and 85 cycles and failed at 90, 95, 100 and 1,000 cycles. There the first row's line start leaves more than 84 cycles after D, after the output side has given up on the row 384 cycles after the tick that hands it over, so 95 coded pixels never leave and the line start carries 0 in every component. The specification's outcome for an early frame names no such limit. No committed case has a frame that starts 90 cycles or more early.

The model's frame comparison recurses without end when an early frame has the same five values and setting as another frame of the stream, so ``setting_early`` gives each frame a configuration packet of its own. The 15 accepted reasons are still from reading the RTL, without a formal proof. The mutants ran in two states from all zeros only. ``longest_period`` and ``setting_early`` are not among the twelve runs of the design file, so the sign-off command's bench, coverage and mutant checks do not run them.
