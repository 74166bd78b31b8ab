# Stereo baseline re-rendering engine

`stereo_rerender` takes a 1080p stereo pair as one valid-only video stream, finds the disparity of every left-eye pixel with a two-path semi-global matcher (16-bit census, 64 disparities, quarter-pixel fit, left-right check), and renders a new left and right view at a configured fraction of the camera baseline with 4-tap cubic interpolation and occlusion-aware blending. The output leaves in the input format exactly D cycles after the input, with every component within the video codes 4 to 1,019. D = 3L + 300 follows the line period setting L of a schedule packet, 49,200 cycles at the reset setting, so the block takes 1080p60 and 1080p50 sources at 1.1 GHz and at 1.25 GHz. It is one flat block on ASAP7 with 24 SRAMs in a 687 by 180 um strip, with 58 groups of spare cells. Release 1.9 closes one layout at 800 ps and signs the same netlist, DEF and GDS off at two speed grades.

![Routed layout of release 1.9 with the cells tinted by unit and the SRAMs drawn](doc/floorplan.png)

## Targets and results

Figures from the sign-off command on release 1.9's routed layout (DEF SHA-256 cc5fa2d17c1a..., run 79): run 81, `make signoff` from a clean clone of bc201e8 in the project's folder, which rebuilt the same DEF byte for byte and compared the lock, the frozen table and the record, and run 80, which renewed the record with the same figures. The steady-line power figures are run 82's, from the sign-off command's power check alone on the same layout. Power, drop and SRAM paths are estimates, because the SRAMs have typical-only views.

| Target | 1.1 GHz (specification) | 1.25 GHz grade | Release 1.9 at 1.1 GHz | Release 1.9 at 1.25 GHz |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 909 ps, setup at least +40 ps | 800 ps, setup met | +60.3 ps (plane bus) | +39.3 ps (plane bus) |
| Hold | at FF at least +7.565 ps | as at 1.1 GHz | +8.6 ps at FF, +24.7 ps at SS | the same |
| Placed setup slack, ideal clock | no worse than -45 ps | no worse than -40 ps | | -25.9 ps (plane bus), registers +6.8 ps (run 79) |
| Port skew in func at SS | 5% of the period | 5% of the period | 7.3 of 45.5 ps | 7.3 of 40 ps |
| Pins and outline | release 1.1's | release 1.1's | 0 changes (frozen table), die 127,564 um2 | the same |
| Pixel in to pixel out | constant, at most four line periods (65,184 cycles at the reset setting) | as at 1.1 GHz | 49,200 cycles on every beat of the workload; 3L + 300 on every beat of the setting's runs | the same |
| Line period of the sustained workload | 16,296 cycles | 16,296 cycles | 16,296, every beat correct | the same |
| Cost store read latency | 4 cycles, every bank | as at 1.1 GHz | 4 cycles, all 15 banks | the same layout |
| Cells | planned size = first synthesized count | as at 1.1 GHz | 66,378 synthesized (the planned size), 88,688 placed with 812 spares | the same layout |
| Standard cell area with the spares | at most 15,300 um2 | at most 15,300 um2 | 14,892.9 um2 | 14,892.9 um2 |
| Power on the workload at TT | at most 120 mW | at most 120 mW | 87.10 mW; 100.11 mW in its steady lines (run 82) | 98.53 mW; 113.32 mW in its steady lines (run 82) |
| Standard cell power | at most 24.6 mW | at most 28.0 mW | 24.14 mW over the workload run; 36.09 mW in its steady lines (run 82) | 27.38 mW over the workload run; 40.96 mW in its steady lines (run 82) |
| SLVT share | at most 35% | at most 35% | 13.1% (11,589 of 88,688 cells) | the same layout |
| Static IR drop | at most 2% | at most 2% | 0.93% | 1.05% |
| Router violations, DRC, LVS | none | none | 0, 0, pass | 0, 0, pass |
| Coverage, mutants | 90%, 85% | as at 1.1 GHz | 99.4% of lines, 98.8% of branches, 26 of 30 and 19 of 20 in control (run 81); the project's own 79 mutants: 60 caught, 17 accepted with reasons read from the RTL, 2 open (run 81) | the same |
| Timing models against sign-off | within 5 ps | within 5 ps | 198 of 198 group slacks, largest difference 1.2 ps (run 81) | 198 of 198, largest 1.2 ps (run 81) |

