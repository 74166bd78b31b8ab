Release 1.9: make signoff from a clean clone
============================================

Run: ``git clone`` of the working repository at commit bc201e8 into the project's folder (``/work/rel19``, beside the locked files, so the lock is compared), ``build/`` a link to an empty folder, then ``make signoff SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=6``. The make call rebuilt synthesis and the layout with 4 threads, rebuilt release 1.1's layout from 68fec21 for the frozen table, and started both sign-off configurations side by side (1.25 GHz first, 1.1 GHz 10 minutes later).

The 1.1 GHz run was lost. CI's ``.ci/run`` on a clean clone of bc201e8 and the steady-power runs of run 82 went on beside the two sign-off runs, the machine ran out of memory, and the kernel stopped the 1.1 GHz run's main process (18.7 GB) after it had passed 8 checks::

   Out of memory: Killed process 4579 (python3) total-vm:22708832kB, anon-rss:18677016kB

The sign-off script only starts the runs and reports their verdicts, so the make call went on, built the 1.25 GHz views and stopped at the 1.1 GHz views (``No sign-off run in build/signoff_1100/``). The 1.1 GHz run was then started again alone in the same clone with the command that the script uses, ``signoff run signoff/stereo_rerender.toml -j 6 --out build/signoff_1100``, while the 1.25 GHz run finished. Once it had passed, the rest of the ``signoff`` recipe ran by hand in the same clone and order: ``make views GRADE=1100``, ``make layout-checks``, ``make grade-checks GRADE=1250`` and ``GRADE=1100``, and ``scripts/signoff_verdict.py`` on both reports. CI passed in 28 minutes beside the runs.

Layout
------

The routed DEF of the clone has the SHA-256 cc5fa2d17c1a3f2a2defcaa11f993d580b11ed67727e53d6cb05fc1d90f638e6, byte for byte that of run 79, which was built with 8 threads. So the layout repeats with 4 and 8 threads.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS stereo_rerender_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS stereo_rerender: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 317 s
   PASS  faults       3 of 3 items passed, 100 s
   PASS  record       17 of 17 items passed, 0 s

Both runs compared the lock, the frozen table (against release 1.1's rebuilt DEF, 0 changes) and the record of run 80. The 1.1 GHz run caught its three planted faults. The 1.25 GHz run took 92 minutes and the second 1.1 GHz run 90, each ending with the DRC after the mutant check.

======================================== ================ ================
Figure                                   1.25 GHz         1.1 GHz
======================================== ================ ================
Setup at SS (plane bus)                  +39.3 ps         +60.3 ps
Hold at FF / SS                          +8.6 / +24.7 ps  +8.6 / +24.7 ps
Port register skew in func at SS         7.3 of 40 ps     7.3 of 45.5 ps
Power at TT (estimate)                   98.53 mW         87.10 mW
Standard cells                           27.38 mW         24.14 mW
Standard cell area with the spares       14,892.9 um2     14,892.9 um2
Static drop                              1.05%            0.93%
Lines and branches covered               99.4%, 98.8%     99.4%, 98.8%
Mutants caught, all                      26 of 30         26 of 30
Mutants caught, control                  19 of 20         19 of 20
Router violations, DRC                   0, 0             0, 0
======================================== ================ ================

Four of the sign-off command's 30 mutants survived its bench at both grades. Three are release 1.8's (run 76). The fourth holds bit 3 of ``head_wait`` at 1 in ``due_late`` (``output_timing.sv`` line 181), so every event counts as late. ``tests/mutants_setting.txt`` now lists it as ``due_late_always``, and ``late_tail`` catches it in 1.5 s. ``make mutants-setting`` then caught 60 of 79, accepted 17 and left ``coded_exact`` and ``pending_off`` open (298 s). The check passed at 86.7% against its 85%.

Project checks
--------------

Every step after the sign-off runs passed, with ``finish.status`` giving 0 for each:

.. code-block:: text

   Sign-off verdict: stereo_rerender_1250: PASS
   Sign-off verdict: stereo_rerender: PASS
   VIEWS CHECK PASS: 198 group slacks within 5 ps of sign-off
   TARGETS PASS
   Port buffers: worst port scan_in[0], scan_in_0_pin_buffer at 3.86 um
   Spares: PASS, 812 cells in 58 groups, inputs tied, outputs open, flops on the tree
   Scan chains: 22408 flops in 16 chains of 1400 to 1401, as the stitch step logged
   SCAN SHIFT PASS

The views of both grades read back within 1.2 ps of sign-off on all 198 group slacks (0.8 ps on release 1.8). The bus tables of both grades placed every group over 150 um, so no rule was added. The GDS, abstract, netlist, SPEF, pin list and six timing models are byte for byte the same in both grades' view folders. The target check gave SLVT 13.1%, the drop 1.05% and standard cell power 27.38 mW at 1.25 GHz and 24.14 mW at 1.1 GHz, all met. ``make layout-checks`` ran the 51 cases of ``four-state-setting`` again, all passed.

Not run
-------

``make release`` was not run. The sign-off runs were not repeated with the release bars.
