Survivors of the sign-off draw on release 1.8
=============================================

Runs: ``rtl/`` unchanged, the mutant script on a list of the three new blocks and then on the full list of commit e0b0033, all with the simulator in two states from all zeros. The script runs one simulation at a time with 4 threads.

The sign-off command's mutant check drew 30 mutants on release 1.8, and its twelve runs left three alive. It passed at 90%, against the 85% asked. Each survivor is now a block at the end of ``tests/mutants_setting.txt``:

======================= ============================================================== ====================
Mutant                  Change                                                         Outcome
======================= ============================================================== ====================
``path_minimum_bit6``   bit 6 of ``path_minimum`` at 0 where the lanes subtract M(x-1) accepted, equivalent
``flush_data_inverted`` ``write_now`` inverted in the line store's ``flush_data``      caught by
                                                                                       ``line_end_missing``
``input_count_reset``   the input unit's schedule count leaves reset at 32,763         accepted, equivalent
======================= ============================================================== ====================

``flush_data_inverted`` needed no new case. On the mutant the part word of row 1, which ends at a tick without a line end, is written with slot 0 taken from the next row's first beat, so its gap code is wrong and the output side misses pixels. ``line_end_missing_full`` and ``line_end_missing_last`` alone pass on the mutant. Why they do was not worked out.

.. code-block:: text

   mutant flush_data_inverted: caught by line_end_missing (BENCH FAIL) in run 1 of 3, 0.9 s
     ERROR: cycle 72982: missing beat of input cycle 23782, expected config 0 frame_start 0 line_start 0 line_end 0 data free
   ERROR: rtl/output_timing.sv:503: synthesized pixel missing at its output time

No input can reach ``path_minimum_bit6``, so no case was written for it. At the d where L(x-1,d) = M(x-1) the term A(x,d) - M(x-1) is 0, so M(x) is at most C(x,d), which is at most 16. This holds for any texture and any penalties. P2 is limited to 239, so every L fits in 8 bits and the RTL's ``path_minimum`` is the exact minimum of the costs it stores. Bit 6 is therefore never set. To check this, a copy of the forward path in the build folder printed ``path_minimum`` whenever it rose above its largest value so far. It never exceeded 16 in 20 runs, which were the twelve sign-off runs, ``setting_extremes``, ``setting_late``, ``short_cut``, ``short_internal``, ``wide``, ``line_end_missing``, ``setting_early_long`` and ``setting_cut``:

.. code-block:: text

   limits_0.log              PROBE path_minimum 16
   overflow_0.log            PROBE path_minimum 16
   setting_extremes_0.log    PROBE path_minimum 16
   occlusion_0.log           PROBE path_minimum 13

``input_count_reset`` differs only in the first four cycles after reset, when the count climbs from 32,763 to 32,767. A tick in those cycles reloads both versions to 1. No unit reads the count then. The line timer's compare waits for the first real tick, the pass schedule compares the count only while armed by a tick, the core takes the pass schedule's own count, and the east schedule copy's count is not read. The reason was read from the RTL. The same two mutants were given these reasons in earlier releases (Verification, Coverage and mutants).

Commands
--------

.. code-block:: text

   python3 tests/mutants_setting.py build/probe/survivors.txt --out build/mutants_probe
   python3 tests/mutants_setting.py build/probe/monitor.txt --out build/mutants_probe_monitor
   make cases-check
   make mutants-setting

``build/probe/survivors.txt`` holds the three blocks as the list gives them. ``build/probe/monitor.txt`` holds one block that adds the monitor and changes nothing else. The script reports it as a survivor, which is the expected result for a monitor.

Results
-------

The probe caught ``flush_data_inverted`` and accepted the other two, in 33 s. ``make cases-check`` passed. ``make mutants-setting`` on the full list of 72 mutants took 4 min 39 s. It still fails, because ``coded_exact`` and ``pending_off`` survive without a reason, as in run 75:

.. code-block:: text

   53 of 72 mutants caught, 17 accepted survivors, 2 other survivors, 278 s; results in build/verify/mutants_setting/results.txt
   FAIL: 2 mutants survived without a reason: coded_exact pending_off

===================== ====================== ================================
Figure                Run 75                 Run 76
===================== ====================== ================================
mutants in the list   69                     72
caught                52                     53
accepted              15                     17
open                  2                      2
===================== ====================== ================================

What was not done
-----------------

No formal proof was run for either accepted mutant. The monitor covers only the 20 runs named above. No case was added, so ``verify.mk`` and CI are unchanged. ``make ci`` and the sign-off command were not run.
