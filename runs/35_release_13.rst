Release run of release 1.3
==========================

Run: ``make release SIGNOFF_JOBS=4`` in the clean clone of run 34, on the same build, started while run 34's project checks ran. The clone was at commit a1a6178 when it started and was updated to c54b93f while it ran, a change of the Makefile's spare check target and of documents only, none of which the sign-off command reads. It took 101 minutes at 4 jobs, because run 34's checks shared the machine.

The sign-off command with its release bars gave SIGNOFF PASS with the lock and the record compared::

  PASS  faults       3 of 3 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS stereo_rerender: 31 passed; not applicable: antenna, rebuilt, levels

Nothing was open: ``signoff/pending`` is empty. CI (``.ci/run`` on a clean clone of 2521a37 with an empty HOME) passed in 9 minutes 20 seconds.
