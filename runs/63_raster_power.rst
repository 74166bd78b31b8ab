Power on raster traffic and in steady lines
===========================================

Runs: ``make raster-power``, ``make raster-power-steady`` and ``make workload-power-steady`` at both grades, commits 5f25349 to 7eff7f2, in the working build, whose routed DEF is release 1.6's (SHA-256 e381f9a3b6738ff3...). Each target copies the grade's sign-off configuration, adds a ``[power]`` section that names the workload run and, for the steady figures, a window of simulation time, and runs only the sign-off command's power check into a folder of its own. Layout, constraints, corner and parasitics are those of runs 54 to 57, so only the activity differs. Two calls ran side by side with 4 jobs each. The bench is main's after run 60, which only adds checks to release 1.6's, and every run passed on the final netlist in the power check's own simulation. The first two runs were made with the same commands before the targets took their final form, and their folders were renamed to the targets' names afterwards.

Run 54 took the sustained workload's power as an upper bound for the rasters, because every other setting has longer lines. The raster cases show that the bound does not hold. The workload (``test=workload``) is one frame of five rows, and the sign-off command averages its activity over the whole run, 9 line periods of which only lines 4 and 5 have a row arriving, a row in its passes and a row leaving at the same time. The other lines hold the first rows' ramp and the last rows' drain. Within its two steady lines the workload draws 41.51 mW in the standard cells at 1.25 GHz, against 27.48 mW over the whole run:

::

   Power of workload at the 1250 MHz grade
   PASS  power        3 of 3 items passed, 677 s
   Raster power: 113.87 mW, standard cells 41.51 mW, over 26.1 us

   Power of raster_rows_1080p60_1250 at the 1250 MHz grade
   PASS  power        3 of 3 items passed, 655 s
   Raster power: 108.69 mW, standard cells 36.66 mW, over 44.4 us

================================= ======== ========= ============== ============== ========= ========= ========
Workload and window               Grade    Line      Power          Standard cells SRAMs     Clock     Time
                                           (cycles)
================================= ======== ========= ============== ============== ========= ========= ========
``workload``, whole run (run 57)  1.25 GHz 16,296    98.63 mW       27.48 mW       71.15 mW  11.74 mW  119.2 us
``workload``, lines 4 and 5       1.25 GHz 16,296    113.87 mW      41.51 mW       72.36 mW  15.45 mW  26.1 us
``raster_rows_1080p60_1250``,     1.25 GHz 18,518.5  108.69 mW      36.66 mW       72.03 mW  14.47 mW  44.4 us
lines 5 to 8
``raster_1080p60_1250``, whole    1.25 GHz 18,518.5  83.42 mW       13.46 mW       69.96 mW  8.05 mW   816.4 us
run
``workload``, whole run (run 57)  1.1 GHz  16,296    87.19 mW       24.23 mW       62.96 mW  10.35 mW  135.4 us
``workload``, lines 4 and 5       1.1 GHz  16,296    100.60 mW      36.58 mW       64.03 mW  13.61 mW  29.6 us
``raster_rows_1080p60_1100``,     1.1 GHz  16,296.3  99.53 mW       35.52 mW       64.01 mW  13.62 mW  44.4 us
lines 5 to 8
``raster_rows_1080p50_1100``,     1.1 GHz  19,555.6  94.72 mW       31.10 mW       63.62 mW  12.42 mW  53.3 us
lines 5 to 8
``raster_1080p50_1100``, whole    1.1 GHz  19,555.6  73.67 mW       11.77 mW       61.90 mW  7.07 mW   976.8 us
run
================================= ======== ========= ============== ============== ========= ========= ========

``raster_rows_*`` are one frame of eight full rows of the raster after its schedule packet, so that lines 5 to 8 carry all three activities, as every line inside a real 1080-row frame does. Their windows (``raster_steady_window`` and ``workload_steady_window`` in the case generator) take cycle 0 as the first edge after the bench's 16 reset cycles and may be off by a cycle at each end. The whole raster cases are two frames of three rows with 45 blank lines between them, so they show mostly blanking.

Result
------

In steady lines the standard cells draw 36.7 to 41.5 mW at 1.25 GHz and 31.1 to 36.6 mW at 1.1 GHz, above the release goals of 28.0 and 24.6 mW, which sign-off judges on the whole workload run and which runs 54 to 57 met. Total power stays under the specification's 120 mW in every window, with 6.1 mW to spare in the workload's steady lines at 1.25 GHz. The SRAM figures are estimates, as for the workload. The goals were met as the sign-off configuration measures them, so nothing is pending, but the margin that run 54 reported describes a ramped average, not a sustained line. A sign-off configuration whose power window covers only steady lines, or a workload with enough rows that ramp and drain weigh little, would judge the goals on steady traffic, and release 1.6 would then miss both standard cell goals. Neither change was made, and no power was recovered.

Not measured: the 59.94 Hz and 1080p50 rasters at 1.25 GHz, and scan shift.
