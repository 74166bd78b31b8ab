# Stereo baseline re-rendering engine

`stereo_rerender` takes a 1080p60 stereo pair as one valid-only video stream, finds the disparity of every left-eye pixel with a two-path semi-global matcher (16-bit census, 64 disparities, left-to-right and right-to-left path recursion, quarter-pixel fit, left-right check), and renders a new left and right view at a configured fraction of the camera baseline with 4-tap polyphase cubic interpolation and occlusion-aware blending. The output leaves in the input format exactly 49,200 cycles after the input. It is one flat block on ASAP7 at 1.1 GHz (909 ps) with 24 SRAM macros, placed as a 687 by 180 um strip.

![Routed layout](doc/layout.png)

## Targets and results

Figures are from run 08 (`runs/08_route_eco_signoff.rst`) on the layout built from commit 8396b76, whose RTL, constraints and flow settings are those of this commit. Timing is the sign-off command's, on its own extraction, in every mode and corner, except where the table names the flow or a project check.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 909 ps | setup slack +25.8 ps (func), +1,880.8 ps (scan shift) | sign-off slack, run 08 |
| Hold, FF and SS | 8 ps uncertainty | +7.4 ps at FF, +27.3 ps at SS | sign-off slack, run 08 |
| Placed setup slack at SS | no worse than -45 ps | -4.9 ps (TNS -274 ps, plane bus outputs) | flow, placement stage; `make check-placed-timing`, run 07 |
| Port budgets in and out, plane bus 364/364 ps | met | plane bus worst bit +9.4 ps (R10); port skew 31.1 ps of 45 ps | sign-off slack and clocks, `make check-targets`, run 08 |
| SLVT share | at most 35% | 6.4% (5,521 of 85,694 cells) | `make check-targets`, run 08 |
| Static IR drop | at most 2% (block share 1.5%) | 1.20% (8.4 mV) | sign-off ir, run 08 |
| Line period of the sustained workload | at most 16,296 cycles | 16,296, every beat correct | bench, goal `bench_line_cycles` |
| Pixel in to pixel out | constant, at most 65,184 cycles | 49,200 on every beat | bench, goal `bench_latency_cycles` |
| Cost store read latency | equal for all banks, at most 4 | 4 cycles, all 15 banks | `make cost-store-bench` |
| Utilization at the outline | 52% | 52.0% (55.5% routed, sign-off's figure) | `make check-targets`, sign-off size, run 08 |
| Cells | estimate 48,000, ceiling 96,000 | 63,290 synthesized, 85,694 placed and routed | sign-off size, run 08 |
| Router violations, DRC, LVS | none | 0, 0, pass | sign-off routing, drc, lvs, run 08 |
| Power (workload activity) | none | 159.0 mW, 132.8 mW of it in the SRAMs | sign-off power, run 08 |

## Status

The design is **signed off**: run 08 of the sign-off command on the layout of commit 8396b76 gave SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable, record because the run wrote its figures into `runs/signoff.csv`, which is committed). The project's own checks passed on the same layout: scan shift through all 16 chains, the four-state reset check, the cost store bench and the target check. Run 09 (`runs/09_clean_rebuild.rst`) rebuilt the layout in a clean clone: the same routed DEF, and SIGNOFF PASS again with the record check comparing its figures with `runs/signoff.csv` (16 of 16). CI (`.ci/run` in a clean clone, empty HOME) passed on commit 6b1e277 in about 7 minutes. Commits after 8396b76 change only documents, run records, `runs/signoff.csv` and the floorplan check, which now follows scan chains through the delay buffers that the placement repair puts into some of them.

Closed: the full-size RTL, its bench against the bit-exact model (ten runs, every beat), coverage (99.1% of lines, 98.6% of branches), mutants (28 of 30 and 20 of 20 in control logic; the two survivors are listed in `doc/verification.rst`), equivalence, four-state reset, scan shift through all 16 chains, placed setup slack (-4.9 ps against -45 ps, after a setup repair at placement), every check of the sign-off command, the hand-off views and the bus plan.

Open: the 91 video port registers are on the common tree rather than a branch of their own (their skew passes at 31.1 ps against 45 ps, `doc/specification.rst`, Clock gating); the cell count is above the requirements' estimate (`runs/01_first_synthesis.rst`).

Layout flow: setup repair runs on the legalized placement (`flow/place_repair.tcl`), timing repair after the clock tree, and a scripted ECO stage after detailed routing (`flow/route_eco.tcl`) moves the cells at any router violation and routes their nets again, then repairs hold on the extracted routed layout. Run 07 (`runs/07_placement_repair.rst`) records why each was added.

RTL freeze: the RTL was last changed in commit c199e6f. The outline is derived from 52% utilization of the synthesized cell and macro area at a core height of 180.09 um, which gives a core of 687.4 by 180.1 um and a die of 691.7 by 184.4 um. From here on an RTL change needs a reason from a report, a review or a failing test.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | everything CI runs (about 9 minutes): bench, coverage and mutants through the sign-off command, the model self-test, the committed cases against the model, the cost store bench, synthesis and placement, equivalence, early sign-off, the floorplan check, the placed setup slack check, the four-state reset check |
| `make signoff` | rebuilds the layout to GDS and the views (about 4 minutes), runs the sign-off command in full (about 30 minutes with 12 jobs, over an hour with the 4 that it uses), then the scan shift, reset, cost store and target checks |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order in `build/flow/views/` |
| `make bus-figures`, `make check-targets`, `make check-scan` | the project's own layout checks |
| `python3 model/make_cases.py` | writes the bench cases in `tests/cases/` from the reference model |

CI runs `.ci/run`, which calls `make ci`. `build/` may be a link to a folder elsewhere.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence tools described in `tools/README.rst` with their versions, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, KLayout, and Python 3 with NumPy.

## Documents

- `doc/specification.rst`: the specification, with the algorithms bit for bit, the line schedule, the memories, the latency derivation, clocking, floorplan and power grid
- `doc/interface.rst`: ports, the configuration packet, reset, and the outcome wherever requests meet
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/verification.rst`: the model, the bench runs and the vector format
- `doc/bus_plan.rst`: every bus over 150 um with its routed slack per segment
- `doc/integration.rst`: notes for the chip top
- `runs/`: the runs table and a record of each deciding run
