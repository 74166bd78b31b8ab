Release 1.7: early frames, rows without a line end, and the layout
=====================================================================

Runs: the RTL of commits dfbd8a1 and 01cdb00 in four states and from five two-state starts (``make four-state-setting``, ``make four-state-cases``, ``make four-state-short-row``, ``make setting-misses``, ``make four-state-case-NAME``), ``make mutants-setting``, and synthesis and layout through GDS with ``make gds`` at 800 ps with 4 threads, in the working build. The sign-off command's slack and electrical checks (``--only slack,electrical``) then ran on the routed layout at both grades.

Two faults of release 1.6's RTL
-------------------------------

Run 64's cases show both faults. A frame that starts earlier than a fall of D allows has its first line start wait in the timestamp FIFO behind beats of the larger D. The output side gave every row up 384 cycles after the tick that hands it to the view side, because it took such a row for one whose line start the full FIFO had discarded. The row's pixels were dropped, and its coded beats never left. A row whose last beat lacks ``vin_line_end`` left its last part word unwritten in the line store, because a word was written only at its sixth beat or at ``pixel_last``. The view side then replayed the gap codes of an older row for those pixels. The output side also set ``vout_line_end`` on each row's last beat by count.

The mend, in commit dfbd8a1:

- ``output_timing`` keeps a bit for each row from its line start to its tick that says whether the FIFO discarded the line start, and gives a row up at the claim limit only when it did.
- The output side keeps a second waiting row (``second_*``), so a row handed over while the first still waits is kept too. A row that must still be given up while its line start waits makes that line start claim nothing (``skip_starts``).
- A due event waits while a coded pixel of the row being replayed is still to leave before it, so the next line start no longer cuts a late row off.
- The line store writes a row's part word at the tick that ends the row, with slot 0 kept aside, because the new line start overwrites it at the same edge.
- The row tag carries the line end of the row's last beat, and a coded last beat takes it. An event keeps its own flags.

Synthesis of dfbd8a1 at 800 ps gave 64,856 cells, and the placement repair stopped with the target out of reach. The placed paths missed by 82.3 ps from ``u_output.read_pointer[3]`` through the FIFO's 16-way multiplexer, the new claim logic and the drop adders into ``u_output.drop_count[11]``, and the repair left ``u_synthesis`` paths at -74.7 ps too. Commit 01cdb00 registers the head entry's kind and flags in the cycle of the due test, which gives the same values, because a due head is never taken in two cycles running and a full FIFO takes no event.

======================================== ======================= ======================= =======================
Figure                                   Release 1.6 (run 53)    dfbd8a1                 01cdb00
======================================== ======================= ======================= =======================
Synthesized cells                        64,313                  64,856                  64,900
Placed, worst (plane bus, pin to pin)    -25.9 ps                -82.3 ps (registers)    -25.9 ps
Placed, worst register path              +19.2 ps                -82.3 ps                +68.6 ps
Routed setup at SS, 1.25 GHz, sign-off   +46.3 ps (plane bus)    not routed              +37.0 ps (plane bus)
Routed setup at SS, 1.1 GHz, sign-off    +67.3 ps (plane bus)    not routed              +58.0 ps (plane bus)
Hold at FF, sign-off                     +8.2 ps                 not routed              +8.7 ps
======================================== ======================= ======================= =======================

The placed figures are ``scripts/placed_paths.tcl`` at SS with an ideal clock and 30 ps of uncertainty. The routed ones are the sign-off command's slack check (``--only slack,electrical``, which passed 36 and 13 items at each grade). The first layout of 01cdb00 was stopped in routing, because a second ``make place`` in the same build folder removed its logs. The layout that counts started again from placement and took 4 minutes 11 seconds from the clock tree to GDS, after 1 minute 24 seconds of synthesis and placement. Its routed DEF has the SHA-256 87c1da8be5b2d2aa..., with 0 router violations. It was built with 4 threads only, and a second build with 8 threads was not run.

The synthesis estimate meets 800 ps with 1 ps to spare::

  [FLOW-040] 64924 cells, 22273 of them registers, area 63773.0; the clock of 800 ps is met with 1 ps to spare

Size
----

``make size-breakdown`` gives 64,900 synthesized standard cells of 10,799.2 um2, 587 more than release 1.6. ``u_output`` grows by 153 cells (35 registers) and ``u_line_store`` by 160 (54 registers). ``u_synthesis``, whose RTL did not change, comes out 277 cells larger, with 323 more logic cells and 46 fewer inverters. The routed layout holds 90,242 standard cells with the 812 spares, of 14,979.5 um2 against the limit of 15,300 um2.

Cases
-----

On the RTL of commit dfbd8a1 every case of ``make four-state-setting`` (nineteen), ``make four-state-cases`` and ``make four-state-short-row`` passed, and ``setting_early_far`` and the nine cases of run 64 passed in four states and from every two-state start. On 01cdb00 ``make mutants-setting`` caught 37 of the 52 mutants with 15 accepted survivors, as in run 60, in 243 s.

Four more cases start frames after a fall of D from 98,601 (L = 32,767) to 49,200:

================================ ============================= ===================================================
Case                             Frame                         Result
================================ ============================= ===================================================
``setting_early_wait_two``       4 rows of 100, 30,000 early   passes, 502 of 502 beats
``setting_early_wait_three``     4 rows of 100, 45,000 early   fails, 109 of 502 beats seen, 7 of 400 in order
``setting_early_full_15000``     3 rows of 1,920, 15,000 early passes, 5,862 of 5,862 beats
``setting_early_full_25000``     3 rows of 1,920, 25,000 early fails, 1,150 of 5,862 beats seen, 1,048 of 5,760
                                                               in order
================================ ============================= ===================================================

In ``setting_early_wait_three`` three rows reach the view side before the first line start leaves, and the output side keeps two. In ``setting_early_full_25000`` the first row has not left by the view side's second tick after its own, and the view side keeps the unissued pixels of one cut-off row only. Both are listed misses (``SETTING_MISSES``, ``make setting-misses``, outside CI). Mending them needs more waiting rows in the output side and a view side that keeps the tails of several rows with their gap codes, which was not done. The other two cases join CI.

Not run
-------

No formal check covers the new control, and no mutant was planted in the new logic (the queue of discarded line starts, the second waiting row, the order test of due events, the part word's write).
