# Stereo baseline re-rendering engine

`stereo_rerender` takes a 1080p60 stereo pair as one valid-only video stream, finds the disparity of every left-eye pixel with a two-path semi-global matcher (16-bit census, 64 disparities, left-to-right and right-to-left path recursion, quarter-pixel fit, left-right check), and renders a new left and right view at a configured fraction of the camera baseline with 4-tap polyphase cubic interpolation and occlusion-aware blending. The output leaves in the input format exactly 49,200 cycles after the input, with every pixel component within the display link's video codes 4 to 1,019. It is one flat block on ASAP7 with 24 SRAM macros, placed as a 687 by 180 um strip, with 58 groups of spare cells for metal-only changes. Release 1.5 closes one layout at 1.25 GHz (800 ps) and signs the same netlist, DEF and GDS off at two speed grades: 1.1 GHz against the specification's limits and 1.25 GHz against the grade's limits.

![Routed layout of release 1.5, M2 to M7](doc/layout.png)

## Targets and results

The figures are from sign-off runs 46 (1.25 GHz, `runs/46_signoff_1250.rst`) and 47 (1.1 GHz, `runs/47_signoff_1100.rst`) on release 1.5's routed layout, DEF SHA-256 5eb650594e54..., which commit 2cc5a6f builds. Run 48 rebuilt that DEF byte for byte from a clean clone and ran `make signoff` on it; its outcome is in the Status section. Timing is the sign-off command's in every mode and corner, except where the table names the flow or a project check. Figures that rest on the SRAMs' typical-only views are estimates: slack on paths into and out of the SRAMs, the SRAMs' share of power, and the static drop, which takes the limits' macro power.

| Target | Specification, 1.1 GHz | 1.25 GHz grade | Release 1.5 at 1.1 GHz (run 47) | Release 1.5 at 1.25 GHz (run 46) | Source |
|---|---|---|---|---|---|
| Clock, SS 0.63 V 100 C | 909 ps, setup at least +40 ps in func | 800 ps, setup met | +59.4 ps (func, plane bus bit 4), +1,878.4 ps (scan shift); registers +173.7 ps | +38.4 ps (func, plane bus bit 4), +1,878.4 ps (scan shift); registers +64.7 ps | sign-off slack, goal `setup_slack_func_SS_ns` |
| Hold, FF and SS | 8 ps uncertainty; at FF at least release 1.1's +7.565 ps | as at 1.1 GHz | +9.7 ps at FF, +23.0 ps at SS | +9.7 ps at FF (an SRAM data input), +23.0 ps at SS | sign-off slack, goal `hold_slack_func_FF_ns` |
| Placed setup slack at SS | no worse than -45 ps | no worse than -40 ps | the placement at 800 ps | -25.9 ps (plane bus, ideal clock), registers +1.0 ps (run 45) | flow, `make check-placed-timing` |
| Port budgets | in 364, out 409, plane bus 364/364 ps | in 320, out 360, plane bus 320/320 ps | plane bus +59.4 ps setup, +36.7 ps hold | plane bus +38.4 ps setup, +36.7 ps hold | sign-off slack |
| Port skew in func at SS | within 5% of the period | within 5% of the period | 16.9 of 45 ps | 16.9 of 40 ps | sign-off clocks |
| Pins and outline | release 1.1's | release 1.1's | ports, pin shapes, pin order and outline unchanged against release 1.1's DEF; die 127,564 um2 | as at 1.1 GHz | sign-off frozen, goal `die_area_um2` |
| Sample codes at the outputs | 4 to 1,019 on every pixel beat, fillers black | as at 1.1 GHz | every pixel beat of twelve runs, unspecified beats included | the same runs at 0.8 ns | bench (range and cut-off checks), three sign-off faults |
| SLVT share | at most 35% | at most 35% | 16.3% (13,870 of 85,195 cells) | the same layout | `make check-targets`, `make vt-share` |
| Static IR drop | at most 2% (block share 1.5%) | at most 2% with the grade's macro power | 0.73% (5.14 mV), estimate | 0.83% (5.84 mV), estimate | sign-off ir |
| Line period of the sustained workload | 16,296 cycles | 16,296 cycles | 16,296, every beat correct | 16,296, every beat correct | bench, goal `bench_line_cycles` |
| Pixel in to pixel out | constant, at most 65,184 cycles | as at 1.1 GHz | 49,200 on every beat | 49,200 on every beat | bench, goal `bench_latency_cycles` |
| Cost store read latency | 4 cycles on every bank | as at 1.1 GHz | 4 cycles, all 15 banks | 4 cycles, all 15 banks | `make cost-store-bench`, `make bank-latency` |
| Cells | planned size = first synthesized count; ceiling 96,000 | as at 1.1 GHz | 63,753 at the first synthesis at 800 ps (the planned size); 63,709 synthesized, 84,383 routed and 812 spares, 85,195 placed | the same layout | sign-off size, `make size-breakdown` |
| Spare cells | about 1% of the routed cells, outside the planned size | as at 1.1 GHz | 812 in 58 groups (72.7 um2), in place, tied and on the tree | the same layout | `make check-spares`, `doc/spare_cells.rst` |
| Standard cell area with the spares | release 1.5: at most 15,300 um2 | at most 15,300 um2 | 14,508.7 um2 | 14,508.7 um2 | sign-off goal `cell_area_um2` |
| Power on the workload at TT | at most 120 mW | at most 120 mW | 86.00 mW (estimate) | 97.28 mW (estimate) | sign-off power, goal `power_mw` |
| Standard cell power | release 1.5: at most 24.6 mW | at most 28.0 mW | 23.04 mW | 26.12 mW | sign-off goal `cell_power_mw` |
| Router violations, DRC, LVS | none | none | 0, 0, pass | 0, 0, pass | sign-off routing, drc, lvs |
| Coverage and mutants | at least 90% and 85% | as at 1.1 GHz | 99.6% of lines, 99.4% of branches; 28 of 30, 20 of 20 in control; three planted faults caught | 99.6% of lines, 99.4% of branches; 28 of 30, 20 of 20 in control | sign-off coverage, mutants |
| Port buffers at their pins | within 5 um | as at 1.1 GHz | every one of 124 ports, the farthest 3.86 um from its pin | the same layout | `make check-port-buffers` |
| Timing models against sign-off | within 5 ps | within 5 ps | 198 of 198 group slacks, the largest difference 0.9 ps | 198 of 198 group slacks, the largest difference 0.9 ps | `make views-check GRADE=...` |