## Status

Release 1.9 is commit **2135fec**, and its figures come from commit bc201e8, whose layout and sign-off inputs it keeps. A clean clone of bc201e8 in the project's folder rebuilt the routed DEF byte for byte and ran `make signoff SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=6` (run 81). Its 1.25 GHz run gave SIGNOFF PASS (30 checks). Its 1.1 GHz run was stopped by the kernel when the machine ran out of memory, because CI and two power runs went on beside the two sign-off runs. It ran again alone in the same clone with the same command and gave SIGNOFF PASS (31 checks, the three planted faults caught). Both compared the lock, the frozen table and the record. The rest of the `signoff` recipe then ran in the same clone and order: the views, `make layout-checks` and `make grade-checks` at both grades passed, and the sign-off verdict script gave PASS for both reports. The design is **signed off** as release 1.9 at both grades. `make release` was not run. Commits after bc201e8 add documents, run records, pictures, the spare table and `signoff/pending`, whose row is the project's own and which sign-off does not judge. None of them changes an input of the layout.

Closed in release 1.9: a row later than 48j + 890 no longer holds back the rows after it. Its fillers without a gap code leave 7 cycles after the beat before them, and every later row of its frame leaves exactly D after it arrived (`late_tail`, `late_tail_300`, `late_tail_310`). In a frame that starts earlier than a fall of D allows, a row in which the FIFO discarded a pixel event sends every beat up to the one before that event, in order and none before its D, and stops there (`setting_early_discard`, `setting_early_discard_kept`). Release 1.8 sent every row after the far-late one hundreds of cycles late, and lost the early row's pixels before the discarded event when they had lost their gap codes (runs 78 and 79). The 9-cycle bound on pixels without a gap code now acts only in late mode, the FIFO keeps the position of a row's first discarded event, and a second assertion of the design checks that outside late mode no due event waits for the row before it (*Specification*, Output timing). The five cases fail on release 1.8's RTL, pass on release 1.9's and run in CI. Earlier releases' closed items are in `doc/releases.rst`.

