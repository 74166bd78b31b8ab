Four-state loss of the limits case without its first frame
===========================================================

Runs: commit 6dd71d4, whose RTL is that of 151b2ab, with 4 threads. ``python3 model/make_cases.py --case limits --without-first-frame --out build/verify/four_state/cases`` wrote the variant (3,074 output beats, 96 of them unspecified, end cycle 463,508). It ran under the top bench in the simulator in four states, in two states from all zeros, all ones and random starts 1 to 3, and in Verilator (``--x-initial unique``) from its default start, from all ones and with seeds 1 to 3. ``make four-state-limits`` and ``make four-state-limits-bad`` then ran as committed, and ``signoff run signoff/stereo_rerender.toml --only lock,design,bench -j 4`` ran on the same commit. Every simulation took 1 to 2 seconds.

The trace used harnesses in ``build/verify/four_state/trace/`` that instantiate the top bench unchanged and print nets by hierarchical name. One prints every top-level net of ``stereo_rerender`` that turns unknown or known. One prints every change of the view side's control registers, and its four-state and two-state logs were compared line by line. Three more watch the census reads, the reorder memory and output timing around single rows, and a copy of the bench with its report limit raised counted the errors by output row.

Result
------

=========================================================== =================================================
Run                                                         Result
=========================================================== =================================================
variant, four states                                        BENCH FAIL, 111 beats seen of 3,074, 3,062 errors
variant, two states from 0, 1, random:1, random:2, random:3 BENCH PASS each, 3,074 of 3,074 beats
variant, Verilator from its default start, ones, seeds 1-3  BENCH PASS each
the twelve committed cases, four states                     BENCH PASS each (``limits``: 6,914 of 6,914)
variant, four states, unknown groups forced to 0 (all kept) BENCH PASS, 3,074 of 3,074
variant, four states, unknown groups forced to all ones     BENCH PASS, 3,074 of 3,074
the other ten cases without their first frames, four states BENCH PASS each, three of them with no row left
``late`` case without its first frame, four states          BENCH FAIL, 55 beats seen of 194, 180 errors
the same, two states from 0, 1, random:1                    BENCH PASS each
sign-off lock, design, bench (twelve runs)                  PASS, 2, 14 and 15 items
=========================================================== =================================================

The four-state run of the variant loses every output row from row 1 on:

==== =========== ===== ============================ ========
Row  Input cycle Beats Output                       Errors
==== =========== ===== ============================ ========
0    118,074     96    specified                    0
1    134,370     96    pass-through (limited input) 96
2    150,666     96    late row, not specified      92
3    166,962     96    specified                    96
4-6  248,444 on  384   specified, frame 2           384 each
7-10 362,518 on  384   specified, frame 3           384 each
==== =========== ===== ============================ ========

The other 90 errors are beats at cycles where the bench expected none. The bench log begins::

  cycle 167274: output row of input cycle 118074
  ERROR: cycle 183570: beat of input cycle 134370
    expected config 0 frame_start 0 line_start 1 line_end 0 data feffbfeffa
    seen     config 0 frame_start 0 line_start 1 line_end 0 data 0000000000
  ERROR: cycle 183577: missing beat of input cycle 134377, expected config 0 frame_start 0 line_start 0 line_end 0 data feffb01004
  ...
  cycle 463508: end, 111 beats seen of 3074, 3062 errors
  BENCH FAIL

Output timing's assertion that a synthesized pixel must be waiting at its output time fired in every output row from row 1 on.

Trace
-----

Cycles are the bench's. Without frame 0 the rows of frame 1 are running rows 1 to 4, so the late row is running row 3, whose last word is ring word 975 (macros 3 and 7, address 207). No row writes that word before the late row.

=========== ============================== ==========================================================
Cycle       Register                       Event
=========== ============================== ==========================================================
152,108     ``u_census.census_rd_word``    the census of row 1 asks for ring word 975 as its row
                                           below
152,110     ``u_line_store.read_left``,    unknown, the first register past the macros
            ``read_right``
152,114     ``u_census.census_left``,      unknown, for the pixels whose window reaches word 15
            ``census_right``
152,137     ``u_forward.fwd_wr_data``      row 1's forward costs
152,281     line store write of ring word  the late row's last word, 173 cycles after the read
            975
167,728-757 ``u_reverse.rev_rd_data``,     the reverse pass carries the unknown over the whole row
            ``disp_value``
167,995 on  ``u_check.check_disparity``    row 1's checked disparities go to the reorder memory
183,269     ``u_reorder`` read data        group 0 of row 1 returns unknown to the view side
183,270     ``u_view_disparity.head``      unknown, and with it ``lane_found`` and ``group_pop``
183,271     ``u_view_disparity.scanning``, stay 1, because each ``if`` on ``lane_found`` or
            ``group_owed``, ``head_valid`` ``group_pop`` takes its ``else`` branch. No further group
                                           is requested and ``map_valid`` never rises in row 1.
183,570     ``u_output.row_active``,       row 1's line start leaves with data 0 and its other 95
            ``bound_left``                 pixels never come (``bound_left`` 95)
199,567     ``u_synthesis.tail_count``     96: at row 2's start the view side sends row 1's pixels as
                                           fillers first
199,866     ``u_output.drop_count``        96: row 2's line start discards row 1's 95 pixels and its
                                           own first one
