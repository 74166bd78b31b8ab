Routed extraction as sign-off's, and sign-off of the frozen outline
===================================================================

Run: ``make gds views`` in a fresh clone with the layout inputs of commit fd9d444 (synthesis to views in 5 minutes with 8 threads), then ``signoff run signoff/stereo_rerender.toml -j 10 --record --out build/signoff_full`` (36 minutes), then ``make check-scan check-scan-bad reset-check cost-store-bench``, ``make check-targets``, ``make bus-tables``, ``make unit-picture`` and ``make views-check`` on the same build. The clone sat outside the project's folder, so the lock check was not applicable; run 13 repeats the sign-off with the lock compared. The rtl check ran with the retimed entry of that commit (``u_forward.*``); the narrowed entry of commit 60669d1 was checked with ``--only rtl`` and runs in full in run 13.

Cause
-----

Run 10 read hold at FF 2 ps below the 6 ps to which the routing ECO had repaired it. The layout tool's extraction and sign-off's (OpenROAD's, with the platform's via resistances in ohms) give the same totals on a net but not the same distribution. Read by the same timer at SS, a register's clock arrives 17 to 19 ps later on sign-off's parasitics::

  u_forward.window[10][3]$_DFF_P_/CLK       flow extraction 349.87 / 406.77 ps   sign-off's 366.75 / 425.49 ps (early / late)
  u_reverse.cost_new[218]$_DFFE_PP_/CLK     flow extraction 351.18 / 413.83 ps   sign-off's 368.66 / 433.12 ps

OpenROAD's extractor run on the routed DEF with the same rules and via resistances wrote a SPEF equal to sign-off's (941,847 resistors, the same values on the nets compared, and the same arrivals to 0.01 ps). Setting the via resistance before the layout tool's own extraction changed nothing.

Fix
---

``flow/extract.tcl`` extracts a routed DEF in OpenROAD. The routing ECO extracts through it before and after its hold repair, the final report overwrites ``6_final.spef`` with it, and the views read that file, so the hold repair, the flow's final figures, the project's checks and the timing models all see sign-off's parasitics.

======================================= ============ ============ ============
Figure                                  Run 08       Run 10       Run 11
======================================= ============ ============ ============
Flow final setup, SS                    +13.2        +37.5        +41.5
Flow final hold, FF                     -4.8         +8.6         +10.7
Sign-off setup, SS                      +25.8        +41.1        +41.5
Sign-off hold, FF                       +7.4         +4.1         +10.7
Sign-off plane bus setup, SS            +61.8        +62.8        +62.8
Delay cells of the routing ECO          881          974          1,139
Routed cells, without taps and fill     85,694       85,923       86,088
======================================= ============ ============ ============

All slacks in ps. The flow's final report and sign-off now read the same worst setup and hold to 0.1 ps.

Sign-off
--------

Result: SIGNOFF PASS, 27 checks passed; not applicable: lock (outside the project's folder), frozen, antenna, rebuilt, levels, faults, and record (the run wrote its figures to ``runs/signoff.csv``)::

  PASS  slack        36 of 36 items passed
        setup/func/SS         0.041503 ns, u_synthesis.outer_second_e[3][1] to u_synthesis.product_outer_second_f[3][13]
        output_setup/func/SS  0.062763 ns, gfx_plane_in[4] to gfx_plane_out[4]
        hold/func/FF          0.010743 ns, to u_synthesis.left_window[11][10] (SI)
  PASS  clocks       10 of 10 items passed
        port_skew/func/SS/clk 0.012754 ns (at most 0.04545), mean 0.3955; 0 of 118 port registers
  PASS  ir           2 of 2 items passed
        drop/VDD 1.1966 % (at most 2), 8.38 mV
  PASS  drc          3 of 3 items passed (258 rules, 0 violations)
  PASS  lvs          7 of 7 items passed
  PASS  goals        bench_line_cycles 16296 (at most 16296), bench_latency_cycles 49200 (at most 65184),
                     die_area_um2 1.2756e+05 (at most 1.276e+05)
  PASS  rtl          7 of 7 items passed; 326 of 71313 compare points rest on random runs (run 10: 164)
  PASS  mutants      28 of 30, and 20 of 20 in control logic
  SIGNOFF PASS stereo_rerender: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Power is 159.0 mW on the workload at TT, 132.8 mW of it in the SRAMs. The SRAM share, the slack of paths into and out of the SRAMs and the static drop rest on the SRAMs' typical-only views and their specification power, so they are estimates.

Own checks on the same layout: scan shift through all 16 chains (and the broken chain 5 rejected), the four-state reset check on RTL and netlist, the cost store bench (4 cycles, 15 banks) and ``TARGETS PASS`` (SLVT 4.9%, plane bus worst bit +62.7 ps on the flow's session, static drop 1.20% of the 1.5% block share).
