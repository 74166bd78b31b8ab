Release 1.9: the rows after a far-late row, the stop of a cut row, and the layout
=================================================================================

Runs: the RTL of commit da6a49f in four states and from five two-state starts (every early-frame, line-end, late-window, cut-window and FIFO case of ``four-state-setting``, then the five cases of run 78 and ``setting_early_discard_kept``), ``make mutants-setting``, and synthesis and layout through GDS with ``make gds`` at 800 ps with 8 threads in a build folder of its own. ``scripts/placed_paths.tcl`` then ran on the placed database at SS with ``constraints/func_1250.sdc``.

Two faults of release 1.8's RTL
-------------------------------

A pixel without a gap code left 7 cycles after the beat before it and no earlier than a bound that started 10 cycles after its row's last event and moved 9 cycles for every pixel that left, coded or not. In ``late_tail`` the next tick cuts off row 1 after pixel 1,886, and the last of its 33 fillers has no code. After the late event at pixel 1,685 and 233 pixels 7 cycles apart, the bound stood 469 cycles past that filler's own time. Row 2's due line start then waited behind the filler, because a due event waits while the row being replayed still has a pixel to send, and every later row of the frame started later still. The bound serves frames that start early, where a code-less pixel must not leave before its D. In a frame that meets the rules, code-less pixels come only from a row later than 48j + 890, whose output is not specified.

In an early frame, the FIFO marks the last kept event of a row whose pixel event it discards. From that event on, a code-less pixel in the row stopped the row unless its own event was at the FIFO's head. In ``setting_early_discard`` the kept event is row 2's line start, and pixels 1 to 49 had lost their codes because the view side cut the row off while fillers of row 0 were still due, so the row ended at its line start.

The mend, in commit da6a49f (``output_timing`` only):

- The bound holds a code-less pixel back only in late mode, from an event that leaves after its time until both sides are idle. Outside late mode such a pixel leaves 7 cycles after the beat before it, which is never after its time, so the row ends before the next line start is due.
- A second assertion, "due event held behind the row being replayed", fails any cycle outside late mode in which the hold stops a due event.
- When the FIFO discards a row's first pixel event, it writes that event's position into bits [25:15] of the entry of the row's last kept event, which pixel events do not use. The output side loads the position when that event replays and stops the row there, with or without gap codes. A code-less pixel before the stop leaves as in any other row.

A tighter bound, taken from the leaving cycle of each coded pixel, was written and then left out. It changes only how fast the wait of an early row shrinks, which no case judges, so a mutant of it would survive every case.

Cases and mutants
-----------------

Every case of ``four-state-setting`` that runs an early frame, a row without a line end, a late or cut window or the FIFO's limit passed on the mended RTL in four states and from every start (31 cases, 4 to 11 s each). The four cases of run 78 pass as well. ``setting_early_discard_kept`` is new: its early row 2 keeps a pixel event at pixel 30 and the FIFO discards the one at pixel 60, so the row's stop comes from a pixel event's entry. On release 1.8's RTL it sees 733 of its 762 beats (29 errors), and on the mended RTL all of them.

.. code-block:: text

   late_tail PASS 6s
   late_tail_300 PASS 6s
   late_tail_310 PASS 6s
   setting_early_discard PASS 6s
   setting_early_discard_kept PASS 6s

Six mutants of the new logic joined ``tests/mutants_setting.txt`` and are all caught: the bound outside late mode (by ``late_tail``), a cut row without code-less pixels, a stop lost at a line start or at a pixel event, a stop one pixel late and one pixel early (by the two discard cases). ``make mutants-setting`` then caught 59 of 78 and accepted 17 with a reason. ``coded_exact`` and ``pending_off`` still survive without one, so the target fails (397 s).

Layout
------

Synthesis gave 66,378 standard cells (66,402 instances with the SRAMs), 384 more than release 1.8. ``u_output`` has 4,199 cells and 1,313 registers, against 4,063 and 1,300. Synthesis estimates 800 ps met with 20 ps to spare::

  [FLOW-040] 66402 cells, 22408 of them registers, area 63977.7; the clock of 800 ps is met with 20 ps to spare

======================================== ========================= =========================
Figure                                   Release 1.8 (run 71)      da6a49f
======================================== ========================= =========================
Synthesized cells                        65,994                    66,378
``u_output``                             4,063                     4,199
Placed, worst (plane bus, pin to pin)    -25.9 ps                  -25.9 ps
Placed, worst register path              +16.3 ps                  +6.8 ps (``u_synthesis``)
Placed, ``u_output``                     +26.7 ps (``event_due``)  +8.2 ps (``event_due``)
Placed cells with spares                 86,895                    88,688
Standard cell area with spares           14,828.6 um2              14,892.9 um2
Hold delay cells                         8,074                     8,639
======================================== ========================= =========================

The routed DEF has the SHA-256 cc5fa2d17c1a3f2a..., with 0 router violations and 0 antenna violations. Synthesis and layout took about 8 minutes with 8 threads, beside the case runs. A second build with 4 threads was not run here, and the clean sign-off run rebuilds it from the commit.

Not run
-------

No formal check covers the new control. ``make ci`` did not run on this commit here.
