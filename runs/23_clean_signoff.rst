Clean sign-off of release 1.1
=============================

Run: a clean clone of commit 68fec21 in the project's folder, ``build/`` linked to an empty folder, ``make signoff SIGNOFF_JOBS=12``. It rebuilt synthesis and the layout to GDS and the views (the routed DEF has the SHA-256 9e70172a178d..., the same as run 22), ran the sign-off command in full, and then the project's checks. The sign-off command took about 43 minutes.

Result
------

The sign-off command gave SIGNOFF PASS with the lock and the record compared::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS stereo_rerender: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 22's. The project's checks that follow it passed, except the read-back of the views, which is the miss listed in ``signoff/pending``:

============================= ===========================================================
Check                         Result
============================= ===========================================================
Scan shift, 16 chains         ``SCAN SHIFT PASS``; the broken chain 5 is rejected
Four-state reset check        RTL and netlist ``BENCH PASS``
Cost store bench              ``BENCH PASS``, 4 cycles on all 15 banks
Bank latency run              ``BANK LATENCY PASS``, 49,200 cycles on all 579 beats
Target check                  ``TARGETS PASS``
Bus figures                   1,235 groups timed at SS and FF
Read-back of the views        ``VIEWS CHECK FAIL: 7 of 164 group slacks differ from
                              sign-off by more than 5 ps``, as in run 22
============================= ===========================================================

Because the read-back fails, ``make signoff`` stops with exit 2 after it, before its last line repeats the verdict. The verdict stands in ``build/signoff_full/report.json`` as PASS.
