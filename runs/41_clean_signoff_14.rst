Sign-off of release 1.4 from a clean clone, commit b8be646
==========================================================

Run: a clean clone of commit b8be646, the release 1.4 commit, in the project's folder, ``build/`` linked to an empty folder, ``make signoff SIGNOFF_JOBS=12 THREADS=8``, started at 01:00 UTC. The make ran end to end in 63 minutes and ended with ``Sign-off verdict: PASS`` and status 0.

It synthesized the locked RTL, laid out release 1.3 to GDS, and ``make eco-start-check`` found the routed DEF to be run 33's::

  Start DEF: release 1.3's, SHA-256 0c4f31bc874083269b3f83f3134a263c360dc26813622e844fa6b2b6d826a1d6

It then patched a copy, ran the ECO stage on release 1.3's database (33 spares in 6 groups, 60 nets routed again, 0 nets left with violations; the ``late`` register +200.5 ps setup at SS and +92.3 ps hold at FF; the design +59.8 ps and +10.4 ps), synthesized the patched copy, and wrote the views. The ECO layout's routed DEF has the SHA-256 f9130aab6e570372f7b794d30e6d363252951582a8fb0f20b933ba2b8872d6b7 of runs 38 to 40, and its abstract ``stereo_rerender.lef`` that of release 1.3 (9cc0f91d715d...).

Sign-off
--------

``signoff run signoff/stereo_rerender_eco.toml -j 12`` gave SIGNOFF PASS with the lock and the record compared::

  PASS  lock         2 of 2 items passed
  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        13 of 13 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS stereo_rerender_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are run 39's and run 40's: setup +59.8 ps at SS in ``func``, hold +10.4 ps at FF, 86.085 mW on the workload at TT, standard cells 23.125 mW, 14,389 um2 of cells, 63,706 synthesized cells of the patched RTL, 124,806 timed endpoints, a line period of 16,296 cycles and a latency of 49,200 cycles. The frozen table held ports, pins, pin order, outline, clock tree, placement and base layers against release 1.3's routed DEF, and the goals read 0 cells added, removed, moved or resized and 60 nets rerouted (at most 80).

Project checks
--------------

``make eco-checks`` passed on the ECO layout, each check and its bad case in order:

================================== =================================================================================
Check                              Result
================================== =================================================================================
scan shift                         SCAN SHIFT PASS, 16 chains, 21,980 flops; the broken chain 5 fails as it should
reset check, four states           BENCH PASS on the patched RTL and on its netlist
cost store bench, bank latency     4 cycles on all 15 banks; 49,200 cycles on all 579 beats
port buffers                       PASS, 124 ports, the worst ``vout_data[5]`` at 3.80 um; the moved buffer fails
spares, with the ECO's change list PASS, 33 used and driving their nets, the rest tied, 58 flops on the tree
spares, bad cases                  three edits and both readings (``check-spares-eco-bad``) fail as they should
size breakdown                     PASS, release 1.3's 63,657 synthesized cells, 84,100 routed and 812 spares
``eco-four-state-short-row``       718 of 718 beats in four states and from five two-state starts
``four-state-short-row-bad``       release 1.3's RTL: 243 of 718 beats in four states, failing as it should
``eco-four-state-limits``          3,074 of 3,074 beats in four states and from five two-state starts
targets                            TARGETS PASS, SLVT 7.6% (6,446 of 84,912 cells)
bus figures                        1,242 groups timed at SS and at FF
views read-back                    VIEWS CHECK PASS, 198 group slacks within 5 ps, the largest difference 0.8 ps
================================== =================================================================================

Not run by ``make signoff`` of release 1.4: the pin contract check, which needs release 1.1's rebuilt layout; the frozen table holds the pins against release 1.3's DEF, which run 34 checked against the contract. ``make release`` on the same build is run 42.