The goals of 24.6 mW at 1.1 GHz, 28.0 mW at 1.25 GHz and 15,300 um2 replace release 1.1's 23.5 mW and 14,549 um2, because the faster grade spends area and power on speed (Specification, 1.25 GHz grade). Hold is the same layout's at both grades, and release 1.1's +7.565 ps at FF stays a goal at 1.1 GHz.

## Status

Release 1.5 is one layout for two speed grades. Its routed DEF (SHA-256 5eb650594e54...) gave SIGNOFF PASS at 1.25 GHz on `signoff/stereo_rerender_1250.toml` (run 46, 29 checks) and at 1.1 GHz on `signoff/stereo_rerender.toml` (run 47, 30 checks, the three planted faults caught), each with the lock and the frozen table against release 1.1's pins and outline, in the working build, with `--record`. Release 1.5 is commit **bcecaf1**. A clean clone, built from 2cc5a6f (the same layout inputs) and brought forward to bcecaf1, rebuilt the DEF byte for byte and ran `make signoff SIGNOFF_JOBS=6` end to end in 122 minutes: SIGNOFF PASS at both grades with the lock and the record compared (30 and 31 checks), and every project check at both grades with its bad case (run 48, `runs/48_clean_signoff_15.rst`). `make release` on the same build gave SIGNOFF PASS with the release bars at both grades (run 49, `runs/49_release_15.rst`). The design is **signed off** as release 1.5 at 1.25 GHz and at 1.1 GHz. Commits after bcecaf1 change only run records and documents.

