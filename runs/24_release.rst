Release run of release 1.1
==========================

Run: ``make release SIGNOFF_JOBS=12`` (the sign-off command with ``--release``, into ``build/signoff_release``) in the clean clone of run 23, commit 68fec21, on the same build. It took about 35 minutes.

Result
------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS stereo_rerender: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal runs 22 and 23 (setup +60.7 ps, hold +7.6 ps, power 85.7 mW, cell area 14,390 um2). The release bars held with the project's own row in ``signoff/pending`` (the read-back of the views), which the sign-off command does not judge.