216,161     ``u_output.bound_left``,       row 3's line start finds 6 of row 2 unsent and discards 7.
            ``drop_count``                 Row 3's second pixel comes at 216,186, after ``beat_age``
                                           has stopped at 15, and a coded pixel leaves only at
                                           ``beat_age`` 7 + gap, so row 3 stops with ``bound_left``
                                           95 and 4 pixels queued.
232,167     ``u_synthesis.tail_count``     91: the blank tick cuts row 3, but no credit is free
248,449     ``u_synthesis.tail_count``     0: the next blank tick's start drops the fillers unsent
297,644     ``u_output.drop_count``        96: frame 2's first line start discards row 3's 4 queued
                                           pixels and 92 of row 4, and every later row leaves out of
                                           step
=========== ============================== ==========================================================

The view side's control registers hold known values throughout. Apart from registers that leave their power-up values in their first row, the four-state and two-state change logs agree up to cycle 183,270 and part there, where the two-state run takes a kept pixel at cycle 183,271 and goes on. The unknown itself stays within row 1's data: every top-level net from the forward path to the checked disparities is known again for row 2 and later (forward costs from 167,745, aggregated costs from 184,051, checked disparities from 184,561). The reorder memory's read port is unknown again from 283,162 to 297,344, at the first write of frame 2 to address 12, which the 96-pixel rows of frame 1 never wrote. The memory returns the old word on a write, and no read takes it.

Cause
-----

The unknown reaches one control decision, the occlusion fill's test for a kept pixel in a group (``lane_found`` in ``view_disparity``). The ``if`` chains of ``scanning`` and ``scan_group`` and that of ``group_owed`` and ``head_valid`` each take their ``else`` branch on an unknown condition, so the fill neither takes a kept pixel nor pops the group, a state that no circuit reaches. In a circuit the test is 0 or 1. At 0 the fill reads the next group, up to 8 groups, as for a row that begins occluded. At 1 it takes the kept pixel. The two runs with the unknown group forced to all kept and to all occluded are these two ways, and both pass in four states with every beat of every row.

The loss then outlives row 1 through output timing's ``bound_left`` and the view side's output queue and filler count, all of which hold known values. Output timing has no path back into step once a row's pixels have missed their times, short of a reset, and the specification asks none of it, because the view side has every pixel ready by 290 + 7u.

The trace above was first read as data only: in a circuit the test is 0 or 1, both ways give the specified output, and two-state runs pass from every start. It is not data only. The fill's control registers (``scanning``, ``group_owed``, ``head_valid``) and the time at which the view side gets the row's map take their next values from a line store word that the specification leaves unwritten. No control state may depend on such a word, so this is a defect, fixed in the RTL.

Failing test and fix
--------------------

``make four-state-limits`` now requires the variant to pass in four states with every beat, and in two states from the five starts. On the RTL above it failed (commit eccc955)::

  cycle 463508: end, 111 beats seen of 3074, 3062 errors
  BENCH FAIL
  ERROR: cycle 183570: beat of input cycle 134370
  FAIL: the four-state run lost beats

The fix is in ``rtl/view_disparity.sv``. The view side takes the row tag's ``late`` bit at the row's start, and for a pass-through row it loads every group as zeros, so the fill takes each pixel as kept at disparity 0. The row leaves as its limited input pair either way, so no output changes, and no control state of the view side depends on the unwritten words any more. After it the target passed: the four-state run with 3,074 of 3,074 beats and 0 errors, and each two-state start likewise. ``make four-state-limits-bad`` runs the variant on a copy of ``view_disparity`` without the guard and sees the check fail with 3,062 errors. The ``late`` case without its first frame, which had failed with 180 errors, passed in four states with 194 of 194 beats. The twelve committed cases passed the sign-off bench.

The guard covers the pass-through row, the row whose census reads the late row's words early. A short row leaves out words that the census of the row after it reads, and those hold an earlier row's words, or nothing defined when no row has written them since power-up. That row's pixels are not specified, and its fill still takes its control from those words. No case has a short row, so this was not run in four states. It is listed as open.

The first trace
---------------

The loss check of the first commit of this record (6dd71d4) required the recorded loss, and its output was::

  cycle 463508: end, 111 beats seen of 3074, 3062 errors
  BENCH FAIL
  First error: ERROR: cycle 183570: beat of input cycle 134370
  Two-state run from start 0
  cycle 463508: end, 3074 beats seen of 3074, 0 errors
  ...
  Two-state run from start random:3
  cycle 463508: end, 3074 beats seen of 3074, 0 errors
  The four-state run lost row 1 onwards and the two-state runs passed, as recorded

``make four-state-limits-bad`` ran the loss check on the committed case, which passes in four states::

  First error: none
  FAIL: the first error is not at the first beat of row 1 (input cycle 36592)
  The loss check rejected a four-state run that lost nothing, as it should

Ring word of the committed case
-------------------------------

The verification document named ring word 271. The running row number also advances at blank ticks, so in the committed case the late row is running row 9 and its last word is ring word 847. Frame 0's second row (running row 2) writes it at cycle 45,832, the census of row 1 reads it at 152,108 and the late row writes it at 152,281. The document and the case generator's comment now name word 847.

Not checked
-----------

The synthesized netlist in four states on the variant. A row after a short row in four states, since no case has one. The variants of the other cases in two states, apart from ``late``. Sign-off groups other than lock, design and bench.
