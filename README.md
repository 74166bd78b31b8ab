# Stereo baseline re-rendering engine

`stereo_rerender` takes a 1080p stereo pair as one valid-only video stream, finds the disparity of every left-eye pixel with a two-path semi-global matcher (16-bit census, 64 disparities, quarter-pixel fit, left-right check), and renders a new left and right view at a configured fraction of the camera baseline with 4-tap cubic interpolation and occlusion-aware blending. The output leaves in the input format exactly D cycles after the input, with every component within the video codes 4 to 1,019. D = 3L + 300 follows the line period setting L of a schedule packet, 49,200 cycles at the reset setting, so the block takes 1080p60 and 1080p50 sources at 1.1 GHz and at 1.25 GHz. It is one flat block on ASAP7 with 24 SRAMs in a 687 by 180 um strip, with 58 groups of spare cells. Release 1.7 closes one layout at 800 ps and signs the same netlist, DEF and GDS off at two speed grades.

![Routed layout of release 1.7 with the cells tinted by unit and the SRAMs drawn](doc/floorplan.png)

## Targets and results

Figures from the sign-off command on release 1.7's routed layout (DEF SHA-256 87c1da8be5b2..., run 65): run 67, `make signoff` from a clean clone of eae2ee2, which rebuilt the same DEF byte for byte and compared the lock, the frozen table and the record, and run 66, which renewed the record with the same figures. The steady-line power figures are run 66's, from the sign-off command's power check alone on the same layout. Power, drop and SRAM paths are estimates, because the SRAMs have typical-only views.

| Target | 1.1 GHz (specification) | 1.25 GHz grade | Release 1.7 at 1.1 GHz | Release 1.7 at 1.25 GHz |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 909 ps, setup at least +40 ps | 800 ps, setup met | +57.9 ps (plane bus), other paths +160.7 ps | +37.0 ps (plane bus), registers +53.6 ps |
| Hold | at FF at least +7.565 ps | as at 1.1 GHz | +8.7 ps at FF, +19.9 ps at SS | the same |
| Placed setup slack, ideal clock | no worse than -45 ps | no worse than -40 ps | | -25.9 ps (plane bus), registers +68.6 ps (run 65) |
| Port skew in func at SS | 5% of the period | 5% of the period | 24.8 of 45.5 ps | 24.8 of 40 ps |
| Pins and outline | release 1.1's | release 1.1's | 0 changes (frozen table), die 127,564 um2 | the same |
| Pixel in to pixel out | constant, at most four line periods (65,184 cycles at the reset setting) | as at 1.1 GHz | 49,200 cycles on every beat of the workload; 3L + 300 on every beat of the setting's runs | the same |
| Line period of the sustained workload | 16,296 cycles | 16,296 cycles | 16,296, every beat correct | the same |
| Cost store read latency | 4 cycles, every bank | as at 1.1 GHz | 4 cycles, all 15 banks | the same layout |
| Cells | planned size = first synthesized count | as at 1.1 GHz | 64,900 synthesized (the planned size), 90,242 placed with 812 spares | the same layout |
| Standard cell area with the spares | at most 15,300 um2 | at most 15,300 um2 | 14,979.5 um2 | 14,979.5 um2 |
| Power on the workload at TT | at most 120 mW | at most 120 mW | 86.31 mW; 99.40 mW in its steady lines (run 66) | 97.63 mW; 112.50 mW in its steady lines (run 66) |
| Standard cell power | at most 24.6 mW | at most 28.0 mW | 23.35 mW over the workload run; 35.37 mW in its steady lines (run 66) | 26.48 mW over the workload run; 40.14 mW in its steady lines (run 66) |
| SLVT share | at most 35% | at most 35% | 11.7% | the same layout |
| Static IR drop | at most 2% | at most 2% | 1.04% | 1.19% |
| Router violations, DRC, LVS | none | none | 0, 0, pass | 0, 0, pass |
| Coverage, mutants | 90%, 85% | as at 1.1 GHz | 98.8% of lines, 98.8% of branches, 28 of 30 and 20 of 20 in control (run 67); the setting's own 52 mutants: 37 caught, 15 accepted with reasons read from the RTL (run 65) | the same |
| Timing models against sign-off | within 5 ps | within 5 ps | 198 of 198 group slacks, largest difference 0.9 ps (run 67) | 198 of 198, largest 0.9 ps (run 67) |

