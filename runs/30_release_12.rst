Release run of release 1.2
==========================

Run: ``make release SIGNOFF_JOBS=11`` in the clean clone of run 29 (commit cbe3fe9), on the same build. It ran the sign-off command with its release bars on ``signoff/stereo_rerender_eco.toml`` into ``build/signoff_eco_release/``, with nothing rebuilt::

  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS stereo_rerender_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` was empty. The figures equal those of runs 28 and 29.
