Sign-off at 1.1 GHz
===================

Run: ``signoff run signoff/stereo_rerender.toml -j 5 --record --out build/signoff_1100`` in the working build of commit ea8c456, on the same layout as run 46 (routed DEF SHA-256 5eb650594e54d971...), started at 03:55 UTC beside run 46 and ended at 05:44 with SIGNOFF PASS. The run took 109 minutes because it shared the machine with run 46 for its first 40 minutes and had 5 jobs::

  PASS  lock         3 of 3 items passed
  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        8 of 8 items passed
  PASS  faults       3 of 3 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stereo_rerender: 30 passed; not applicable: antenna, rebuilt, levels, record

The configuration includes the specification's locked limits, ``design.json`` at 0.909 ns and ``constraints/func.sdc``, which is release 1.3's file unchanged (``git diff c54b93f -- constraints/func.sdc`` is empty). The three planted faults were each caught by the bench: the unlimited pass-through and the zero fillers by ``late_short``, the full-range samples by ``workload``. The rows of release 1.4's ECO configuration left ``runs/signoff.csv`` with it.

The same layout at two clocks
-----------------------------

============================================== ============================ ============================ ===================
Figure                                         1.1 GHz (run 47)             1.25 GHz (run 46)            Goal at 1.1 GHz
============================================== ============================ ============================ ===================
Setup at SS in ``func``, plane bus             +59.4 ps                     +38.4 ps                     at least +40 ps
Setup at SS in ``func``, registers             +173.7 ps                    +64.7 ps                     none
Hold at FF, SRAM data input                    +9.7 ps                      +9.7 ps                      at least +7.565 ps
Port skew in ``func`` at SS                    16.9 of 45.5 ps              16.9 of 40 ps                none
Power on the workload at TT                    86.00 mW                     97.28 mW                     at most 120 mW
Standard cell power                            23.04 mW                     26.12 mW                     at most 24.6 mW
Standard cell area with the spares             14,508.7 um2                 14,508.7 um2                 at most 15,300 um2
Static drop, VSS                               0.73% (5.14 mV)              0.83% (5.84 mV)              at most 2%
Coverage, mutants                              99.6%, 99.4%; 28 of 30       the same                     none
============================================== ============================ ============================ ===================

The plane bus gains 21 ps at 1.1 GHz and every register path 109 ps, as the specification's grade section derives, and hold is the same because it does not depend on the period. Power scales with the clock except for the 3.47 mW of leakage. The standard cells draw 23.04 mW at 1.1 GHz and 26.12 mW at 1.25 GHz, a ratio of 1.134 against 1.136 for the clocks. Power and drop figures rest on the SRAMs' typical-only views and are estimates.