Release 1.5 is a new base-layer layout of release 1.4's function, closed at 800 ps:
- release 1.4's guard of the row after a short row is in `rtl/`, and the bench's twelve runs take `late_short` in place of `late`
- the census takes the row itself as its row above after a tick without a row, so `short_internal` (review Q3) passes in four states (run 44, Specification, Video timing and the input window)
- synthesis and layout run at the grade's constraints (`constraints/func_1250.sdc`: 800 ps, 320 ps in, 360 ps out, 320 ps each way on the plane bus); `constraints/func.sdc` is release 1.3's file unchanged and signs off the same layout at 1.1 GHz
- the first synthesis at 800 ps counts 63,753 cells, the planned size; both placements met every register path before the tree, with the plane bus at -25.9 ps against the -40 ps limit, so no RTL change was needed for timing (run 45)
- SLVT goes to the clock tree, the plane bus edge buffers and the paths that synthesis and the setup repairs find short, 16.3% of the cells (`make vt-share`)
- the 58 spare groups, the port buffers at their pins, release 1.1's pins and outline and the routing ECO stage are as in release 1.3
- the goals of release 1.1 (23.5 mW, 14,549 um2) give way to 24.6 mW at 1.1 GHz, 28.0 mW at 1.25 GHz and 15,300 um2, because the faster grade spends area and power on speed; hold at FF keeps release 1.1's +7.565 ps
- the grade was reviewed from the requirements and the specification alone (`doc/design_review.rst`, T1 to T4)