Open:
- **Two mutants of the early-frame logic survive without a reason.** `coded_exact` (a coded pixel whose time has passed never leaves) and `pending_off` (the view side does not count a row switch or fillers still due as pixels on their way) survive every case. They need a row whose next pixel is not yet in the view side's output queue when its time comes, and no input found gives that (runs 74 and 75). `make mutants-setting` therefore fails (60 of 79 caught, 17 accepted, 2 open, run 81); it is not in CI and has a row in `signoff/pending`. The 17 accepted mutants rest on reasons read from the RTL, not on a formal proof, and no formal check covers the new control. Two of them are survivors of the sign-off command's own draw on release 1.8 (a bit of the path minimum, which never exceeds 16, and the schedule count's reset value), and the third, the line store's flush, is caught by `line_end_missing` (run 76). The draw on release 1.9 left one more, `due_late` with a bit held at 1, which `late_tail` catches (run 81).
- Weaknesses of the early-frame handling found by reasoning and listed in `doc/verification.rst`. The design's two assertions on output times are off in late mode, from a late event until both sides are idle. The early cases judge order and earliest time, not how fast a wait shrinks. Only three points of the far-late row's failing range are run (`late_tail`, `late_tail_300`, `late_tail_310`), all at full width and the reset setting.
- Scan patterns for the new chains: the project has no pattern generator, and `make check-scan` simulates the shift only.
- The 74.25 MHz 1080p24, 25 and 30 rasters are outside the setting's range (Specification, Line period setting).
- The sign-off bench takes short raster cases; the full 60 and 50 Hz raster cases with their vertical blanking run in CI with the simulator (run 52), and the full 59.94 Hz rasters in `make four-state-raster-5994`, outside CI (run 61).
- The flow times the video outputs more strictly than sign-off, on the safe side: on release 1.6's layout by 44.0 ps (setup) and 46.1 ps (hold) at SS at 800 ps. Run 62 traced it to the reference register's arrival, which the flow takes from the other side of the derates; budgets on the ideal edge after the tree, as for the plane bus, would bring the flow within 1.5 ps. This layout keeps the flow's budgets and was not measured again. The timing models carry no power data.
- **Standard cell power in steady traffic is above the release goals.** Sign-off judges power over the whole five-row workload, whose ramp and drain weigh more than half of it. Within its two steady lines the standard cells draw 40.96 mW at 1.25 GHz (goal 28.0) and 36.09 mW at 1.1 GHz (goal 24.6); total power stays under 120 mW (113.32 mW at most, run 82). Over the whole run they draw 27.38 and 24.14 mW, 0.62 and 0.46 mW under the goals (run 80). The goals are met as the sign-off configuration measures them, so nothing is pending for them; a steady power window or a longer workload would make the release miss both.
- The sign-off bench's runs do not reach nine branches, six of them in release 1.8's logic of early frames (the give-up of rows older than the claimed one, a claim whose line start is its row's last beat, the oldest row's age at its ceiling, the late mode's start, the code count of a short cut-off tail), so branch coverage stays at 98.8%. Every branch that release 1.9 added is reached (run 81). The project's early-frame and line-end cases run in four states in CI, but the simulator counts no coverage there, so their reach of these branches was not measured.
- `make release`, the run with the release bars, was not run on release 1.9, and the integration notes keep release 1.6's figures for the flow's timing of the video outputs and the views' bad cases.
- Known weaknesses of the benches are listed in `doc/verification.rst`; earlier releases' open items are in `doc/releases.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | everything CI runs (21 minutes on a clean clone of 710d6d4 with an empty HOME; 28 minutes on bc201e8 beside two sign-off runs): bench, coverage and mutants through the sign-off command, the model self-test, the committed cases, unit benches, synthesis and placement at 800 ps, equivalence, early sign-off of both grades, the floorplan and placed-slack checks, the reset check, and the four-state and two-state runs with their bad cases |
| `make signoff` | layout to GDS, release 1.1's layout for the frozen table, the sign-off command in full on both configurations one after the other (`SIGNOFF_JOBS`, default 12; about 50 to 60 minutes a run and 20 GB), then the views from the runs, `make layout-checks` and `make grade-checks` at each grade. `SIGNOFF_SIDE_BY_SIDE=1` runs the two side by side, 10 minutes apart; it needs about 35 GB free, so run nothing heavy beside it (in run 81 a CI run beside the two ran the machine out of memory and the kernel stopped the 1.1 GHz run) |
| `make release` | both configurations with the release bars, in the same way |
| `make views GRADE=1250` (or `1100`) | GDS, LEF, Liberty per corner and mode, netlist, SPEF, hand-off constraints per mode and corner and pin order, after the grade's sign-off run |
| `make four-state-setting`, `make setting-misses`, `make mutants-setting` | the setting's fifty-one cases in four and two states; the listed misses of the RTL (none for release 1.9); the 79 mutants of the setting's logic, its early-frame handling and the sign-off draws' survivors |
| `python3 model/make_cases.py` | writes the bench cases in `tests/cases/` from the reference model |

Every project check has a `-bad` target that shows it failing on a bad input. CI runs `.ci/run`, which calls `make ci`. `build/` may be a link to a folder elsewhere. Release 1.9 is a new layout, so main holds no ECO stage. The metal-only ECOs of releases 1.2 and 1.4 run at their own commits, cbe3fe9 and b8be646 (`doc/releases.rst`), outside the build and CI.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence tools in `tools/README.rst` with their versions and the step each runs, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, OpenSTA, Verilator, KLayout, and Python 3 with NumPy.

## Documents

- `doc/specification.rst`: algorithms, line schedule and its setting, memories, latency, clocking, floorplan, power, sizes and the 1.25 GHz grade
- `doc/interface.rst`: ports, configuration and schedule packets, reset, output codes and where requests meet
- `doc/design_review.rst`: review findings with their fixes and covering runs (release 1.6: V1 to V10)
- `doc/verification.rst`: the model, the bench and its runs, four-state runs, mutants
- `doc/integration.rst`: notes for the chip top at both grades
- `doc/bus_plan.rst`, `doc/bus_tables.rst`, `doc/bus_tables_1250.rst`, `doc/spare_cells.rst`: buses and spare cells (tables generated)
- `doc/releases.rst`: releases 1.0 to 1.9, their figures, limits, open items and how to rebuild each
- `runs/`: the runs table, the sign-off record and a record of each deciding run (release 1.9: runs 78 to 82)
