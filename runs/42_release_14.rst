Release run of release 1.4
==========================

Run: ``make release SIGNOFF_JOBS=12 THREADS=8`` in the clean clone of run 41, at commit b8be646, on the same build after run 41 had ended, started at 02:06 UTC. Make found the ECO layout and its views current and ran only ``signoff run signoff/stereo_rerender_eco.toml --release -j 12 --out build/signoff_eco_release``. It took 39 minutes.

The sign-off command with its release bars gave SIGNOFF PASS with the lock and the record compared::

  PASS  frozen       7 of 7 items passed
  PASS  goals        13 of 13 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed
  SIGNOFF PASS stereo_rerender_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` on a clean clone of 2b87a84, which adds only records and the README to b8be646, with an empty HOME) passed in 10 minutes 12 seconds.

Its figures are run 41's (setup +59.8 ps at SS, hold +10.4 ps at FF, 86.085 mW, 23.125 mW of standard cells, 14,389 um2). The configuration of release 1.4 lists no fault, because release 1.3's three faults are planted in ``rtl/`` while the ECO's bench reads the patched copy (run 39). Nothing was open: ``signoff/pending`` is empty.