Closed:
- the full-size RTL and its bench against the bit-exact model at both clocks (twelve runs, every beat, every pixel beat's range, filler beats), coverage 99.6% of lines and 99.4% of branches, mutants 28 of 30 and 20 of 20 in control logic with the two survivors that no test can catch (`doc/verification.rst`), equivalence of the routed layout, the four-state reset check, and the four-state and two-state runs of `limits`, `short`, the twelve bench runs and review Q3's `short_cut`, `short_internal` and `wide`
- every check of the sign-off command at both grades on one netlist, DEF and GDS, with the lock, the frozen table and the goals above
- the project's checks on the layout (`make layout-checks`): scan shift through 16 chains of 1,373 to 1,374 flops, reset, cost store bench, bank latency (49,200 cycles, 4-cycle reads on all 15 banks), pin contract, port buffers, spares, size breakdown, four-state runs; and at each grade (`make grade-checks`): targets, bus figures and the read-back of the views
- the hand-off views of both grades (`func` and `scan_shift` models at SS, TT and FF, an SDC for each grade), read back against each grade's sign-off run
- the bus tables at both periods (`doc/bus_tables.rst`, `doc/bus_tables_1250.rst`)

Open:
- Scan patterns must be generated for release 1.5's new chains. The project has no pattern generator, and `make check-scan` simulates the shift only.
- The grade keeps the line schedule in cycles, so at 1.25 GHz it takes sources whose lines are 16,296 or 16,297 cycles long (a 168.75 MHz pixel clock for the 2,200-clock 1080 raster). A 1080p60 source at 148.5 MHz breaks the line timer rule at 1.25 GHz, and the same layout serves it at 1.1 GHz (Specification, 1.25 GHz grade, Video cadence). A longer timer would move D above 49,200 cycles.
- `short_internal` runs its internal tick in the first frame after power-up only; a later frame, where the skipped ring slot may hold an earlier row's words, was not built (run 44).
- Review finding T1 was declined in part: release 1.1's cell power and area goals are replaced, as the release asks, rather than kept at 1.1 GHz (`doc/design_review.rst`).
- The flow times the video outputs more strictly than sign-off, which errs on the safe side (run 10); this was not measured again at 800 ps.
- The timing models carry no power data (`doc/integration.rst`).
- The bench's cut-off count and its comparison with the model's filler beats, and the first failing range run on release 1.2's RTL, were made by hand and no target repeats them (`doc/verification.rst`).
- Known weaknesses of the benches are listed in `doc/verification.rst`.

RTL freeze: the outline was fixed at release 1.0's RTL freeze by 52% utilization of its synthesized cell and macro area, a core of 687.4 by 180.1 um and a die of 691.7 by 184.4 um, and every release keeps it. Release 1.5's RTL is release 1.4's with its patch rolled in and one census change for a failing four-state run (run 44). A later RTL change needs a reason from a report, a review or a failing test.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | everything CI runs (16 minutes on a clean clone of 73fb1ed with an empty HOME, beside a sign-off run): bench, coverage and mutants through the sign-off command at 1.1 GHz and the bench at 1.25 GHz, the model self-test with its planted faults, the committed cases against the model, the cost store bench and the bank latency runs with their bad cases, synthesis and placement at 800 ps, equivalence, early sign-off of both configurations, the floorplan check, the placed setup slack check, the four-state reset check, and the four-state and two-state runs of `limits`, `short`, the twelve bench runs and review Q3's cases with their bad cases |
| `make signoff` | the layout to GDS, release 1.1's layout for the frozen table, the views of both grades, the sign-off command in full on `signoff/stereo_rerender_1250.toml` and `signoff/stereo_rerender.toml` side by side (`SIGNOFF_JOBS` each, default 4; 6 takes about 55 minutes and up to 40 GB), then `make layout-checks` and `make grade-checks` at each grade |
| `make release` | both configurations with the release bars, side by side, into `build/signoff_release_1250/` and `build/signoff_release_1100/` |
| `make layout-checks` | scan shift, reset, cost store bench, bank latency, pin contract, port buffers, spares, size breakdown and the four-state runs, with their bad cases where they have one |
| `make grade-checks GRADE=1250` (or `1100`) | targets, bus figures and the read-back of the views against that grade's sign-off run |
| `make views GRADE=1250` (or `1100`) | GDS, LEF, Liberty per corner and mode, netlist, SPEF, the grade's SDC and pin order in `build/flow/views_GRADE/` |
| `make vt-share` | LVT and SLVT counts after synthesis and each layout stage |
| `make four-state-cases`, `make four-state-bench`, `make four-state-short-row` | review Q3's cases, the twelve bench runs and the short case in four states and in two; each has a `-bad` target on a view side without release 1.4's guard |
| `make bus-tables GRADE=...` | the bus figures of the routed layout at the grade's period, written into `doc/bus_tables.rst` (1.1 GHz) or `doc/bus_tables_1250.rst` |
| `make release11-layout`, `make pin-contract-check` | release 1.1's routed layout from its commit; the committed pin contract against what the generator writes from it |
| `make check-spares`, `make spare-table`, `make spare-map`, `make check-port-buffers`, `make check-targets`, `make check-scan`, `make size-breakdown`, `make power-table`, `make port-timing` | the project's own checks and tables |
| `make unit-picture`, `make layout-picture` | the pictures in `doc/` |
| `python3 model/make_cases.py` | writes the bench cases in `tests/cases/` from the reference model |

CI runs `.ci/run`, which calls `make ci`. `build/` may be a link to a folder elsewhere. Each check of the project has a `-bad` target that shows it failing on a bad input.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence tools described in `tools/README.rst` with their versions and the step each runs, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, KLayout, and Python 3 with NumPy.

## Documents

- `doc/specification.rst`: the specification, with the algorithms bit for bit, the line schedule, the memories, the latency derivation, clocking, floorplan with the pin contract, port buffers and spare cells, power grid, power, sizes, and the 1.25 GHz grade's budgets, threshold voltages and video cadence
- `doc/interface.rst`: ports, the configuration packet, reset, the codes of every output beat, and the outcome wherever requests meet
- `doc/design_review.rst`: review findings and the test or run that covers each, release 1.5's as T1 to T4
- `doc/verification.rst`: the model, the bench runs, the bench's checks and faults, the four-state runs and the vector format
- `doc/integration.rst`: notes for the chip top at both grades
- `doc/bus_plan.rst`: every bus over 150 um with its layers and its routed setup and hold slack per segment at both grades (`doc/bus_tables.rst`, `doc/bus_tables_1250.rst`, generated)
- `doc/spare_cells.rst`: every spare cell of the routed layout (generated)
- `doc/releases.rst`: releases 1.0 to 1.5 by commit, with their figures, open items, sign-off configuration and limits, and how to rebuild each and read the result
- `runs/`: the runs table (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`) and a record of each deciding run; release 1.5 is runs 43 to 49
