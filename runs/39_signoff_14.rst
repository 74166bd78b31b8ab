Sign-off of release 1.4
=======================

Run: the ECO layout of run 38's trial 3 (routed DEF SHA-256 f9130aab6e570372f7b794d30e6d363252951582a8fb0f20b933ba2b8872d6b7) on release 1.3's base layout (0c4f31bc87408326...), with the patched copy's design file of twelve runs, ``make eco-views``, then ``signoff run signoff/stereo_rerender_eco.toml -j 12 --record --out build/signoff_eco`` in the project's folder, so that the lock was compared, then the project's checks of ``make eco-checks`` on the ECO layout. The sign-off command took about 45 minutes. ``--record`` wrote its figures to ``runs/signoff.csv`` (commit 6b40a21), which the release commit 9aa9213 carries.

Result
------

SIGNOFF PASS, 29 checks passed; antenna, rebuilt, levels, faults and record not applicable::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        36 of 36 items passed
  PASS  goals        13 of 13 items passed
  SIGNOFF PASS stereo_rerender_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table found 0 changes in ports, pins, pin order, outline, clock tree, placement and base layers against release 1.3's routed DEF, and the goals read 0 cells added, removed, moved or resized and 60 nets rerouted (at most 80). Equivalence proved all 22,004 register next states of the final netlist equal to the patched RTL as synthesis maps it (63,706 cells). The rtl check proved 21,888 of 22,040 next states against the patched RTL, and the other 152 points, stage i's chroma products, gave no difference in 64 random runs of 20,000 cycles. The netlists ran all twelve runs, ``late_short`` among them, from four starts. Coverage was 99.6% of lines and 99.4% of branches, and mutants 28 of 30 and 20 of 20 in control logic. The configuration lists no fault, so the faults check did not apply. Release 1.3's three faults are planted in ``rtl/``, while the ECO's bench reads the patched copy.

=============================== ============== ==============
Figure                          Run 33 (1.3)   Run 39 (1.4)
=============================== ============== ==============
Setup at SS, func               +59.8 ps       +59.8 ps
Hold at FF, at SS               +10.4, +27.4   +10.4, +27.4 ps
Setup at SS, scan shift         +1,878.8 ps    +1,878.8 ps
Plane bus, setup SS / hold FF   +59.8 / +36.8  +59.8 / +36.9 ps
Placed cells                    84,912         84,912
Standard cell area              14,389 um2     14,389 um2
Power on the workload at TT     86.08 mW       86.08 mW
Standard cell power             23.12 mW       23.12 mW
Static drop                     1.01%          1.01%
Wire length                     1,544,317 um   1,545,908 um
Synthesized cells               63,657         63,706
=============================== ============== ==============

The setup figures moved by 0.04 ps and the power by 1 uW. The wire grew by 1,591 um, the 60 rerouted nets.

Project checks
--------------

``make eco-checks`` ran after the sign-off command. Scan shift passed through all 16 chains of the ECO layout and its broken-chain case failed as it should. The four-state reset check passed on the patched RTL and its netlist, the cost store bench and the bank latency run passed (49,200 cycles on all 579 beats). The port buffer check passed (every port's cell within 5 um of its pin) and failed its moved buffer. The spare check passed with the ECO's change list (33 used and driving their nets, 721 free with their inputs tied, 58 flops on the tree) and failed its three edits, and on the ECO layout without the list and on release 1.3's layout with it. The first run of ``check-spares-eco-bad`` stopped because it looked for a problem beyond the forty that the check prints. Commit 1a2f374 looks among the first forty, and the rerun failed both readings as it should. The size breakdown, ``eco-four-state-short-row``, ``four-state-short-row-bad``, ``eco-four-state-limits`` and the target check (SLVT 7.6%, 6,446 of 84,912 cells) passed. The bus figures timed all 1,242 groups at both corners. The views of the ECO layout read back within 5 ps of this run on all 198 group slacks, the largest difference 0.8 ps (``make eco-views-check``), and their abstract ``stereo_rerender.lef`` has release 1.3's SHA-256 (9cc0f91d715d...).

Not checked here: the clean-clone sign-off and the release bars (runs 40 to 42).

Correction (run 40): the size breakdown cannot have passed on the ECO layout with the patched netlist that ``eco-checks`` then gave it, since synthesis numbers that netlist's unnamed cells anew and 119 cells of the layout match none of them. In the clean-clone run 40 it failed there. Which netlist this run's breakdown read was not recorded, and its log is not kept. Commit b8be646 gives the breakdown release 1.3's netlist, from which every placed cell comes.
