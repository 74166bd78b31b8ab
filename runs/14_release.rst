Release run 1.0
===============

Run: in the clean clone of run 13 (commit 352e44d, the same build), ``make release SIGNOFF_JOBS=10``, which runs ``signoff run signoff/stereo_rerender.toml --release -j 10 --out build/signoff_release`` (38 minutes). The release bars allow nothing open.

Result: SIGNOFF PASS with the release bars (``report.json``: verdict PASS, release true, nothing left unrun)::

  PASS  lock         2 of 2 items passed
  PASS  record       16 of 16 items passed
  figures: bench_line_cycles=16296 bench_latency_cycles=49200 synth_cells=63290 die_area_um2=1.2756e+05
           core_area_um2=1.238e+05 cell_area_um2=14549 wire_length_um=1.5231e+06 power_mw=158.97 period_ns=0.909
           setup_slack_ns=0.041503 hold_slack_ns=0.010743 timed_endpoints=1.241e+05 exceptions=1 excepted_endpoints=0
  SIGNOFF PASS stereo_rerender: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of runs 11 and 13 and the README's table: setup +41.5 ps at SS, hold +10.7 ps at FF, die 127,564 um2 within the outline goal, 63,290 synthesized cells, 159.0 mW. Commit 352e44d is tagged ``v1.0``.
