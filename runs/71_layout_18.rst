Release 1.8: every beat of a frame that starts early, and the layout
=====================================================================

Runs: the RTL of commit 8f3de30 in four states and from five two-state starts (``make setting-misses`` on the seven misses of run 69, then ``make ci`` in a build folder of its own, which runs every early-frame case of runs 69 and 70 through ``four-state-setting``), ``make mutants-setting``, and synthesis and layout through GDS with ``make gds`` at 800 ps with 8 threads in the working build. The sign-off command's slack and electrical checks (``--only slack,electrical``) then ran on the routed layout at both grades.

Two faults of release 1.7's RTL
-------------------------------

A frame that starts earlier than a fall of D allows has its line starts wait behind the packet of the larger D, for up to 49,401 cycles. Release 1.7 kept two waiting rows, gave the oldest up when a third was handed over, and the view side kept the gap codes of one cut-off row only. A second cut-off row overwrote the fillers still due, so the output side's count of pixels in the stream lost step with the view side. A line start that came while the row before still had pixels made those pixels into pixels to discard, and the coded pixels of its own row then passed their exact times and never left, because a coded pixel left only when the age of the last beat equalled its gap. Every later line start found the row before it unfinished in the same way, so no later row sent its pixels before a reset (``setting_early_later``, run 69).

The mend, in commit 8f3de30:

- ``video_input`` gives each pixel event its row's number (the tag's running number, that of the new row for a line start) and its position in the row, in ``event_data[14:0]``, which the output side did not use for pixel events.
- ``output_timing`` keeps up to four waiting rows with their numbers. A line start claims the row of its own number and gives up the older ones. A row whose line start is not in the FIFO at its hand-over (``start_waiting``, a bit for each row number) is given up 384 cycles after it becomes the oldest, as a row with a discarded line start was before.
- A due event waits while the row being replayed has a pixel to send before it. A configuration beat counts as coming just before the pixel event behind it in the FIFO. The due test skips the cycle after a replay, so the registered head entry is never stale when it is read.
- ``view_synthesis`` adds the pixels of a row cut off while fillers are still due to those fillers, and marks fillers without a gap code (``synth_timed`` low). It also tells the output side when more pixels are on their way (``synth_pending``), so a due event does not pass a row whose next pixel is still in the pipeline.
- A pixel without a gap code leaves 7 cycles after the beat before it and no earlier than 9 cycles per pixel after the time of its row's last event. A coded pixel whose time has passed leaves at once.
- The assertion that a synthesized pixel waits at its output time is off from an event that leaves late until both sides are idle.

Cases
-----

The seven listed misses pass in four states and from every two-state start in 49 s (``make setting-misses`` before the list was emptied), and the three stress cases of run 70 pass as well. ``make ci`` then passed in its own build folder, with all twenty-two early-frame cases and the three line-end cases in ``four-state-setting``. Every early frame leaves in order, none before D, and the frames after an early frame leave exactly:

.. code-block:: text

   setting_early_later          1703 beats seen of 1703, 0 errors | 1 frames, 500 of 500 beats seen in order, 0 of them before D, the others at most 44996 cycles after D
   setting_early_long           46182 beats seen of 46182, 0 errors | 1 frames, 42240 of 42240 beats seen in order, 0 of them before D, the others at most 44996 cycles after D
   setting_early_full_21577     9702 beats seen of 9702, 0 errors | 1 frames, 9600 of 9600 beats seen in order, 0 of them before D, the others at most 21573 cycles after D
   setting_early_events         1104 beats seen of 1104, 0 errors | 1 frames, 602 of 602 beats seen in order, 0 of them before D, the others at most 39996 cycles after D
   setting_early_narrow_38610   309 beats seen of 309, 0 errors | 1 frames, 207 of 207 beats seen in order, 0 of them before D, the others at most 38606 cycles after D

Mutants
-------

Seventeen mutants of the new logic were added to ``tests/mutants_setting.txt``. ``make mutants-setting`` caught 8 of them (the hold of due events in three forms, the skipped cycle after a replay, the given-up rows without a line start, the fillers that replace those still due, and the event's position and number) and 45 of 69 in all, with the 15 accepted survivors of the setting's logic and 9 survivors without a reason, so the target failed (369 s). The nine survived all twenty-seven early-frame, FIFO and late-row cases as well. A count in a copy of ``output_timing`` on ``setting_early_long``, ``setting_early_events`` and ``setting_early_five_rows`` found that the bound of code-less pixels never held a pixel back and no due event waited on an empty stream, because every code-less pixel of those cases leaves thousands of cycles after its D.

Layout
------

Synthesis gave 65,994 standard cells (66,018 instances with the SRAMs), and its estimate meets 800 ps with 5 ps to spare::

  [FLOW-040] 66018 cells, 22395 of them registers, area 63933.0; the clock of 800 ps is met with 5 ps to spare

======================================== ======================= =======================
Figure                                   Release 1.7 (run 65)    8f3de30
======================================== ======================= =======================
Synthesized cells                        64,900                  65,994
``u_output``                             3,009                   4,063
Placed, worst (plane bus, pin to pin)    -25.9 ps                -25.9 ps
Placed, worst register path              +68.6 ps                +16.3 ps (``u_synthesis``)
Placed, ``u_output``                     not listed              +26.7 ps (``event_due``)
Routed setup at SS, 1.25 GHz, sign-off   +37.0 ps (plane bus)    +39.0 ps
Routed setup at SS, 1.1 GHz, sign-off    +58.0 ps (plane bus)    +60.0 ps
Hold at FF, sign-off                     +8.7 ps                 +8.4 ps
Placed cells with spares                 90,242                  86,895
Standard cell area with spares           14,979.5 um2            14,828.6 um2
Hold delay cells                         12,823                  8,074
======================================== ======================= =======================

The placed figures are ``scripts/placed_paths.tcl`` at SS with an ideal clock and 30 ps of uncertainty. The routed ones are the sign-off command's slack check (``--only slack,electrical``, 36 and 13 items passed at each grade). The layout took about 6 minutes with 8 threads, and its routed DEF has the SHA-256 a1e12ba2f00facd8..., with 0 router violations and 0 antenna violations. The equivalence check of the placed netlist against the RTL passed inside ``make ci``.

Not run
-------

No formal check covers the new control. The bound of code-less pixels, the exact time of coded pixels, the claim by row number and the fillers' code marks are not shown to matter by any case yet (run 74 takes the survivors).
