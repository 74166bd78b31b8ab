Sign-off of release 1.5 from a clean clone
==========================================

Run: a clean clone of commit 2cc5a6f in the project's folder, ``build/`` linked to an empty folder. ``make gds``, ``make release11-layout`` and ``make views`` for both grades ran with the default of 4 threads. The routed DEF came out byte for byte as runs 46 and 47 signed off (SHA-256 5eb650594e54d9718bfbac3bf80f786eefde88cdf52bb3d93bf6e5fd889a5535), and release 1.1's rebuilt DEF matched its hash (9e70172a178d...). The clone was then brought forward to the commit named below, whose later commits change run records, documents, a Makefile comment and the sign-off targets, and ``make signoff SIGNOFF_JOBS=6`` ran there. Synthesis, layout and views found their inputs unchanged and were not run again.

Two sign-offs started together
------------------------------

The first two attempts, both on commit bf0c8b1, ran the two configurations side by side from the same moment. Each time the machine ran out of its 47 GB about five minutes in, and the kernel killed the 1.1 GHz run's main process::

  Out of memory: Killed process 28384 (python3) total-vm:13297072kB, anon-rss:8916544kB
  Out of memory: Killed process 3064 (python3) total-vm:15096016kB, anon-rss:10913516kB

The first attempt also had CI and the views read-back running beside it, the second had only the bus figures. ``make signoff`` and ``make release`` now start the second configuration ``SIGNOFF_STAGGER_S`` (600 s) after the first (commit 1c679f9). In the third attempt, below, nothing else ran during the runs' first half hour, and the machine's memory in use peaked at 45.3 GB, 4 minutes after the second run started, and stayed under 42 GB from then on. That leaves little room on this machine: on one with less memory, give ``SIGNOFF_STAGGER_S`` the length of a run so that the two run one after the other.

Result
------

The third attempt ran ``make signoff SIGNOFF_JOBS=6`` on commit bcecaf1 from 06:06 to 08:09 UTC (121 minutes 42 seconds) and ended with status 0::

  SIGNOFF PASS stereo_rerender_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS stereo_rerender: 31 passed; not applicable: antenna, rebuilt, levels
  Sign-off verdict: stereo_rerender_1250: PASS
  Sign-off verdict: stereo_rerender: PASS

Both runs compared the lock (4 of 4 locked files, no pending row) and the record (17 of 17 figures within the record's bounds of runs 46 and 47), and gave their figures exactly: setup +38.4 ps at 1.25 GHz and +59.4 ps at 1.1 GHz, hold +9.7 ps at FF, 97.28 and 86.00 mW, standard cells 26.12 and 23.04 mW, 14,508.7 um2, 63,709 synthesized and 85,195 placed cells. The 1.1 GHz run caught its three planted faults. The frozen table found 0 changes in ports, pins, pin order and outline against release 1.1's rebuilt DEF at both grades.

The project's checks then passed, each bad case failing as it should:

========================================= ===================================================================
Check                                     Result
========================================= ===================================================================
scan shift                                SCAN SHIFT PASS, 16 chains of 1,373 to 1,374 flops; chain 5 cut fails
reset check, four states                  BENCH PASS on the RTL and on the synthesized netlist
cost store bench, bank latency            4 cycles on all 15 banks, BANK LATENCY PASS
pin contract                              the committed contract is release 1.1's; a moved pin fails
port buffers                              PASS, 124 ports, the worst ``vout_data[39]`` at 3.86 um; a moved buffer fails
spares                                    PASS, 812 cells in 58 groups; three edits fail
size breakdown                            PASS, 63,709 synthesized, 84,383 routed and 812 spare cells
four-state runs                           ``limits``, ``short``, ``short_cut``, ``short_internal``, ``wide``: every
                                          beat in four states and from five two-state starts
targets, 1.25 GHz                         TARGETS PASS: SLVT 16.3%, drop share 0.83%, standard cells 26.12 mW (28.0)
targets, 1.1 GHz                          TARGETS PASS: standard cells 23.04 mW (24.6), drop share 0.73%
bus figures, both grades                  1,241 groups timed at SS and at FF
views read-back, both grades              VIEWS CHECK PASS, 198 group slacks each within 5 ps, the largest 0.9 ps
========================================= ===================================================================

``make release`` on the same build is run 49.

