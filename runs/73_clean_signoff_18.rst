Release 1.8: make signoff from a clean clone
============================================

Run: ``git clone`` of the working repository at commit 9d590ee into the project's folder (``/work/rel18``, beside the locked files, so the lock is compared), ``build/`` a link to an empty folder, then ``make signoff SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=6``. The make call rebuilt synthesis and the layout with 4 threads, rebuilt release 1.1's layout from 68fec21 for the frozen table, ran both sign-off configurations side by side (1.25 GHz first, 1.1 GHz 10 minutes later), then the views of both grades, ``make layout-checks`` and ``make grade-checks`` at each grade. CI's ``.ci/run`` ran on a clean clone of 2c6349d with an empty HOME while the sign-off runs were in their last hour.

Layout
------

The routed DEF of the clone has the SHA-256 a1e12ba2f00facd81f0c1ca1bad34518fe453f4dd6c7b32eb5838251c1b51c06, byte for byte that of run 71, which was built with 8 threads in the working build. So the layout repeats with 4 and 8 threads.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS stereo_rerender_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS stereo_rerender: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 304 s
   PASS  faults       3 of 3 items passed, 115 s
   PASS  record       17 of 17 items passed, 0 s

Both runs compared the lock, the frozen table (against release 1.1's rebuilt DEF) and the record of run 72. The 1.1 GHz run caught its three planted faults. Of the control mutants, one more was proved equivalent and one set aside by the sign-off command. The longest check was the mutant check, 6,297 s at 1.25 GHz. The 1.25 GHz run took about 110 minutes and the 1.1 GHz run about 112.

======================================== ================ ================
Figure                                   1.25 GHz         1.1 GHz
======================================== ================ ================
Setup at SS (plane bus)                  +39.0 ps         +60.0 ps
Hold at FF / SS                          +8.4 / +16.6 ps  +8.4 / +16.6 ps
Power at TT (estimate)                   97.45 mW         86.15 mW
Standard cells                           26.30 mW         23.19 mW
Standard cell area with the spares       14,828.6 um2     14,828.6 um2
Static drop                              1.28%            1.13%
Lines and branches covered               99.4%, 98.8%     99.4%, 98.8%
Mutants caught, all                      27 of 30         27 of 30
Mutants caught, control                  19 of 20         19 of 20
Router violations, DRC                   0, 0             0, 0
======================================== ================ ================

Three of the sign-off command's 30 mutants survived its bench at both grades: ``u_forward.path_minimum[6]`` stuck at 0 in the path cost's subtraction (``forward_path.sv`` line 352), ``write_now`` inverted in the line store's ``flush_data`` (``source_line_store.sv`` line 204), and bit 2 of the schedule count's reset value (``video_input.sv`` line 168). The check passed at 90% against its 85%. Run 76 takes the three survivors.

Project checks
--------------

``make layout-checks`` passed: the scan chains (22,395 flops in 16 chains) and their bad case, the reset check, the cost store and bank latency benches, the pin contract and port buffers with their bad cases, the spares and their bad case, the size breakdown, and every four-state case of the clone's commit. ``make grade-checks GRADE=1250`` then stopped in ``make bus-figures``, so the make call ended with status 2:

.. code-block:: text

   Bus tables: UNPLACED u_config -> u_pass_schedule.clockgate, 3 endpoints, longest 151.3 um
   Bus tables: UNPLACED u_config -> u_pass_schedule.count, 15 endpoints, longest 152.6 um
   Bus tables: UNPLACED u_pass_schedule -> u_census.clockgate, 22 endpoints, longest 151.9 um
   Bus tables: FAIL, 3 problems

These groups of the line period setting run just over the bus plan's 150 um in release 1.8's placement, and no rule of ``scripts/bus_tables.py`` took them. Commit 9975ce2 adds two rules, and the clone, brought forward to it, ran ``make grade-checks`` at both grades on the same sign-off runs and views. Both passed: every target met (SLVT 12.5%, drop 1.28% and 1.13%, standard cell power 26.30 and 23.19 mW), the bus tables with 0 groups unplaced, and the read-back with 198 of 198 group slacks within 0.8 ps. ``scripts/signoff_verdict.py`` then gave PASS for both reports. ``make bus-tables`` at both grades wrote the bus plan's tables from this layout.

CI
--

``.ci/run`` on a clean clone of 2c6349d, with an empty HOME and only PATH passed, printed ``CI: passed`` after 1,826 s. It shared the machine with the two sign-off runs' gate-level simulations and mutant checks, so it ran slower than run 67's 22 minutes.

Not run
-------

``make release`` (the release bars) was not run on release 1.8. The steady-line power of the workload and the rasters (``make workload-power-steady``, ``make raster-power-steady``) was not measured on this layout.
