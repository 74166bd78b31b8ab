Four-state loss of the row after a short row
============================================

Runs: commit fbbd3e8 for release 1.3's RTL, and commits c7cb915 to 95a25ba for the patched copy of release 1.4, whose RTL is release 1.3's with ``eco/01_rtl_short_row.patch``, with 4 threads. ``python3 model/make_cases.py`` wrote the ``short`` case (718 output beats, 141 of them unspecified, end cycle 249,523) and the twelve other cases unchanged. ``make four-state-short-row`` ran it under the top bench in the simulator in four states and in two states from all zeros, all ones and random starts 1 to 3. The same targets, ``make eco-bench``, ``make eco-bench-bad``, ``make four-state-short-row-bad``, ``make eco-four-state-short-row`` and ``make eco-four-state-limits`` ran on the patched copy, then ``make ci THREADS=4`` on commit bc0b693 with the CI lines of 95a25ba. Every simulation of the case took 1 to 2 seconds.

The trace used two harnesses in ``build/verify/four_state/trace/`` that instantiate the top bench unchanged and print nets by hierarchical name. One prints every change between known and unknown of the nets from the line store's read register to the synthesized pixels, each start of the view side with its tag, and every census read and line store write of ring words 968 to 975. The other prints every row that the new guard takes.

Result
------

============================================================= ==================================== ====================================
Run                                                           Release 1.3's RTL                    Patched copy (release 1.4)
============================================================= ==================================== ====================================
``short``, four states                                        BENCH FAIL, 243 of 718 beats seen,   BENCH PASS, 718 of 718
                                                              499 errors
``short``, two states from 0, 1, random:1, random:2, random:3 BENCH PASS each, 718 of 718          BENCH PASS each, 718 of 718
``short`` in Verilator (``--x-initial unique``), default      not run                              BENCH PASS each
start and random reset values with seeds 1 to 3
the twelve committed runs, four states (``make eco-bench``)   BENCH PASS each                      BENCH PASS each
the twelve committed runs in Verilator, default start         not run                              BENCH PASS each
``limits`` without its first frame, four states and two       BENCH PASS (``make ci``)             BENCH PASS, 3,074 of 3,074
``late`` without its first frame, four states                 not run                              BENCH PASS, 9,795 of 9,795
four-state reset check on the RTL                             BENCH PASS (``make ci``)             BENCH PASS, 33 of 33
rows that the new guard takes                                 none (no guard)                      rows 2 and 3 of frame 0 of
                                                                                                   ``short``, none in the other runs
``view_disparity`` alone, synthesized for area                5,266 cells, 1,517 registers,        5,278 cells, 1,517 registers,
                                                              area 728.0                           area 729.9
============================================================= ==================================== ====================================

The bench log of the four-state run on release 1.3's RTL::

  cycle 100000: 193 of 718 beats checked, 0 errors
  cycle 102088: output row of input cycle 52888
  ERROR: rtl/output_timing.sv:334: synthesized pixel missing at its output time
  ERROR: cycle 118385: unspecified beat of input cycle 69185, view 0 luma 0 outside 4 to 1019
  ERROR: cycle 118392: missing beat of input cycle 69192, expected config 0 frame_start 0 line_start 0 line_end 0 data 0000000000
  ...
  cycle 249523: end, 243 beats seen of 718, 499 errors
  BENCH FAIL

Rows 0 to 2 of frame 0 and the configuration beat left with every beat correct (238 beats). Row 3, the row after the short row, left its line start with data 0 and lost its other 95 pixels, and 5 of the 480 later beats came. Output timing's assertion fired 10 times. The range check on unspecified beats caught row 3's line start, so the loss showed there before the comparison's first missing beat.

Trace
-----

Cycles are the bench's. Frame 0's rows are running rows 1 to 5, so the short row (row 2, 45 beats, 8 words) is running row 3, starting at ring word 960, and its left-out words 8 to 15 are ring words 968 to 975. No row writes them in the whole run.

=========== ============================== ==========================================================
Cycle       Register                       Event
=========== ============================== ==========================================================
53,920      ``u_census.census_late``       the census of row 1 finds word 8 of row 2 missing, so row
                                           1 is tagged late
53,992-     ``u_census.census_rd_word``    the census of row 1 reads ring words 968 to 975 as its row
54,328                                     below, and its own data turns unknown. Row 1 is the
                                           pass-through row, which release 1.3 guards.
