# Stereo baseline re-rendering engine

`stereo_rerender` takes a 1080p60 stereo pair as one valid-only video stream, finds the disparity of every left-eye pixel with a two-path semi-global matcher (16-bit census, 64 disparities, left-to-right and right-to-left path recursion, quarter-pixel fit, left-right check), and renders a new left and right view at a configured fraction of the camera baseline with 4-tap polyphase cubic interpolation and occlusion-aware blending. The output leaves in the input format exactly 49,200 cycles after the input. It is one flat block on ASAP7 at 1.1 GHz (909 ps) with 24 SRAM macros, placed as a 687 by 180 um strip.

![Floorplan by unit: SRAM columns, unit regions and the M7 plane bus](doc/floorplan.png)

The picture is drawn from the routed DEF by `make unit-picture`; `doc/layout.png` (`make layout-picture`) shows the routing of M2 to M7.

## Targets and results

Figures are from run 11 (`runs/11_signoff_extraction.rst`), the sign-off of the layout built from the layout inputs of commit fd9d444. Those inputs are unchanged in release 1.0 (commit 352e44d), whose clean rebuild gave the same routed DEF and the same figures (runs 13 and 14). Timing is the sign-off command's, in every mode and corner, except where the table names the flow or a project check. Figures that rest on the SRAMs' typical-only views are estimates: slack on paths into and out of the SRAMs, the SRAMs' share of power, and the static drop, which takes the specification's macro power.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 909 ps | setup slack +41.5 ps (func), +1,881.8 ps (scan shift) | sign-off slack, run 11 |
| Hold, FF and SS | 8 ps uncertainty | +10.7 ps at FF, +27.2 ps at SS | sign-off slack, run 11 |
| Placed setup slack at SS | no worse than -45 ps | -4.9 ps (TNS -274 ps, plane bus outputs) | flow, placement stage; `make check-placed-timing`, runs 07 and 11 |
| Port budgets, plane bus 364/364 ps | met | plane bus worst bit +62.8 ps setup, +36.8 ps hold; port skew 12.8 ps of 45 ps in func | sign-off slack and clocks, run 11 |
| Outline | die area at most 127,600 um2 | 127,564 um2 (691.7 by 184.4 um) | sign-off goal `die_area_um2`, run 11 |
| SLVT share | at most 35% | 4.9% (4,180 of 86,088 cells) | `make check-targets`, run 11 |
| Static IR drop | at most 2% (block share 1.5%) | 1.20% (8.4 mV), estimate | sign-off ir, run 11 |
| Line period of the sustained workload | at most 16,296 cycles | 16,296, every beat correct | bench, goal `bench_line_cycles` |
| Pixel in to pixel out | constant, at most 65,184 cycles | 49,200 on every beat | bench, goal `bench_latency_cycles` |
| Cost store read latency | equal for all banks, at most 4 | 4 cycles, all 15 banks, at the cost store and in the whole design | `make cost-store-bench`, `make bank-latency` |
| Utilization at the outline | 52% | 52.0% (55.2% routed) | `make check-targets`, run 11 |
| Cells | estimate 48,000, ceiling 96,000 | 63,290 synthesized, 86,088 placed and routed | sign-off size, `make check-targets`, run 11 |
| Router violations, DRC, LVS | none | 0, 0, pass | sign-off routing, drc, lvs, run 11 |
| Power (workload activity) | none | 159.0 mW, 132.8 mW of it in the SRAMs (estimate) | sign-off power, run 11 |
| Timing models against sign-off | within a few ps | all 64 port group slacks within 5 ps (worst 4.3 ps, `vin_config` setup at SS) | `make views-check`, runs 12 and 13 |

## Status

The design is **signed off** and released as **v1.0** (tag `v1.0`, commit 352e44d). From a clean clone of that commit in the project's folder, `make signoff` gave SIGNOFF PASS with the lock and the record compared (run 13, `runs/13_clean_signoff.rst`: 29 checks passed; frozen, antenna, rebuilt, levels and faults not applicable), and the project's own checks all passed on the same build: scan shift through all 16 chains, the four-state reset check, the cost store bench, the bank latency run, the target check, the bus figures and the read-back of the views. The release run, `make release` (the sign-off command with `--release`), passed on the same build (run 14, `runs/14_release.rst`). Its routed DEF is byte for byte that of run 11, whose figures are in the table above and in `runs/signoff.csv`. Commits after 352e44d add only run records and this README.