## Status

Release 1.7 is commit **c132f80**, and its figures come from commit eae2ee2, whose layout and sign-off inputs it keeps. A clean clone of eae2ee2 rebuilt the routed DEF byte for byte and ran `make signoff SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=7` (run 67). Its sign-off runs gave SIGNOFF PASS at 1.25 GHz (29 checks) and at 1.1 GHz (30 checks, the three planted faults caught), with the frozen table and the record compared. The clone lay outside the project's folder, where the lock reads N/A, so both runs were repeated in the project's folder on the same layout (run 68): SIGNOFF PASS at 1.25 GHz (30 checks) and at 1.1 GHz (31 checks) with the lock, the frozen table and the record compared, and the same figures. Run 67's layout checks passed. Its grade checks stopped on three paths of the line period setting that the bus tables had no rule for, and passed at both grades once commit 76aa8cd added the rule. The design is **signed off** as release 1.7 at both grades by `make signoff`. `make release` was not run. Commits after eae2ee2 change documents, run records, the bus tables' rule and `signoff/pending`, whose row is the project's own and which sign-off does not judge. None of them changes an input of the layout.

Closed in release 1.7: a frame that starts earlier than a fall of D allows keeps every beat while at most two of its rows wait for the first line start, where release 1.6 lost its first row (`setting_early_far` and the cases of run 64 pass); a row whose last beat lacks `vin_line_end` leaves every beat at its time with its own line end (run 65); the FIFO's boundary and five outcomes that the specification left open or stated twice are settled in the specification and the interface; the sign-off record renewed (run 66). Earlier releases' closed items are in `doc/releases.rst`.