85,485      ``u_view_disparity.late``      row 1 starts at the view side with its tag's ``late`` bit
                                           set, and its groups load as zeros
86,581      ``u_census.census_rd_word``    the census of row 3 asks for ring word 968 as its row
                                           above
86,584      ``u_line_store.read_left``,    unknown, the first register past the macros, and again for
            ``read_right``                 each of words 969 to 975 up to 86,920
86,593      ``u_census.census_left``,      unknown
            ``census_right``
86,616      ``u_forward.fwd_wr_data``      row 3's forward costs
102,569-822 ``sum_values``,                row 3's aggregated costs and checked disparities go to
            ``disp_value``,                the reorder memory
            ``check_disparity``
118,085     ``u_view_disparity.late``      row 3 starts at the view side with width 96 after
                                           ``width_last`` 44, and its tag's ``late`` bit clear
118,088     ``u_reorder`` read data        group 0 of row 3 returns unknown
118,089     ``u_view_disparity.head``,     unknown. ``scanning``, ``group_owed`` and ``head_valid``
            ``lane_found``, ``group_pop``  stay known, because each ``if`` on ``lane_found`` or
                                           ``group_pop`` takes its ``else`` branch, and the fill
                                           stalls on group 0.
118,385     ``u_output``                   row 3's line start leaves with data 0 and its other pixels
                                           never come
134,389     ``u_view_disparity.head``      known again with row 4's groups, but the output stays out
                                           of step up to the end of the run
=========== ============================== ==========================================================

The mechanism is that of run 31 (*Four-state loss of the limits case without its first frame*) on another row: the occlusion fill's test for a kept pixel is the one control decision that the unknown reaches, and output timing cannot get back into step after a row misses its times. The view side's other watched registers (``requesting``, ``capturing``, ``emitting``, ``map_valid``) and the row tags stayed known. In a circuit the words hold whatever was there at power-up or an earlier row's pixels, and the two-state runs from five starts pass, but the fill's control registers and the time at which the view side sends the row's map followed a word that no row wrote. That breaks the specification's rule that no control state may take a value from such a word (Video timing and the input window).

Fix
---

``eco/01_rtl_short_row.patch`` changes ``rtl/view_disparity.sv`` alone. The view side already holds the row before's last index in ``width_last``. At each row's start it now also sets ``late`` when the row before was a real row and its last index differs from the new row's in bits 10 to 1::

  assign width_next = tag_output.width - 11'd1;
  assign follows_short = width_last < 11'(MAX_WIDTH) && width_next[10:1] != width_last[10:1];
  late <= tag_output.late | follows_short;

``MAX_WIDTH`` is 1,920, so ``width_last < 1920`` is ``!(width_last[10] & width_last[9] & width_last[8] & width_last[7])``, because ``width_last`` is 2,047 after a tick without a row and at most 1,919 after a real one. No register is added. The nets are release 1.3's: ``width_next`` is the value that ``width_last`` loads, and the east copy of the tag has no ``first`` bit, which the guard does not need. The comparison leaves bit 0 out, which saves one XOR and one input of the OR tree against comparing all 11 bits. Over every pair of widths from 1 to 1,920 where the new row has more words than the row before, the indices differ in bits 10 to 1, and comparing bits 10 to 2 and 0 instead misses 320 such pairs (for example widths 7 and 5). Synthesized alone for area, the unit grows by 12 cells with bits 10 to 1 and by 21 cells with all 11 bits.

The guard took rows 2 and 3 of frame 0 of ``short`` (width 45 after 95, then 96 after 44) and no row of the twelve committed runs, so their expected outputs are unchanged. After it the view side's ``head`` never turned unknown in the case. The internal tick after row 4 also sets ``late`` (width 0 after 95), which does nothing because that tick has no row and requests no group.

Failing test
------------

``make four-state-short-row`` on release 1.3's RTL (commit fbbd3e8)::

  Two-state run from start random:3
  cycle 249523: end, 718 beats seen of 718, 0 errors
  Judging the four-state run
  cycle 249523: end, 243 beats seen of 718, 499 errors
  BENCH FAIL
  ERROR: cycle 118385: unspecified beat of input cycle 69185, view 0 luma 0 outside 4 to 1019
  FAIL: the four-state run lost beats

On the patched copy (``make eco-four-state-short-row``)::

  Judging the four-state run
  cycle 249523: end, 718 beats seen of 718, 0 errors
  BENCH PASS
  The short case passed in four states and in two states from every start

