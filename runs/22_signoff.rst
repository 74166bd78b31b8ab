Sign-off of release 1.1
=======================

Run: the layout of run 21's G (commit 1442897), ``signoff run signoff/stereo_rerender.toml -j 10 --record --out build/signoff_full`` in a worktree outside the project folder, so that the lock was not compared, then the project's checks of ``make signoff`` on the same build (scan shift and the broken-chain case, the four-state reset check, the cost store bench, the bank latency run, the target check, the bus figures and the read-back of the views) and ``make power-table``. The sign-off command took 38 minutes. ``--record`` wrote its figures to ``runs/signoff.csv``.

Result
------

SIGNOFF PASS, 27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable::

  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS stereo_rerender: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The target check passed (``TARGETS PASS``, SLVT 6.5% of 82,238 cells, IR drop 1.13% against the block share of 1.5%, standard cells 22.75 mW against 23.5 mW), and so did scan shift through all 16 chains with its broken-chain case, the four-state reset check, the cost store bench, the bank latency run and the bus figures. The read-back of the views failed::

  VIEWS CHECK FAIL: 7 of 164 group slacks differ from sign-off by more than 5 ps or are missing

All seven are ``vin_line_start`` and ``vin_frame_start`` slacks at SS and TT, the worst ``vin_line_start`` setup at SS, 5.9 ps worse in the model than in sign-off. Every group but the ``vin_*`` inputs is within 1.1 ps, the plane bus within 0.3 ps. The miss stands in ``signoff/pending``.

The broken-chain case of the scan check had to follow the scan input through the hold delay cells that now sit between a flop and its successor (``tests/cases/scan_broken_chain.tcl``); the shift itself traced the chains unchanged.

=============================== ============== ==============
Figure                          Run 11 (1.0)   Run 22 (1.1)
=============================== ============== ==============
Setup at SS, func               +41.5 ps       +60.7 ps
Hold at FF, at SS               +10.7, +27.2   +7.6, +24.8 ps
Port skew in func at SS         12.8 ps        17.7 ps
Die area                        127,564 um2    127,564 um2
Routed cells                    86,088         82,238
Cell area                       14,549 um2     14,390 um2
Power on the workload at TT     159.0 mW       85.7 mW
SRAM share (views' own + added) 132.8 mW       63.0 mW
Standard cells                  26.2 mW        22.75 mW
IR drop                         1.20%          1.13%
Coverage, lines and branches    99.1%, 98.6%   99.1%, 98.7%
Mutants, all and control        28/30, 20/20   28/30, 20/20
=============================== ============== ==============

By class, from ``make power-table``: flip-flops 7.86 mW (9.75 in 1.0), clock tree 8.68 mW (9.37), buffers and delay cells 1.97 mW (2.94), inverters 1.33, other logic 2.10, clock gates 0.80 mW. 96% of the flip-flops are behind a gate.

What failed or was not checked
------------------------------

The lock was not compared, because the worktree is outside the project folder; run 23 compares it. The read-back of the views missed its tolerance, as above, and the cause of the larger ``vin_*`` differences against release 1.0 was not traced. The sign-off report's port skew of 40.9 ps is the ``scan_shift`` figure over all registers (limit 500 ps); in ``func`` the port registers are within 17.7 ps of the mean at SS (``make port-timing``). The power figures rest on zero-delay activity and the SRAMs' typical-only views.
