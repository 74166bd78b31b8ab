Cases of review V4, V5 and V7
=============================

Runs: the RTL and bench of release 1.6 (unchanged since 48bd4a8) with the cases of commit c344270 and the targets of a9bfa5c and fe29b4a, on the shared machine with 4 threads while a release sign-off ran beside them. Each case ran with ``make four-state-case-NAME``, in four states and in two states from all zeros, all ones and random starts 1 to 3, and then in ``make four-state-setting`` or ``make four-state-raster-5994``. ``model/make_cases.py`` writes the cases, and ``make cases-check`` passes with them committed.

Three findings of the setting's review had no case. V4: no late row at a setting other than the reset one, with the late window of 250 - E cycles past the row's own deadline. V5: no case of the timestamp FIFO at its limit across a change to a smaller D, where the events of both frames count against its 16 within the larger D. V7: no 1080p59.94 case. Every new case passes on the RTL, with every beat checked, so none of them is a miss.

Cases
-----

=================================== ========= ========== ============================================ ========== =========
Case                                Beats     Cycles     What it checks                               Result     Time (6
                                                                                                                 runs)
=================================== ========= ========== ============================================ ========== =========
``setting_late_window``             28,803    428,331    L = 18,522, E = 224: rows late by 1, 13, 26  pass       11.1 s
                                                         (48j + 890) and 27 (one beyond); then E =
                                                         296 with a row late by 1
``setting_cut_window``              23,042    345,760    L = 16,400, E = 100: rows late by 150 (the   pass       11.2 s
                                                         edge), 75 and 151, cut off by real and
                                                         internal ticks, 21 fillers
``setting_fifo_limit``              15,374    339,045    12 configuration beats at the larger D and   pass       9.1 s
                                                         4 line starts at the smaller: 16 entries
``setting_fifo_over``               13,455    339,045    13 configuration beats: row 3's line start   pass       10.1 s
                                                         discarded, row 3 leaves no beat
``raster_short_1080p5994_1100``     3,842     100,166    one frame of 2 full rows, L = 16,316, E = 0  pass       4.8 s
``raster_short_1080p5994_1250``     3,842     113,230    the same at L = 18,541, E = 224              pass       4.9 s
``raster_1080p5994_1100``           11,522    899,483    two frames of 3 full rows, 45 blank lines    pass       15.3 s
``raster_1080p5994_1250``           11,522    1,021,545  the same at 1.25 GHz                         pass       12.2 s
=================================== ========= ========== ============================================ ========== =========

The bench marks fillers on its own from the expected line starts, and found the same 21 as the model in ``setting_cut_window``:

.. code-block:: text

   cycle 345760: end, 23042 beats seen of 23042, 0 errors
   range: 23040 pixel beats checked, 9579 of them unspecified, 0 components outside 4 to 1019 (0 in unspecified beats)
   cut-off: 21 filler beats of 3 cut-off rows compared, 21 of them expected black

At L = 18,522 no row inside the window can be cut off, because the view side still issues every pixel whose beat 4 pixels earlier arrived by L - 313 cycles after the line start, and a row whose words end by 48j + 890 has its last beat at 16,202. The fillers are therefore tested at L = 16,400, where E = 100 is the limit L - 16,300. The 1080p59.94 raster at 1.25 GHz ends its worst word 218 cycles after 48j + 640 over all 27 phases of its line start, 6 cycles inside E = 224, as Specification, Line period setting gives.

``make four-state-setting-fifo-bad`` runs ``setting_fifo_limit`` on a copy of ``output_timing`` whose FIFO is full at 15 entries. The case then fails in two states, in 3.6 s:

.. code-block:: text

   cycle 339045: end, 13454 beats seen of 15374, 1920 errors
   beats: 1920 missing, 0 with other data or sideband bits, 0 unexpected; first error at cycle 293197
   ERROR: cycle 293197: missing beat of input cycle 237331, expected config 0 frame_start 0 line_start 1 line_end 0 data 64a518a604

``make four-state-raster-5994-bad`` runs the full rasters on configuration registers whose active setting has no reset, as ``four-state-setting-bad`` does. ``four-state-raster-5994`` then fails on both cases, and the bad target passes in 11 s:

.. code-block:: text

   cycle 899483: end, 0 beats seen of 11522, 883166 errors
   cycle 1021545: end, 0 beats seen of 11522, 1003003 errors
   FAIL: raster_1080p5994_1100 raster_1080p5994_1250 failed

Times
-----

================================ =============== ===============
Target                           Before          With the cases
================================ =============== ===============
``four-state-setting``           3 min 5 s       3 min 47 s
``four-state-setting-fifo-bad``                  4 s
``four-state-raster-5994``                       36 s
``four-state-raster-5994-bad``                   11 s
``cases-check``                  10 s            16 s
================================ =============== ===============

The time before of ``four-state-setting`` is that of its eleven cases in commit 3c3fdbe, and both of its times were taken while sign-off runs shared the machine. The six new cases took 51 s together when run one by one. The model writes the cases of the old list in 10 s, and all forty in 16 s, one run after the other. ``make ci`` gains ``four-state-setting-fifo-bad`` and the six shorter cases, about one minute, which would bring it to about 24 minutes. The two full 1080p59.94 rasters are left to ``make four-state-raster-5994``, outside CI. ``layout-checks`` runs ``four-state-setting`` too, and grows by the same 51 s.

Not run: ``make ci`` as a whole, the sign-off bench (its design file is unchanged and takes none of the new cases), the netlist, and ``make mutants-setting`` with the new cases. The model still expects a row one cycle beyond the late window to leave its beats at D and every other row of its frame rendered, which the RTL meets, while the specification states only that that row and the row before it are not specified.
