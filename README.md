# Stereo baseline re-rendering engine

`stereo_rerender` takes a 1080p stereo pair as one valid-only video stream, finds the disparity of every left-eye pixel with a two-path semi-global matcher (16-bit census, 64 disparities, quarter-pixel fit, left-right check), and renders a new left and right view at a configured fraction of the camera baseline with 4-tap cubic interpolation and occlusion-aware blending. The output leaves in the input format exactly D cycles after the input, with every component within the video codes 4 to 1,019. D = 3L + 300 follows the line period setting L of a schedule packet, 49,200 cycles at the reset setting, so the block takes 1080p60 and 1080p50 sources at 1.1 GHz and at 1.25 GHz. It is one flat block on ASAP7 with 24 SRAMs in a 687 by 180 um strip, with 58 groups of spare cells. Release 1.6 closes one layout at 800 ps and signs the same netlist, DEF and GDS off at two speed grades.

![Routed layout of release 1.6 with the cells tinted by unit and the SRAMs drawn](doc/floorplan.png)

## Targets and results

Figures from the sign-off command on release 1.6's routed layout (DEF SHA-256 e381f9a3b673..., which every commit from 00a2e1b on builds): runs 54 (1.25 GHz) and 55 (1.1 GHz) in the working build, run 56, a clean clone's `make signoff`, which rebuilt the same DEF, and run 57, `make release` on that build, which gave the same figures. The steady-line power figures are run 63's, from the sign-off command's power check alone on the same layout. Power, drop and SRAM paths are estimates, because the SRAMs have typical-only views.

| Target | 1.1 GHz (specification) | 1.25 GHz grade | Release 1.6 at 1.1 GHz | Release 1.6 at 1.25 GHz |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 909 ps, setup at least +40 ps | 800 ps, setup met | +67.3 ps (plane bus), registers +174.0 ps | +46.3 ps (plane bus), registers +65.0 ps |
| Hold | at FF at least +7.565 ps | as at 1.1 GHz | +8.2 ps at FF, +25.5 ps at SS | the same |
| Placed setup slack, ideal clock | no worse than -45 ps | no worse than -40 ps | | -25.9 ps (plane bus), registers +19.2 ps (run 53) |
| Port skew in func at SS | 5% of the period | 5% of the period | 17.9 of 45.5 ps | 17.9 of 40 ps |
| Pins and outline | release 1.1's | release 1.1's | 0 changes (frozen table), die 127,564 um2 | the same |
| Pixel in to pixel out | constant, at most four line periods (65,184 cycles at the reset setting) | as at 1.1 GHz | 49,200 cycles on every beat of the workload; 3L + 300 on every beat of the setting's runs | the same |
| Line period of the sustained workload | 16,296 cycles | 16,296 cycles | 16,296, every beat correct | the same |
| Cost store read latency | 4 cycles, every bank | as at 1.1 GHz | 4 cycles, all 15 banks | the same layout |
| Cells | planned size = first synthesized count | as at 1.1 GHz | 64,313 synthesized (the planned size), 87,754 placed with 812 spares | the same layout |
| Standard cell area with the spares | at most 15,300 um2 | at most 15,300 um2 | 14,860.3 um2 | 14,860.3 um2 |
| Power on the workload at TT | at most 120 mW | at most 120 mW | 87.19 mW; 100.60 mW in its steady lines (run 63) | 98.63 mW; 113.87 mW in its steady lines (run 63) |
| Standard cell power | at most 24.6 mW | at most 28.0 mW | 24.23 mW over the workload run; 36.58 mW in its steady lines (run 63) | 27.48 mW over the workload run; 41.51 mW in its steady lines (run 63) |
| SLVT share | at most 35% | at most 35% | 15.2% | the same layout |
| Static IR drop | at most 2% | at most 2% | 0.88% | 1.00% |
| Router violations, DRC, LVS | none | none | 0, 0, pass | 0, 0, pass |
| Coverage, mutants | 90%, 85% | as at 1.1 GHz | 99.6% of lines, 99.4% of branches, 28 of 30 and 20 of 20 in control (run 56); the setting's own 52 mutants: 37 caught, 15 accepted with reasons read from the RTL (run 60) | the same |
| Timing models against sign-off | within 5 ps | within 5 ps | 198 of 198 group slacks, largest difference 0.9 ps (run 59) | 198 of 198, largest 0.9 ps (run 59) |

## Status

Release 1.6 is commit **48bd4a8**. A clean clone of 309062b rebuilt the routed DEF byte for byte and started `make signoff SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=7`. Its two sign-off runs gave SIGNOFF PASS at 1.25 GHz (30 checks) and at 1.1 GHz (31 checks, the three planted faults caught), with the lock, the frozen table and the record compared. The clone was brought forward to 48bd4a8 while they ran, which changes no file that sign-off or the layout reads (only project checks, cases outside the sign-off bench, records and documents), and `make signoff` ran its views and project checks there (run 56): every project check passed at both grades, and the whole `make signoff` took 154 minutes. `make release` on the same build then gave SIGNOFF PASS with the release bars at both grades in 109 minutes (run 57). The design is **signed off** as release 1.6 at both grades. Commits after 48bd4a8 add tests, scripts, run records and documents (runs 57 and 60 to 63), and change no file of the layout.

