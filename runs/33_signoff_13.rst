Sign-off of release 1.3
=======================

Run: the layout of run 32's E (commit 8081aef, routed DEF SHA-256 0c4f31bc87408326...), ``signoff run signoff/stereo_rerender.toml -j 12 --record --out build/signoff_full`` in the project's folder, so that the lock was compared, then ``make views``, the spare table and map, the size breakdown, and the read-back, port timing, scan, target and power figures that the integration notes give (``doc/integration.rst``). The sign-off command took 39 minutes. ``--record`` wrote its figures to ``runs/signoff.csv``, which the release commit a1a6178 carries.

Result
------

SIGNOFF PASS, 30 checks passed; antenna, rebuilt, levels and record not applicable::

  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  goals        8 of 8 items passed
  PASS  faults       3 of 3 items passed
  SIGNOFF PASS stereo_rerender: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen table found 0 changes in ports, pin shapes, pin order and outline against release 1.1's routed DEF, rebuilt from commit 68fec21 with the SHA-256 of run 22. The three faults were each caught by the bench: ``filler_zero`` and ``pass_through_unlimited`` in run ``late`` (and ``limits``), ``samples_full_range`` in every run. Equivalence proved all 22,004 register next states of the final netlist, the spare flip-flops among them, equal to the synthesized netlist, and the netlist ran all twelve runs from four starts. Coverage was 99.6% of lines and 99.4% of branches, and mutants 28 of 30 and 20 of 20 in control logic, with the same two survivors as before (Verification, Coverage and mutants).

=============================== ============== ============== ==============
Figure                          Run 22 (1.1)   Run 28 (1.2)   Run 33 (1.3)
=============================== ============== ============== ==============
Setup at SS, func               +60.7 ps       +7.5 ps        +59.8 ps
Hold at FF, at SS               +7.6, +24.8 ps +7.6, +24.8 ps +10.4, +27.4 ps
Placed cells                    82,238         82,406         84,912 (812 spares)
Standard cell area              14,390 um2     14,406 um2     14,389 um2
Power on the workload at TT     85.7 mW        85.7 mW        86.1 mW
Standard cell power             22.75 mW       22.8 mW        23.12 mW
Static drop                     1.13%          1.13%          1.01%
SLVT                            6.5%           6.6%           7.6%
Models against sign-off         190 of 198     198 of 198     198 of 198 (0.8 ps at most)
=============================== ============== ============== ==============

The worst setup is the plane bus, bit 4, port to port. The worst hold at FF is 10.4 ps on a line store SRAM data input (``u_line_store.g_macro[5]``, ``wd_in[15]``), so a flat top's 6 ps leaves 4.4 ps. Standard cell power rose by 0.37 mW against release 1.1. The power table puts the 58 spare flip-flops at 0.08 mW and does not split off the tree buffers that feed them. ``make check-targets`` passed (SLVT 6,446 of 84,912 cells, drop 1.01% against the block's 1.5%, standard cells 23.12 mW against 23.5 mW), and so did scan shift through all 16 chains (21,980 flops, no spare among them) and the read-back of the views, 198 of 198 group slacks within 0.8 ps.

Not run here: the release bars (run 35), the clean clone (run 34), scan pattern generation, a trial metal-only change on the spares.
