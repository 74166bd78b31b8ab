Release 1.7: make signoff from a clean clone
=============================================

Runs: ``make signoff SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=7`` in a clean clone of commit eae2ee2 with ``build/`` a link to an empty folder, started at 06:10 UTC. The clone lay outside the project's folder. After its grade checks stopped, the clone was brought forward to 76aa8cd, which changes only the bus tables' script, and ``make grade-checks`` ran again at both grades with ``scripts/signoff_verdict.py`` after it.

Layout
------

The clone rebuilt the routed layout of run 65 byte for byte (DEF SHA-256 87c1da8be5b2d2aa...) and release 1.1's layout for the frozen table (9e70172a178d25d3...). The sign-off runs started at 06:21 (1.25 GHz) and 06:31 UTC (1.1 GHz) and took about 90 minutes each, with at most 40 GB of the machine's 47 in use while both ran.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS stereo_rerender_1250: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS stereo_rerender: 30 passed; not applicable: lock, antenna, rebuilt, levels

Both runs compared the frozen table (0 changes in ports, pins, pin order and outline) and the record (17 of 17 items within 2% of run 66's figures), and the 1.1 GHz run caught its three planted faults. The lock reads N/A, because the clone had no locked files beside it, so run 68 repeated both runs in the project's folder.

==================================== ======================= =======================
Figure                               1.25 GHz                1.1 GHz
==================================== ======================= =======================
Setup slack at SS (plane bus)        +36.95 ps               +57.95 ps
Hold slack at FF                     +8.73 ps                +8.73 ps
Port skew in ``func`` at SS          24.8 of 40 ps           24.8 of 45.5 ps
Power on the workload at TT          97.63 mW                86.31 mW
Standard cell power (goal)           26.48 mW (28.0)         23.35 mW (24.6)
Static drop, VSS and VDD             1.19%, 0.92%            1.04%, 0.81%
Lines and branches covered           98.8%, 98.8%            98.8%, 98.8%
Mutants caught, all and control      28 of 30, 20 of 20      28 of 30, 20 of 20
==================================== ======================= =======================

Coverage fell from release 1.6's 99.6% of lines and 99.4% of branches. The sign-off bench's runs do not reach nine of the new branches: in ``output_timing`` the claim at a line end, the second waiting row, the given-up rows and their skipped line starts, and in ``source_line_store`` the part word's write at a tick. The project's early-frame and line-end cases reach that logic in four states, but the simulator counts no coverage, so their reach was not measured.

Project checks
--------------

``make layout-checks`` passed: the scan shift through all 16 chains (22,273 flops) and its broken-chain case, the reset check, the cost store bench, the bank latency, the pin contract, the port buffers, the spares with their bad cases, the size breakdown and the four-state runs with every case of the setting.

``make grade-checks GRADE=1250`` passed ``make check-targets`` (SLVT share 11.7%, block's drop 1.19%, standard cell power 26.48 mW) and then failed in ``make bus-figures``:

.. code-block:: text

   Bus tables: UNPLACED u_config -> u_census.centre, 12 endpoints, longest 165.2 um (u_config.schedule_pending[17]$_DFFE_PP_/CLK to u_census.centre[6]$_DFFE_PP_/D)
   Bus tables: FAIL, 3 problems

In release 1.7's placement three groups of the line period setting, from the pending schedule register to the census counters, run 156 to 165 um, over the plan's 150 um, and no rule of ``scripts/bus_tables.py`` named them. Commit 76aa8cd adds the rule, and the grade checks then passed at both grades:

.. code-block:: text

   Bus tables: 81 rows listed, 162 groups over 150 um placed, 0 unplaced
   VIEWS CHECK PASS: 198 group slacks within 5 ps of sign-off
   TARGETS PASS
   Sign-off verdict: stereo_rerender_1250: PASS
   Sign-off verdict: stereo_rerender: PASS

The views read back within 0.9 ps of sign-off on all 198 group slacks at each grade, and the views of the two grades are byte for byte the same but for their constraints. ``make bus-tables``, ``make views-clock-sinks GRADE=1250`` and ``scripts/port_timing.py`` and ``scripts/power_table.py`` on both runs gave the figures of the integration notes and the bus tables.

Not run
-------

``make release`` was not run on this layout. ``make views-clock-sinks GRADE=1100``, ``make video-outputs`` and the views' bad cases were not run.
