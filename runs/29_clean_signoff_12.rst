Clean sign-off of release 1.2
=============================

Run: a clean clone of commit cbe3fe9 in the project's folder (``/work/release12``), ``build/`` linked to an empty folder, ``make signoff SIGNOFF_JOBS=8``. It synthesized release 1.1's RTL and rebuilt its layout to GDS and its views; the routed DEF has the SHA-256 9e70172a178d25d3fc68ae04ac62e99b3374fa7f4e7be827f6df7121069d1a53, that of run 22. It then applied the patches, synthesized the patched copy, ran the ECO stage, its final report, GDS and views; the ECO's routed DEF has the SHA-256 2a3a73e9b97ef44b4a54e94a2c31f5d8a3140712fd36e08dcd57d8d620977ccd, that of run 28. The sign-off command ran in full on ``signoff/stereo_rerender_eco.toml``, then the project's checks on the ECO layout. The whole target took 74 minutes (09:14 to 10:28), the sign-off command about 44 of them, while CI ran on another clone for its first 8 minutes.

Result
------

The sign-off command gave SIGNOFF PASS with the lock and the record compared::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 248 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS stereo_rerender_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run 28's: setup +7.5 ps at SS, hold +7.6 ps at FF, power 85.7 mW on the workload at TT (22.8 mW in the standard cells), cell area 14,406 um2, 82,406 placed cells, 168 cells added and 300 nets rerouted against release 1.1's database, and no start cell moved, removed or resized. ``make signoff`` ended with ``Sign-off verdict: PASS`` and exit 0, after these checks:

============================= ===========================================================
Check                         Result
============================= ===========================================================
Scan shift, 16 chains         ``SCAN SHIFT PASS``; the broken chain 5 is rejected
Four-state reset check        patched RTL and its netlist, ``BENCH PASS``
Cost store bench              ``BENCH PASS``, 4 cycles on all 15 banks
Bank latency run              ``BANK LATENCY PASS`` on the patched RTL and cases
Target check                  ``TARGETS PASS``
Bus figures                   1,235 groups timed at SS and FF; 154 over 150 um placed
Read-back of the views        ``VIEWS CHECK PASS: 198 group slacks within 5 ps of sign-off``
============================= ===========================================================

Not run here: ``make signoff-release11``, which signs off release 1.1's own configuration; runs 23 and 24 did that on commit 68fec21, whose layout this run rebuilt byte for byte.