Closed: the line period setting in the specification, interface and RTL, reviewed (V1 to V10 in `doc/design_review.rst`); the failing case on release 1.5 (run 50) and the setting's cases at both clocks in two and four states with their bad cases (run 52); one layout at 800 ps with every register path met before the tree (run 53); both grades' sign-off with every goal (runs 54, 55); hand-off constraints that a top reads without the sign-off command's files (run 51); `make signoff` one run after the other by default; the release run (run 57); cases of review V4, V5 and V7, which pass (run 61); every mutant of the setting's logic caught or accepted with a reason (run 60); the video outputs' stricter timing in the flow traced (run 62); power on raster traffic measured (run 63).

Open:
- Scan patterns for the new chains: the project has no pattern generator, and `make check-scan` simulates the shift only.
- The 74.25 MHz 1080p24, 25 and 30 rasters are outside the setting's range (Specification, Line period setting).
- A listed miss of release 1.6's RTL: a frame that starts 90 cycles or more earlier than a fall of D allows loses its first row, and its line start leaves with components of 0, where Specification, Where the setting meets traffic, wants every beat in order and every component within 4 to 1,019 (`setting_early_far`, `make setting-misses`, not in CI; found in run 60). The traffic breaks the rule on a smaller D, and the fix needs a new RTL release and layout. Six more cases show the loss at leads of 100 to 20,000 cycles and at full width (run 64).
- The 15 accepted mutants of the setting's logic rest on reasons read from the RTL, not on a formal proof, and `make mutants-setting` (5.5 minutes) is not in CI (run 60).
- The sign-off bench takes short raster cases; the full 60 and 50 Hz raster cases with their vertical blanking run in CI with the simulator (run 52), and the full 59.94 Hz rasters in `make four-state-raster-5994`, outside CI (run 61).
- The flow times the video outputs 44.0 ps (setup) and 46.1 ps (hold) more strictly than sign-off at SS at 800 ps, on the safe side. Run 62 traced it to the reference register's arrival, which the flow takes from the other side of the derates and shares only 18.3 ps of tree with the output registers; budgets on the ideal edge after the tree, as for the plane bus, would bring the flow within 1.5 ps in a later layout. The timing models carry no power data.
- **Standard cell power in steady traffic is above the release goals.** Sign-off judges power over the whole five-row workload, whose ramp and drain weigh more than half of it. Within its two steady lines the standard cells draw 41.51 mW at 1.25 GHz (goal 28.0) and 36.58 mW at 1.1 GHz (goal 24.6), and 36.66 and 35.52 mW on steady 1080p60 raster lines; total power stays under 120 mW (113.87 mW at most). The goals are met as the sign-off configuration measures them, so nothing is pending; a steady power window or a longer workload would make release 1.6 miss both (run 63).
- A listed miss of release 1.6's RTL: a row whose last beat lacks `vin_line_end` is legal input (Interface, Output beats), but its last beat leaves with `vout_line_end` high, and in four states the row loses its pixels (`line_end_missing`, `line_end_missing_full`, `line_end_missing_last`, `make setting-misses`, not in CI; run 64).
- Known weaknesses of the benches are listed in `doc/verification.rst`; earlier releases' open items are in `doc/releases.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | everything CI runs (25 minutes on a clean clone of 8bd9feb with an empty HOME): bench, coverage and mutants through the sign-off command, the model self-test, the committed cases, unit benches, synthesis and placement at 800 ps, equivalence, early sign-off of both grades, the floorplan and placed-slack checks, the reset check, and the four-state and two-state runs with their bad cases |
| `make signoff` | layout to GDS, release 1.1's layout for the frozen table, the sign-off command in full on both configurations one after the other (`SIGNOFF_JOBS`, default 12; about 50 to 60 minutes a run and 20 GB), then the views from the runs, `make layout-checks` and `make grade-checks` at each grade. `SIGNOFF_SIDE_BY_SIDE=1` runs the two side by side, 10 minutes apart; it needs about 35 GB free |
| `make release` | both configurations with the release bars, in the same way |
| `make views GRADE=1250` (or `1100`) | GDS, LEF, Liberty per corner and mode, netlist, SPEF, hand-off constraints per mode and corner and pin order, after the grade's sign-off run |
| `make four-state-setting`, `make mutants-setting` | the setting's nineteen cases in four and two states; the 52 mutants of the setting's logic |
| `python3 model/make_cases.py` | writes the bench cases in `tests/cases/` from the reference model |

Every project check has a `-bad` target that shows it failing on a bad input. CI runs `.ci/run`, which calls `make ci`. `build/` may be a link to a folder elsewhere.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence tools in `tools/README.rst` with their versions and the step each runs, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, OpenSTA, Verilator, KLayout, and Python 3 with NumPy.

## Documents

- `doc/specification.rst`: algorithms, line schedule and its setting, memories, latency, clocking, floorplan, power, sizes and the 1.25 GHz grade
- `doc/interface.rst`: ports, configuration and schedule packets, reset, output codes and where requests meet
- `doc/design_review.rst`: review findings with their fixes and covering runs (release 1.6: V1 to V10)
- `doc/verification.rst`: the model, the bench and its runs, four-state runs, mutants
- `doc/integration.rst`: notes for the chip top at both grades
- `doc/bus_plan.rst`, `doc/bus_tables.rst`, `doc/bus_tables_1250.rst`, `doc/spare_cells.rst`: buses and spare cells (tables generated)
- `doc/releases.rst`: releases 1.0 to 1.6, their figures, limits, open items and how to rebuild each
- `runs/`: the runs table, the sign-off record and a record of each deciding run (release 1.6: runs 50 to 64)