Closed:
- the full-size RTL and its bench against the bit-exact model (ten runs, every beat); coverage 99.1% of lines and 98.6% of branches; mutants 28 of 30 and 20 of 20 in control logic (the two survivors are listed in `doc/verification.rst`); equivalence; the four-state reset check; scan shift through all 16 chains
- the bank read latency in a short-frame run of the whole design: `make bank-latency` prints one line per bank (`bank  0: latency 4 cycles, 96 reads` and so on for all 15), the end-to-end line (`end-to-end latency 49200 cycles on all 579 beats, top bench passed`) and `BANK LATENCY PASS` (`doc/verification.rst`)
- every check of the sign-off command, with the lock and the outline goal; the rtl check's retimed entry is narrowed to 50 registers whose array bits synthesis and the sign-off reader name differently (`signoff/stereo_rerender.toml`, run 13)
- flow and sign-off read the same timing: the plane bus budgets are set on the ideal clock edge after the tree, and the routed layout is extracted as sign-off extracts it, so the flow's final setup and hold equal sign-off's to 0.1 ps (runs 10 and 11)
- the video port registers on the common tree, now the specification's decision (Clock gating; review row R12)
- the bus plan from the routed database, and the hand-off views with their integration notes, read back within 5 ps of sign-off

Open: the cell count is above the requirements' estimate of 48,000 (63,290 synthesized at LANES = 8, its lowest value; `runs/01_first_synthesis.rst`). The video outputs are timed up to 58.6 ps more strictly in the flow than in sign-off, which errs on the safe side (`runs/10_plane_bus_correlation.rst`). The views are read back at SS and FF in mode `func` only: there is no typical-corner model, and scan shift is not read back (`runs/12_views_readback.rst`). Known weaknesses of the benches are listed in `doc/verification.rst`.

Layout flow: setup repair on the legalized placement (`flow/place_repair.tcl`), timing repair after the clock tree with the plane bus budgets on the ideal edge (`flow/plane_bus_budget.tcl`), and a routing ECO stage (`flow/route_eco.tcl`) that moves the cells at any router violation and repairs hold on the extracted routed layout. Extraction after routing runs in OpenROAD (`flow/extract.tcl`); `tools/README.rst` says which tool runs each step and why.

RTL freeze: the RTL was last changed in commit c199e6f. The outline is derived from 52% utilization of the synthesized cell and macro area at a core height of 180.09 um, which gives a core of 687.4 by 180.1 um and a die of 691.7 by 184.4 um. From here on an RTL change needs a reason from a report, a review or a failing test.

## Release 1.0

Release 1.0 is commit 352e44d, tag `v1.0`, signed off by the full sign-off command with the lock compared (run 13) and by its release run (run 14), both SIGNOFF PASS. It holds the RTL, constraints, flow, the project's checks and the documents; the GDS, LEF, Liberty models, netlist, SPEF, constraints and pin order are rebuilt from them. Rebuild and sign it off from a clean clone with `make signoff SIGNOFF_JOBS=12` and `make release SIGNOFF_JOBS=12` (about 45 minutes each; up to 36 GB). Open at release: the cell count above the requirements' estimate, and the limits of the views' read-back, as above.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | everything CI runs (about 9 minutes): bench, coverage and mutants through the sign-off command, the model self-test, the committed cases against the model, the cost store bench and the bank latency run, synthesis and placement, equivalence, early sign-off, the floorplan check, the placed setup slack check, the four-state reset check |
| `make signoff` | rebuilds the layout to GDS and the views (about 5 minutes), runs the sign-off command in full (about 36 minutes with 10 jobs; `SIGNOFF_JOBS`, default 4), then the scan shift, reset, cost store, bank latency, target, bus and views checks |
| `make release` | the sign-off command with its release bars, into `build/signoff_release/` |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order in `build/flow/views/` |
| `make views-check`, `make port-timing` | the views read back at a top against the sign-off run; the plane bus crossing, clock arrivals and port margins of a sign-off run |
| `make bus-tables` | the bus figures of the routed layout, written into `doc/bus_tables.rst` |
| `make check-targets`, `make check-scan`, `make bank-latency` | the project's own checks |
| `make unit-picture`, `make layout-picture` | the pictures in `doc/` |
| `python3 model/make_cases.py` | writes the bench cases in `tests/cases/` from the reference model |

CI runs `.ci/run`, which calls `make ci`. `build/` may be a link to a folder elsewhere. Each check of the project has a `-bad` target that shows it failing on a bad input.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence tools described in `tools/README.rst` with their versions, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, KLayout, and Python 3 with NumPy.

## Documents

- `doc/specification.rst`: the specification, with the algorithms bit for bit, the line schedule, the memories, the latency derivation, clocking, floorplan and power grid
- `doc/interface.rst`: ports, the configuration packet, reset, and the outcome wherever requests meet
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/verification.rst`: the model, the bench runs and the vector format
- `doc/bus_plan.rst`: every bus over 150 um with its layers and its routed setup and hold slack per segment, from the routed database (`doc/bus_tables.rst` is generated)
- `doc/integration.rst`: notes for the chip top
- `runs/`: the runs table and a record of each deciding run
