Hold repair on the routed layout, and the first SIGNOFF PASS
============================================================

Run: ``make gds views`` on commit 8396b76 (synthesis, floorplan and placement as in run 07; the routing ECO stage now repairs hold on the extracted layout), then ``signoff run signoff/stereo_rerender.toml -j 12 --record --out build/signoff_full`` on that layout (32 minutes), then the project's own checks of ``make signoff``: ``make check-scan check-scan-bad reset-check cost-store-bench`` and ``make check-targets``. Layout stages ran with 8 threads.

Routing ECO
-----------

After detailed routing the stage cleared the same two opens as in run 07, then extracted the routed layout and repaired hold to 6 ps with every existing cell locked::

  Routing ECO: hold on the extracted layout before the repair
  worst slack min -4.7
  [INFO RSZ-0046] Found 73 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 881 hold buffers.
  Routing ECO: hold repair added or resized 881 cells; routing their 1686 nets again
  Routing ECO: hold round 1 starts with 0 violations

The 881 delay cells went to the SRAM data inputs of the line store, the reorder memory and one cost store bank. 64 of the 73 endpoints are plane bus outputs, which the repair cannot reach because their edge buffers are held from repair: the flow reads them at -0.8 ps at the fast corner, and the sign-off command passes them. The flow's own final report reads setup +13.2 ps (plane bus bit 28) and 0 router violations.

Sign-off
--------

Result: SIGNOFF PASS, 28 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults, and record (the run wrote its 14 figures to ``runs/signoff.csv``, since the layout changed since run 06)::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS stereo_rerender: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ==================================================================
Figure                          Value
=============================== ==================================================================
Setup slack, func               +25.8 ps at SS (u_synthesis, inner products), +74.6 TT, +81.9 FF
Hold slack, func                +7.4 ps at FF (cost store station to bank 14), +16.5 TT, +27.3 SS
Setup slack, scan shift         +1,880.8 ps at SS
Clock latency and skew          396 ps at SS; skew 43.6 ps; port skew 31.1 ps; clock slew 30.9 ps
Static IR drop                  1.20% (8.4 mV)
Cells, area                     85,694 placed cells; 14,476 um2 of cells, 53,833 um2 of macros
Utilization                     55.5% (sign-off's figure)
Wire                            1.52 m, 924,311 vias, 0 router violations, 0 DRC violations
Power (workload activity)       159.0 mW, 132.8 mW of it in the SRAMs
Coverage, mutants               99.1% of lines, 98.6% of branches; 28 of 30, 20 of 20 in control
=============================== ==================================================================

Against run 06 (the layout without the placement repair): setup 27.7 to 25.8 ps, hold 0.3 to 7.4 ps, IR drop 0.84% to 1.20%, cells 86,183 to 85,694.

Own checks
----------

Scan shift through all 16 chains (1,373 to 1,374 flops each) and its bad-input case, the four-state reset check, the cost store bench (4 cycles on all 15 banks) and the target check passed::

  SLVT share of cells                <= 35%                 6.4% (5521 of 85694)                                       met
  utilization at the outline         52% +- 0.5             52.0% (synthesized 10538 + macros 53833 of 123798 um2)     met
  cost store read latency            4 cycles, every bank   4 cycles over 15 banks                                     met
  end-to-end latency                 constant, D = 49200    49200 cycles on every beat                                 met
  plane bus slack per bit, SS        >= 0 ps                worst 9.4 ps (bit 28), 0 of 64 bits negative, routed       met
  static IR drop, block share        <= 1.5%                1.20%                                                      met
  TARGETS PASS
