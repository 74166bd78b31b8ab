Release 1.6: sign-off of the new layout at both grades
======================================================

Runs 54 and 55: ``signoff run signoff/stereo_rerender_1250.toml -j 8 --record --out build/signoff_1250`` (run 54, started 13:07 UTC, 57 min 50 s) and ``signoff run signoff/stereo_rerender.toml -j 6 --record --out build/signoff_1100`` (run 55, started 13:19 UTC beside run 54), in the working build of commit 00a2e1b (RTL and layout) with the bench of commit 414ee11, on layout B of run 53 (routed DEF SHA-256 e381f9a3b673...). The two runs together used at most 30.9 GB of the machine's 47 GB (``free`` every 20 s).

Both runs ended in SIGNOFF FAIL on one check, ``frozen``, which could not start because release 1.1's layout had not been built in this build folder (``there is no file build/release11/.../6_final.def``). Every other check passed: 28 at 1.25 GHz and 29 at 1.1 GHz with the three planted faults caught. After ``make release11-layout`` (5 minutes), ``signoff run ... --only frozen`` passed in folders of their own at both grades (4 of 4 items: ports, pin shapes, pin order and outline unchanged against release 1.1). The record was written at both grades and committed in 309062b. These runs took the bench before its new runs were added (the twelve runs of release 1.5), so their coverage and mutant figures are those of that bench; the clean clone's run 56 takes release 1.6's bench.

=============================================== ========================= ========================= ====================
Figure                                          1.25 GHz (run 54)         1.1 GHz (run 55)          Goal
=============================================== ========================= ========================= ====================
Setup at SS in ``func``, plane bus              +46.3 ps (bit 49)         +67.3 ps (bit 49)         met; +40 ps at 1.1 GHz
Setup at SS in ``func``, registers              +65.0 ps (``drop_count``) +174.0 ps                 none
Hold at FF, SRAM data input                     +8.2 ps                   +8.2 ps                   +7.565 ps at 1.1 GHz
Hold at SS                                      +25.5 ps                  +25.5 ps                  none
Port skew in ``func`` at SS                     17.9 of 40 ps             17.9 of 45.5 ps           5% of the period
Power on the workload at TT                     98.63 mW                  87.19 mW                  at most 120 mW
Standard cell power                             27.48 mW                  24.23 mW                  28.0 and 24.6 mW
Standard cell area with the spares              14,860.3 um2              14,860.3 um2              at most 15,300 um2
Static drop, VSS                                1.00% (7.00 mV)           0.88% (6.17 mV)           at most 2%
Cells, synthesized                              64,313                    64,313                    96,000 ceiling
Coverage (release 1.5's bench)                  99.2% lines, 98.6% br.    the same                  90%
Mutants                                         28 of 30, 20 of 20        28 of 30, 20 of 20        26 and 14
=============================================== ========================= ========================= ====================

Every goal of both configurations was met. The standard cell power has 0.52 mW to spare at 1.25 GHz and 0.37 mW at 1.1 GHz, the closest goals of the release. Against release 1.5 (runs 46 and 47) the area grows by 351.6 um2, of which 110 um2 are the setting's synthesized cells and most of the rest hold delay cells (10,269 in the routed layout), and the standard cell power by 1.36 mW at 1.25 GHz. The lines that the old bench did not reach are the schedule packet's decode and limits in ``config_registers``, which the new runs reach (run 58).

Power is that of the workload run, ``test=workload``, which keeps the reset setting and its 16,296-cycle lines. It is the densest activity that the rules allow, because every other setting has longer lines and the same pixels per line, so the figures bound the other rasters. No power figure was measured on a raster case. Run 63 later showed that this bound does not hold: the figure averages the five-row workload over its ramp and drain, and in steady lines the standard cells draw 36.7 to 41.5 mW at 1.25 GHz and 31.1 to 36.6 mW at 1.1 GHz.
