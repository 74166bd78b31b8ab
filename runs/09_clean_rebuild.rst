Clean rebuild and a comparing sign-off run
==========================================

Run: in a fresh clone of commit 068e429 with an empty HOME, ``.ci/run`` (``make ci``), then ``make gds views`` and ``signoff run signoff/stereo_rerender.toml -j 12 --out build/signoff_full`` without ``--record``, so that the record check compares the run's figures with the committed ``runs/signoff.csv`` of run 08. Layout stages ran with 8 threads, as the Makefile pins.

Result
------

The routed DEF (``6_final.def``) is byte for byte that of run 08 (same MD5); the two GDS files have the same size and differ in 1,476 bytes, the first of them in the date fields of the library header; KLayout's layout comparison (``LayoutDiff.compare``) finds their layout data identical. The sign-off run::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS stereo_rerender: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable there because the clone has no locked limits beside it to compare; in the working checkout of run 08 it passed (2 of 2 items).

``make ci`` in that clone failed at the floorplan check: the placement repair puts HB* delay buffers into some scan nets, and the check followed chains only through BUF* and INV* cells, so it reported 12 chains that did not reach their scan_out. The chains were intact (scan shift through all 16 on the routed layout, run 08). Commit 8b72b07 lets the check follow HB* cells; ``.ci/run`` in a fresh clone of commit 6b1e277 then passed in 7 minutes 10 seconds (``CI: passed``).
