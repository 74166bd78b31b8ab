Release 1.6: make signoff from a clean clone
============================================

Run: a clean clone of main at 309062b in ``/work/release16`` with ``build`` a link to an empty folder, and ``make signoff SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=7`` started at 14:42 UTC. The clone synthesized, laid out and streamed the layout and rebuilt release 1.1's layout for the frozen table. Its routed DEF has the SHA-256 e381f9a3b6738ff3..., byte for byte the DEF of runs 53 to 55, and release 1.1's DEF hashed to run 22's. The two sign-off runs started at 14:57:55 and 15:07:55 (logs ``build/signoff_1250.20261224-145755.log`` and ``build/signoff_1100.20261224-145755.log``) and ended at 16:30 and 16:41, with SIGNOFF PASS at both grades, the lock, the frozen table and the record compared.

While the runs went on, the clone was brought forward to 48bd4a8 (``git pull --ff-only``). Between 309062b and 48bd4a8 no file changed that the layout or the sign-off command reads (the RTL, the bench, the design files, the constraints, the flow, the Makefile and ``signoff/`` are the same). The changes are two project scripts (the scan chain trace through ``CKINVDC`` cells and the bus tables' rules for the setting's wires), the mutant list and its cases ``setting_extremes`` and ``setting_cut``, which are not among the sign-off bench's runs, the four-state list in ``verify.mk``, records and documents. ``make signoff`` then wrote the views from the runs and ran the project's checks on 48bd4a8. Release 1.6 is commit 48bd4a8.

1.25 GHz::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 63 s
  PASS  placement    4 of 4 items passed, 89 s
  PASS  design       14 of 14 items passed, 92 s
  PASS  structure    6 of 6 items passed, 96 s
  PASS  frozen       4 of 4 items passed, 302 s
  PASS  coverage     3 of 3 items passed, 303 s
  PASS  equiv        6 of 6 items passed, 309 s
  PASS  grid         7 of 7 items passed, 415 s
  PASS  bench        15 of 15 items passed, 474 s
  PASS  parasitics   3 of 3 items passed, 508 s
  PASS  electrical   13 of 13 items passed, 509 s
  PASS  corners      11 of 11 items passed, 514 s
  PASS  slack        36 of 36 items passed, 516 s
  PASS  lvs          7 of 7 items passed, 622 s
  PASS  crossings    4 of 4 items passed, 640 s
  PASS  macros       15 of 15 items passed, 1387 s
  PASS  exceptions   3 of 3 items passed, 1451 s
  PASS  constrained  19 of 19 items passed, 1453 s
  PASS  clocks       10 of 10 items passed, 1453 s
  PASS  sdc          20 of 20 items passed, 1453 s
  PASS  power        3 of 3 items passed, 1601 s
  PASS  rtl          7 of 7 items passed, 1763 s
  PASS  ir           2 of 2 items passed, 2694 s
  PASS  routing      5 of 5 items passed, 4583 s
  PASS  gatesim      24 of 24 items passed, 5063 s
  PASS  mutants      2 of 2 items passed, 5266 s
  PASS  drc          3 of 3 items passed, 5544 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS stereo_rerender_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

1.1 GHz::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 80 s
  PASS  placement    4 of 4 items passed, 117 s
  PASS  structure    6 of 6 items passed, 117 s
  PASS  design       14 of 14 items passed, 123 s
  PASS  coverage     3 of 3 items passed, 223 s
  PASS  grid         7 of 7 items passed, 284 s
  PASS  frozen       4 of 4 items passed, 356 s
  PASS  equiv        6 of 6 items passed, 381 s
  PASS  crossings    4 of 4 items passed, 642 s
  PASS  parasitics   3 of 3 items passed, 688 s
  PASS  electrical   13 of 13 items passed, 688 s
  PASS  corners      11 of 11 items passed, 704 s
  PASS  slack        36 of 36 items passed, 705 s
  PASS  lvs          7 of 7 items passed, 706 s
  PASS  bench        15 of 15 items passed, 1330 s
  PASS  power        3 of 3 items passed, 1373 s
  PASS  exceptions   3 of 3 items passed, 1459 s
  PASS  constrained  19 of 19 items passed, 1461 s
  PASS  clocks       10 of 10 items passed, 1462 s
  PASS  sdc          20 of 20 items passed, 1462 s
  PASS  rtl          7 of 7 items passed, 2685 s
  PASS  ir           2 of 2 items passed, 2985 s
  PASS  macros       15 of 15 items passed, 3284 s
  PASS  routing      5 of 5 items passed, 4257 s
  PASS  gatesim      24 of 24 items passed, 4899 s
  PASS  mutants      2 of 2 items passed, 5348 s
  PASS  drc          3 of 3 items passed, 5492 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       3 of 3 items passed, 125 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS stereo_rerender: 31 passed; not applicable: antenna, rebuilt, levels

=============================================== ========================= =========================
Figure                                          1.25 GHz                  1.1 GHz
=============================================== ========================= =========================
Setup at SS in ``func`` (plane bus)             +46.3 ps                  +67.3 ps
Hold at FF                                      +8.2 ps                   +8.2 ps
Power on the workload at TT                     98.63 mW                  87.19 mW
Standard cell power                             27.48 mW                  24.23 mW
Standard cell area with the spares              14,860.3 um2              14,860.3 um2
Coverage                                        99.6% lines, 99.4% br.    the same
Mutants                                         28 of 30, 20 of 20        28 of 30, 20 of 20
Sign-off run time (7 jobs, side by side)        92 minutes                93 minutes
=============================================== ========================= =========================

The figures equal runs 54 and 55, as the record check found within its 2%. The coverage and mutant figures are those of release 1.6's bench with its new runs. The runs used at most 38.2 GB of the machine's 47 GB while they were alone with the clone's own work, and 46.5 GB for a few minutes while a CI run on another clone shared the machine (``free`` every 20 s). The netlist runs and the mutant runs took 4,899 to 5,348 s each, against 3,041 and 3,239 s in run 54 with release 1.5's twelve runs.

Project checks on 48bd4a8: every project check passed: scan shift through 16 chains of 1,386 to 1,387 flops (22,178), reset, cost store bench, bank latency, pin contract and its bad case, port buffers, spares, size breakdown, the four-state runs of ``limits``, ``short``, the Q3 cases and the eleven setting cases, and at each grade the targets (SLVT 15.2%, utilization 52.2%, 4-cycle reads, latency, plane bus, drop share, cell power), the bus figures (1,306 groups) and the read-back of the views (198 of 198 within 5 ps). ``scripts/signoff_verdict.py`` gave PASS for both runs. ``make signoff`` took 153 minutes 44 seconds.

``make release`` was not run on this build in the same session, because the clean clone's sign-off took 119 minutes from the clone to the end of the second run and the release runs take about as long. It ran later on the same build as run 57 and passed at both grades.