Open:
- **Listed misses of the RTL.** A frame that starts so early after a fall of D that three of its rows reach the view side before its first line start leaves, or that its first row has not left by the view side's second tick after its own, loses most of its beats, where Specification, Where the setting meets traffic, wants every beat in order and none before its D. After a fall from 98,601 to 49,200 cycles, frames 45,000 cycles early with rows of 100 pixels and 25,000 cycles early with rows of 1,920 pixels fail, while frames 30,000 and 15,000 cycles early pass (run 65). Frames 21,577 to 45,000 cycles early after falls from 81,432 to 98,601, with rows of 69 to 1,920 pixels, fail too, and after such a frame both later frames of `setting_early_later` send their line starts alone (run 69). A frame of 22 rows of 1,920 pixels 45,000 cycles early, and frames of 200-pixel rows with timestamped pixels and a packet inside a row 40,000 and 30,000 cycles early after falls from 98,601 and 81,432, fail as well, and all three pass on the output timing under change (run 70). The ten cases are run by `make setting-misses`, not in CI, and have a row in `signoff/pending`. Mending them needs more waiting rows in the output side and a view side that keeps the unissued pixels of several cut-off rows with their gap codes.
- Scan patterns for the new chains: the project has no pattern generator, and `make check-scan` simulates the shift only.
- The 74.25 MHz 1080p24, 25 and 30 rasters are outside the setting's range (Specification, Line period setting).
- The 15 accepted mutants of the setting's logic rest on reasons read from the RTL, not on a formal proof, and `make mutants-setting` (4 minutes) is not in CI. No mutant was planted in release 1.7's new control logic (run 65).
- The sign-off bench takes short raster cases; the full 60 and 50 Hz raster cases with their vertical blanking run in CI with the simulator (run 52), and the full 59.94 Hz rasters in `make four-state-raster-5994`, outside CI (run 61).
- The flow times the video outputs more strictly than sign-off, on the safe side: on release 1.6's layout by 44.0 ps (setup) and 46.1 ps (hold) at SS at 800 ps. Run 62 traced it to the reference register's arrival, which the flow takes from the other side of the derates; budgets on the ideal edge after the tree, as for the plane bus, would bring the flow within 1.5 ps. This layout keeps the flow's budgets and was not measured again. The timing models carry no power data.
- **Standard cell power in steady traffic is above the release goals.** Sign-off judges power over the whole five-row workload, whose ramp and drain weigh more than half of it. Within its two steady lines the standard cells draw 40.14 mW at 1.25 GHz (goal 28.0) and 35.37 mW at 1.1 GHz (goal 24.6); total power stays under 120 mW (112.50 mW at most). The goals are met as the sign-off configuration measures them, so nothing is pending for them; a steady power window or a longer workload would make release 1.7 miss both (run 66).
- The sign-off bench's runs do not reach nine branches of release 1.7's new logic (the second waiting row, the skipped line starts, the part word's write), so coverage fell to 98.8%. The project's early-frame and line-end cases reach them in four states in CI, but the simulator counts no coverage there (run 67).
- `make release`, the run with the release bars, was not run on release 1.7, and the integration notes keep release 1.6's figures for the flow's timing of the video outputs and the views' bad cases (run 67).
- Known weaknesses of the benches are listed in `doc/verification.rst`; earlier releases' open items are in `doc/releases.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | everything CI runs (22 minutes on a clean clone of c75f4ab with an empty HOME; 19 minutes on ea335ea): bench, coverage and mutants through the sign-off command, the model self-test, the committed cases, unit benches, synthesis and placement at 800 ps, equivalence, early sign-off of both grades, the floorplan and placed-slack checks, the reset check, and the four-state and two-state runs with their bad cases |
| `make signoff` | layout to GDS, release 1.1's layout for the frozen table, the sign-off command in full on both configurations one after the other (`SIGNOFF_JOBS`, default 12; about 50 to 60 minutes a run and 20 GB), then the views from the runs, `make layout-checks` and `make grade-checks` at each grade. `SIGNOFF_SIDE_BY_SIDE=1` runs the two side by side, 10 minutes apart; it needs about 35 GB free |
| `make release` | both configurations with the release bars, in the same way |
| `make views GRADE=1250` (or `1100`) | GDS, LEF, Liberty per corner and mode, netlist, SPEF, hand-off constraints per mode and corner and pin order, after the grade's sign-off run |
| `make four-state-setting`, `make setting-misses`, `make mutants-setting` | the setting's thirty-two cases in four and two states; the ten listed misses of the RTL; the 52 mutants of the setting's logic |
| `python3 model/make_cases.py` | writes the bench cases in `tests/cases/` from the reference model |

Every project check has a `-bad` target that shows it failing on a bad input. CI runs `.ci/run`, which calls `make ci`. `build/` may be a link to a folder elsewhere. Release 1.7 is a new layout, so main holds no ECO stage. The metal-only ECOs of releases 1.2 and 1.4 run at their own commits, cbe3fe9 and b8be646 (`doc/releases.rst`), outside the build and CI.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence tools in `tools/README.rst` with their versions and the step each runs, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, OpenSTA, Verilator, KLayout, and Python 3 with NumPy.

## Documents

- `doc/specification.rst`: algorithms, line schedule and its setting, memories, latency, clocking, floorplan, power, sizes and the 1.25 GHz grade
- `doc/interface.rst`: ports, configuration and schedule packets, reset, output codes and where requests meet
- `doc/design_review.rst`: review findings with their fixes and covering runs (release 1.6: V1 to V10)
- `doc/verification.rst`: the model, the bench and its runs, four-state runs, mutants
- `doc/integration.rst`: notes for the chip top at both grades
- `doc/bus_plan.rst`, `doc/bus_tables.rst`, `doc/bus_tables_1250.rst`, `doc/spare_cells.rst`: buses and spare cells (tables generated)
- `doc/releases.rst`: releases 1.0 to 1.7, their figures, limits, open items and how to rebuild each
- `runs/`: the runs table, the sign-off record and a record of each deciding run (release 1.7: runs 64 to 68)
