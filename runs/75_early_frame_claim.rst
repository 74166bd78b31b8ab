Early frame whose FIFO discards a line start
============================================

Runs: ``rtl/`` unchanged, the bench and the new case of commit 9228997 with the simulator in four states and two, and the mutant script on the list of commit d97ab09. Each simulation took 4 threads, with at most two simulations at once.

``claim_oldest`` makes a line start claim the oldest waiting row whatever its number. It differs from the RTL only when the oldest waiting row lost its line start in the FIFO and the next row's line start replays less than 384 cycles after that row became the oldest, before the row is given up. No earlier case discards a line start of an early frame, so the mutant survived every case (run 74).

The new case ``setting_early_claim`` sends one row at L = 32,767, then the reset setting's packet as the last beat before a frame of three 20-pixel rows that starts 40,000 cycles earlier than the fall of D allows. Thirteen configuration packets follow row 0, and one more packet of the larger D is sent in the previous blanking. When row 1's line start arrives, 16 events are waiting: the two packets of the larger D, row 0's line start and the 13 packets. The line start is discarded, so the row sends nothing. The blanking packet leaves halfway between the line starts of rows 1 and 2, so row 2's line start is kept. Every event of the early frame waits behind the schedule packet. Once that packet leaves, row 0's line start claims row 0, and row 2's line start follows after row 0's 20 pixels and the 13 packets. By the row and packet counts that is about 200 cycles after row 1 became the oldest waiting row. This time was not measured. The case builder checks that the model's FIFO discards row 1's line start and no other event. With 12 packets that check failed, as it should. Every arrival is more than 8,000 cycles from the time at which an event leaves, so the RTL's release of an entry 2 cycles before the model's does not matter. The case ends with two 200-pixel rows that meet every rule, judged exactly.

Commands
--------

.. code-block:: text

   python3 model/make_cases.py --case setting_early_claim
   make four-state-case-setting_early_claim
   python3 tests/mutants_setting.py build/claim_oldest_probe.txt --out build/mutants_probe
   make cases-check
   make mutants-setting

``build/claim_oldest_probe.txt`` holds the block of ``claim_oldest`` as the list gives it, with ``setting_early_claim`` first in its runs.

Results
-------

The case passed on ``rtl/`` in four states and in two states from every start. The early frame's 53 beats (rows 0 and 2 and the 13 packets) left in order, none before D:

.. code-block:: text

   early frame: frame start of input cycle 164025 is due at cycle 213225, before cycle 253225
   cycle 394979: end, 556 beats seen of 556, 0 errors
   early: 1 frames, 53 of 53 beats seen in order, 0 of them before D, the others at most 39996 cycles after D
   free: 40 beats with free pixel values, 40 seen, 0 of them missing, off their time or with other sideband bits

On the mutant, row 2's line start claims row 1, and row 2 then waits with a line start that has already left. It is never given up, so the first line start of the next frame claims it and that frame fails from its first beat:

.. code-block:: text

   mutant claim_oldest: caught by setting_early_claim (BENCH FAIL) in run 1 of 5, 1.4 s
     ERROR: cycle 327598: beat of input cycle 278398
   cycle 394979: end, 188 beats seen of 556, 593 errors
   beats: 368 missing, 32 with other data or sideband bits, 189 unexpected; first error at cycle 327598

``make cases-check`` passed.

=================== ============================ ============================================
Mutant              Before                       After
=================== ============================ ============================================
``claim_oldest``    survived                     caught by ``setting_early_claim``
``coded_exact``     survived                     survived
``pending_off``     survived                     survived
=================== ============================ ============================================

``make mutants-setting`` on the full list of 69 mutants took 384 s and still fails, because two mutants survive without a reason:

.. code-block:: text

   52 of 69 mutants caught, 15 accepted survivors, 2 other survivors, 384 s; results in build/verify/mutants_setting/results.txt
   FAIL: 2 mutants survived without a reason: coded_exact pending_off

What was not done
-----------------

No case was sought for ``coded_exact`` or ``pending_off``. The mutant shows a difference only in the frame after the early one, because both rows of the early frame are 20 pixels wide and their pixel values are free. ``make ci`` and the sign-off command were not run.