``make four-state-short-row-bad`` requires the first result, with all five two-state runs passing, and ``make eco-bench-bad`` required exactly the ``short`` run to fail among the thirteen on release 1.3's RTL. Both passed in ``make ci``, which passed in 14 min 4 s with 4 threads. The new targets took about 40 s of it.

Twelve runs
-----------

The sign-off command allows at most twelve bench runs and counts no extra bench at a release, so the design file of the patched copy with ``short`` added failed its design check::

  FAIL  design       13 of 14 items passed
          fail bench/runs: 13 runs (at most 12)

The case generator now also writes ``late_short``: the stimulus of ``short``, then that of ``late`` with every entry 440,000 cycles (27 cadence lines) later, with no reset between the parts, since the model would take a reset as the end of short's last frame and leave its last row unspecified. The late part's first line start restarts the line timer, so the internal ticks after the short part's last row do not reach it. The generator runs the model on both cases alone and requires each part of ``late_short`` to give the same row outcomes, output beats and filler count, with cycles from the part's start::

  case late_short: 18193 output beats (3988 unspecified), 0 discarded inputs, end cycle 835385, 0.6 s
  case late_short: 41 filler beats, black in both views, in 2 cut rows
  case late_short: short part: 718 output beats from input cycle 0, 0 filler beats, rows render input open open render | render render render
  case late_short: late part: 17475 output beats from input cycle 440000, 41 filler beats, rows render render render render | render input open render | open render render input open
  case late_short: both parts give the outcomes and output beats of their own cases

``scripts/eco_design.py`` runs ``late_short`` in place of ``late`` (``ECO_RUNS_REPLACED`` in ``eco/source.mk``) and fails above twelve runs. The twelve committed cases and ``short`` came out byte for byte. These ran on commit d261a50, with the release 1.4 sign-off configuration copied beside the project's own for the sign-off command's run and not committed:

================================================================= =================================== ===================================
Run                                                               Release 1.3's RTL                   Patched copy (release 1.4)
================================================================= =================================== ===================================
design check of ``build/eco/design.json``                         not run                             PASS, 14 of 14, 12 runs
``late_short``, four states (``make eco-bench``)                  BENCH FAIL, 2,090 of 18,193 beats   BENCH PASS, 18,193 of 18,193
                                                                  seen, 18,037 errors
the eleven other runs, four states                                BENCH PASS each                     BENCH PASS each
the twelve runs under the sign-off bench (lock, design, bench,    not run                             PASS, 15 of 15 bench items,
two states)                                                                                           17.3 s of simulation
``late_short`` filler beats compared                              0 of 2 cut-off rows                 41 of 2 cut-off rows, all black
================================================================= =================================== ===================================

The sign-off command on the patched copy::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        15 of 15 items passed, 18 s
  figures: bench_line_cycles=16296 bench_latency_cycles=49200

``late_short`` took 3.8 s of the 17.3 s that the twelve runs' logs give, within the 40 s that the sign-off bench allows for all runs together. On release 1.3's RTL the four-state run of ``late_short`` lost the short part's row 3 as ``short`` does, at the same cycle (``ERROR: cycle 118385: unspecified beat of input cycle 69185``), and the output never got back into step, so the late part was lost too. ``make eco-bench-bad`` now requires exactly ``late_short`` to fail. ``make late-short-bad`` builds the case with the late part at line 13, one line after the short part's last row, and sees the comparison fail on both parts and on the cadence period. ``make eco-design-bad`` sees the design script refuse thirteen runs. ``make cases-check``, ``model-test``, ``eco-bench``, ``eco-bench-bad``, ``eco-four-state-short-row``, ``four-state-short-row-bad``, ``eco-four-state-limits``, ``late-short-bad`` and ``eco-design-bad`` passed, in 1 min 0 s with 4 threads.

Not checked
-----------

The patched RTL's synthesized netlist, its equivalence, the four-state reset check on that netlist, and the sign-off command's coverage and mutants on the twelve runs of the patched copy. ``make ci`` was not run in full after ``late_short`` replaced ``late``. The simulator's two-state runs of ``late_short`` from five starts, and any two-state run of it on release 1.3's RTL. The Verilator runs above were made by hand with the sign-off command's bench options, and no target repeats them. A short row that the next tick cuts off, which the model leaves unspecified in full. A short row whose left-out words hold an earlier row's pixels in four states, where they are known. The model self-test has no check of its own for a short row: the model gave the case the specification's outcomes, and ``make cases-check`` holds it there. The spare cells of the metal-only change.
