Full sign-off from a clean clone, lock compared
===============================================

Run: a clean clone of commit 352e44d in the project's folder, so that the lock check finds the locked files, with ``build/`` a link to an empty folder, then ``make signoff SIGNOFF_JOBS=10`` (45 minutes in all: the layout from synthesis to the views with 8 threads, the sign-off command with 10 jobs, then the project's own checks).

The rebuilt routed DEF is byte for byte the one of run 11, so the figures are those of run 11 and the record check compared them with ``runs/signoff.csv``.

Result: SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults::

  PASS  lock         2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  rtl          7 of 7 items passed, 1933 s
        note: behind [[retimed]], and never changed in the random cycles: u_synthesis.product_inner_first_f[2][18],
              u_synthesis.product_outer_first_f[2][14], u_synthesis.product_outer_second_f[2][14]
        note: not a full proof: 342 of 71226 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       16 of 16 items passed
  figures: bench_line_cycles=16296 bench_latency_cycles=49200 synth_cells=63290 die_area_um2=1.2756e+05
           cell_area_um2=14549 power_mw=158.97 setup_slack_ns=0.041503 hold_slack_ns=0.010743
  SIGNOFF PASS stereo_rerender: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rtl check ran in full with the narrowed retimed entry for the first time and passed. Its 342 points on random runs are 67 tap products behind the ``u_synthesis`` entry and 275 that the solver left undecided (multipliers, ``drop_count``); none is behind ``u_forward.s0_outside``. The three product bits that never changed are always 0, since the coefficients keep the products under 2^18 and 2^14. The reason that run 06 gave for the old entry (synthesis sharing the forward path's registers) was wrong: synthesis kept every register, and the two tools name the bits of unpacked arrays differently.

The project's own checks on the same build all passed:

================================= ==================================================================
Check                             Result
================================= ==================================================================
``make check-scan``               ``SCAN SHIFT PASS``, 16 chains (11 of 1374 flops, 5 of 1373)
``make check-scan-bad``           chain 5 cut, rejected as it should
``make reset-check``              RTL and netlist, ``BENCH PASS``
``make cost-store-bench``         4 cycles on all 15 banks, ``BENCH PASS``
``make bank-latency``             4 cycles on all 15 banks in the whole design, ``BANK LATENCY PASS``
``make check-targets``            ``TARGETS PASS`` (SLVT 4.9%, plane bus +62.7 ps, drop 1.20%)
``make bus-figures``              155 groups over 150 um placed, 0 unplaced
``make views-check``              ``VIEWS CHECK PASS``, 64 group slacks within 5 ps of sign-off
================================= ==================================================================

Not run here: the release bars (run 14) and the ``-bad`` targets other than the scan chain's. CI runs those of the bank latency, floorplan and placed timing checks; those of the targets, bus groups, views and pictures were run once when they were written.
