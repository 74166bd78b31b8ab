# Stereo baseline re-rendering engine

`stereo_rerender` takes a 1080p60 stereo pair as one valid-only video stream, finds the disparity of every left-eye pixel with a two-path semi-global matcher (16-bit census, 64 disparities, left-to-right and right-to-left path recursion, quarter-pixel fit, left-right check), and renders a new left and right view at a configured fraction of the camera baseline with 4-tap polyphase cubic interpolation and occlusion-aware blending. The output leaves in the input format exactly 49,200 cycles after the input, with every pixel component within the display link's video codes 4 to 1,019. It is one flat block on ASAP7 at 1.1 GHz (909 ps) with 24 SRAM macros, placed as a 687 by 180 um strip, and it carries 58 groups of spare cells for metal-only changes. Release 1.4 is such a change: release 1.3's base layers with 33 spare cells rewired in metal to guard the row after a short row.

![Floorplan by unit: SRAM columns, unit regions and the M7 plane bus](doc/floorplan.png)

![Spare cells by region over the units](doc/spare_map.png)

The floorplan picture is drawn from release 1.3's routed DEF by `make unit-picture`, and the spare map from release 1.4's by `make eco-spare-map`, with the 33 spares that the ECO uses outlined in red. `doc/layout.png` (`make layout-picture`) shows release 1.3's routing of M2 to M7, `doc/eco_spares.png` (`make eco-picture`) the used spares and the 60 rerouted nets of release 1.4 beside the view side's registers, and `doc/spare_cells.rst` (`make eco-spare-table`) lists every spare cell with its place, the unit beside it and the net that it drives.

## Targets and results

Release 1.4 figures are from sign-off run 39 (`runs/39_signoff_14.rst`) on the ECO layout that commit 9aa9213 builds (routed DEF SHA-256 f9130aab6e57...), which runs 40 and 41 rebuilt byte for byte from clean clones of 9aa9213 and of the release commit b8be646. Release 1.3 figures are from sign-off run 33 (`runs/33_signoff_13.rst`) on the layout that commit a1a6178 builds, which run 34 rebuilt from a clean clone. Release 1.2 figures are from run 28, release 1.1 figures from run 22 and release 1.0 figures from run 11, each on the layout that its release commit rebuilds byte for byte. Timing is the sign-off command's, in every mode and corner, except where the table names the flow or a project check. Figures that rest on the SRAMs' typical-only views are estimates: slack on paths into and out of the SRAMs, the SRAMs' share of power, and the static drop, which takes the specification's macro power.

| Target | Limit | Release 1.0 (run 11) | Release 1.1 (run 22) | Release 1.2 (run 28) | Release 1.3 (run 33) | Release 1.4 (run 39) | Source |
|---|---|---|---|---|---|---|---|
| Clock, SS 0.63 V 100 C | 909 ps; 1.3: setup at least +40 ps in func | +41.5 ps (func), +1,881.8 ps (scan shift) | +60.7 ps (func), +1,879.7 ps (scan shift) | +7.5 ps (func, stage h behind the ECO's limit), +1,879.7 ps (scan shift) | +59.8 ps (func, plane bus bit 4), +1,878.8 ps (scan shift) | +59.8 ps (func), +1,878.8 ps (scan shift); `late` +200.5 ps after the ECO (run 38) | sign-off slack, goal `setup_slack_func_SS_ns` |
| Hold, FF and SS | 8 ps uncertainty; 1.3: at FF no worse than 1.1's +7.6 ps | +10.7 ps at FF, +27.2 ps at SS | +7.6 ps at FF, +24.8 ps at SS | +7.6 ps at FF, +24.8 ps at SS | +10.4 ps at FF, +27.4 ps at SS | +10.4 ps at FF, +27.4 ps at SS | sign-off slack, goal `hold_slack_func_FF_ns` |
| Placed setup slack at SS | no worse than -45 ps | -4.9 ps | -4.9 ps (TNS -272 ps) | release 1.1's placement | -4.9 ps (TNS -275 ps, plane bus) | release 1.3's placement | flow, `make check-placed-timing` |
| Port budgets, plane bus 364/364 ps | met | plane bus +62.8 / +36.8 ps; port skew 12.8 of 45 ps | plane bus +60.7 / +37.5 ps; port skew 17.7 of 45 ps | as release 1.1 | plane bus +59.8 / +36.8 ps; port skew 10.6 of 45 ps in func at SS | plane bus +59.8 / +36.9 ps; other ports as release 1.3 | sign-off slack and clocks |
| Pins and outline | 1.3: release 1.1's; 1.4: release 1.3's base layers | | | release 1.1's | ports, pin shapes, pin order and outline unchanged against release 1.1's DEF; die 127,564 um2 | ports, pins, pin order, outline, clock tree, placement and base layers unchanged against release 1.3's DEF; 0 cells added, removed, moved or resized; 60 nets rerouted (goal at most 80) | sign-off frozen, goal `die_area_um2` |
| Sample codes at the outputs | 1.2: 4 to 1,019 on specified beats; 1.3: on every pixel beat, fillers black | 0 to 1,023 | 0 to 1,023 | 4 to 1,019 on every specified beat; fillers 0 | 4 to 1,019 on every pixel beat of twelve runs, unspecified beats included; 41 filler beats a view, black | as release 1.3, on twelve runs with `late_short` in place of `late`; the row after a short row is guarded | bench (range and cut-off checks), runs `limits` and `late`, three sign-off faults |
| SLVT share | at most 35% | 4.9% | 6.5% | 6.6% | 7.6% (6,446 of 84,912 cells) | 7.6% (6,446 of 84,912 cells) | `make check-targets` |
| Static IR drop | at most 2% (block share 1.5%) | 1.20%, estimate | 1.13%, estimate | 1.13%, estimate | 1.01% (7.05 mV), estimate | 1.01% (7.05 mV), estimate | sign-off ir |
| Line period of the sustained workload | at most 16,296 cycles | 16,296 | 16,296 | 16,296 | 16,296, every beat correct | 16,296, every beat correct | bench, goal `bench_line_cycles` |
| Pixel in to pixel out | constant, at most 65,184 cycles | 49,200 | 49,200 | 49,200 | 49,200 on every beat | 49,200 on every beat | bench, goal `bench_latency_cycles` |
| Cost store read latency | equal for all banks, at most 4 | 4 cycles | 4 cycles | 4 cycles | 4 cycles, all 15 banks | 4 cycles, all 15 banks | `make cost-store-bench`, `make bank-latency` |
| Cells | requirements' estimate 48,000; planned size = synthesized count; ceiling 96,000 | 63,290 synthesized, 86,088 routed | 63,659 synthesized, 82,238 routed | 1.1's and 168 ECO cells, 82,406 routed | 63,657 synthesized (the planned size), 84,100 routed and 812 spares, 84,912 placed | 63,706 synthesized from the patched RTL; release 1.3's 84,912 placed cells | sign-off size, `make size-breakdown` |
| Spare cells | about 1% of the routed cells, outside the planned size | | | | 812 in 58 groups (72.7 um2), every one in place, tied and on the tree | 33 used by the ECO in 6 groups, 721 free besides the 58 tie cells | `make check-spares`, `doc/spare_cells.rst` |
| Standard cell area | no larger than 1.0's 14,549 um2; 1.3: spares included | 14,549 um2 | 14,390 um2 | 14,406 um2 | 14,389 um2, the spares' 72.7 um2 included | 14,389 um2 (no cell changed) | sign-off goal `cell_area_um2` |
| Router violations, DRC, LVS | none | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | sign-off routing, drc, lvs |
| Power on the workload at TT | 1.1 on: at most 120 mW | 159.0 mW (estimate) | 85.7 mW (estimate) | 85.7 mW (estimate) | 86.1 mW, 63.0 mW of it SRAM (estimate) | 86.1 mW, 63.0 mW of it SRAM (estimate) | sign-off power, goal `power_mw` |
| Standard cell power | 1.1 on: at most 23.5 mW | 26.2 mW | 22.7 mW | 22.8 mW | 23.12 mW | 23.12 mW | sign-off goal `cell_power_mw` |
| Port buffers at their pins | 1.3: within 5 um | | 63 inputs' buffers 22 to 24 um from the west edge | 60 ECO buffers at the pins | every one of 124 ports, the farthest 3.80 um from its pin | as release 1.3, farthest 3.80 um | `make check-port-buffers` |
| Timing models against sign-off | within 5 ps | 164 of 164 (run 15) | missed: 190 of 198; `vin_line_start`, `vin_frame_start` up to 5.9 ps (run 25) | 198 of 198, within 0.6 ps | 198 of 198 group slacks within 5 ps, the largest difference 0.8 ps | 198 of 198 group slacks within 5 ps, the largest difference 0.8 ps; the abstract is release 1.3's | `make views-check` |

## Status

The design is **signed off** as release 1.4, commit b8be646, a metal-only ECO on release 1.3's routed layout. From a clean clone of b8be646 in the project's folder, `make signoff` rebuilt release 1.3's layout (routed DEF SHA-256 0c4f31bc8740..., run 33's) and the ECO layout (f9130aab6e57..., run 39's) byte for byte, gave SIGNOFF PASS on `signoff/stereo_rerender_eco.toml` with the lock and the record compared, and passed every project check of `make eco-checks` on the ECO layout with its bad cases (run 41, `runs/41_clean_signoff_14.rst`: 30 checks passed; antenna, rebuilt, levels and faults not applicable). `make release` passed on the same build (run 42, `runs/42_release_14.rst`: SIGNOFF PASS with the release bars). Run 40, a clean clone of 9aa9213, gave the same SIGNOFF PASS and stopped in the project checks' size breakdown, which read the patched netlist's cell names; b8be646 gives it release 1.3's netlist and changes nothing else. Commits after b8be646 add only run records and this README.

Release 1.4 takes release 1.3's base layers as taped out and changes only metal:
- the view side loads the disparity groups of the row after a short row as zeros, as release 1.3 does for a pass-through row, so no control state takes a value from the line store words that the short row left out (Specification, Video timing and the input window); the RTL change is `eco/01_rtl_short_row.patch`, which make applies to a copy in `build/eco/src`
- the case `short` (a short row in the first frame after power-up) loses every row from the row after the short row in a four-state run of release 1.3's RTL and passes on the patched RTL in four states and in two from five starts (run 37, `make eco-four-state-short-row`, `make four-state-short-row-bad`)
- the sign-off bench allows twelve runs, so release 1.4's bench runs `late_short`, the `short` stimulus followed by the whole `late` stimulus, in place of `late`
- the ECO stage (`eco/short_row.tcl`, `make eco-layout`) checks that release 1.3's routed DEF hashes to run 33's, joins 33 spare cells of six groups into the guard of the `late` register by query, and routes the 60 changed nets again in metal; no cell is added, removed, moved or resized (`doc/eco.rst`, run 38)
- sign-off's frozen table compares the ECO layout with release 1.3's routed DEF: ports, pins, pin order, outline, clock tree, placement and base layers unchanged, 60 nets rerouted against a bound of 80
- the bus figures run again on every layout: the hold pass had stopped on a full adder output without a net, and a segment whose query finds no path is now an error that names it (run 36); `doc/bus_tables.rst` is from release 1.3's routed layout, whose buses release 1.4 keeps
- the ECO was reviewed from the specification and the ECO document alone (`doc/design_review.rst`, Q1 to Q10)

Closed:
- the full-size RTL and its bench against the bit-exact model (twelve runs, every beat, every pixel beat's range, 41 filler beats a view); coverage 99.6% of lines and 99.4% of branches and mutants 28 of 30 and 20 of 20 in control logic on the patched RTL (run 39); equivalence of the ECO layout with the patched RTL; the four-state reset check; the four-state and two-state runs of `short`, `late_short` and `limits` without its first frame; scan shift through all 16 chains of the ECO layout
- every check of the sign-off command on release 1.4 with the lock, the frozen table against release 1.3 with its base layers, the ECO's bounds, release 1.1's power and area goals and release 1.3's setup and hold margins
- the port buffers at their pins and the 812 spare cells, 33 of them used by the ECO and the rest tied (`make check-spares` with the ECO's change list); the spare table and map from the ECO layout
- the bus plan of release 1.3 from its own routed layout (`doc/bus_plan.rst`, run 36), and the bus figures on the ECO layout in sign-off's project checks
- the cost store read latency in a short-frame run of the whole design (`make bank-latency`)
- the hand-off views of release 1.4, with `func` and `scan_shift` models at SS, TT and FF, read back against sign-off; the abstract `stereo_rerender.lef` is release 1.3's, byte for byte

Open:
- Scan patterns must be generated again for release 1.4: the chains are release 1.3's, but the capture logic of the `late` register changed (review Q10). The project has no pattern generator.
- In four states, `short_internal` loses the row after an internal tick inside its frame and every later row, the next frame included, while its two-state runs pass (review Q3, run 43). That row's census takes a ring slot that no row wrote as its row above, and the guard does not take the row. The frame's pixels are not specified. Run 43 proposes a one-line change of the census, which is not made, so `make four-state-cases` fails. `short_cut` (a cut-off short row) and `wide` pass in four states.
- The flow times the video outputs up to 58.6 ps more strictly than sign-off, which errs on the safe side (`runs/10_plane_bus_correlation.rst`).
- The timing models carry no power data (`doc/integration.rst`).
- The bench's cut-off count and its comparison with the model's filler beats, and the first failing range run on release 1.2's RTL, were made by hand and no target repeats them (`doc/verification.rst`).
- Release 1.4's `make signoff` does not run the pin contract check, which needs release 1.1's rebuilt layout; the frozen table holds the pins against release 1.3's DEF, which release 1.3 checked against the contract (run 34).
- Known weaknesses of the benches are listed in `doc/verification.rst`.

RTL freeze: the outline was fixed at release 1.0's RTL freeze by 52% utilization of its synthesized cell and macro area at a core height of 180.09 um, a core of 687.4 by 180.1 um and a die of 691.7 by 184.4 um, and releases 1.3 and 1.4 keep it. Release 1.3's RTL changed for the ECO's function rolled in, the filler pixels and the four-state trace. Release 1.3's RTL is now locked: release 1.4's change is a patch in `eco/` for a failing four-state test (run 37). A later RTL change needs a reason from a report, a review or a failing test.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | everything CI runs (about 10 minutes): bench, coverage and mutants through the sign-off command, the patched copy's twelve runs in four states and through the sign-off bench, the four-state runs of `short` on release 1.4 and release 1.3, the model self-test with its planted faults, the committed cases against the model, the cost store bench and the bank latency run, synthesis and placement, equivalence, early sign-off, the floorplan check, the placed setup slack check, the four-state reset check, and the four-state and two-state runs of `limits` without its first frame |
| `make signoff` | release 1.3's layout to GDS, the patched copy and its synthesis, the ECO layout and its views, the sign-off command in full on `signoff/stereo_rerender_eco.toml` (`SIGNOFF_JOBS`, default 4), then the project's checks on the ECO layout (`make eco-checks`): scan shift, reset, cost store, bank latency, port buffers, spares with the ECO's change list, size breakdown, the four-state runs of `short` and `limits`, targets, bus figures and the read-back of the views |
| `make eco-src`, `make eco-synth`, `make eco-layout`, `make eco-gds`, `make eco-views` | the patched copy in `build/eco/src`, its synthesis, the ECO stage on release 1.3's routed database (after `make eco-start-check`), the ECO layout's GDS and its views in `build/eco/views/` |
| `make eco-bench`, `make eco-function`, `make eco-four-state-short-row`, `make four-state-short-row-bad` | the patched copy's twelve runs in the simulator and through the sign-off command's bench; the short case in four states and in two on the patched RTL, and failing on release 1.3's |
| `make four-state-cases`, `make four-state-cases-bad` | review Q3's cases `short_cut`, `short_internal` and `wide` in four states and in two (each also alone, as `make four-state-short-cut` and so on), and the `short_cut` check failing on a view side without release 1.4's guard |
| `make eco-spare-table`, `make eco-spare-map`, `make eco-picture`, `make check-spares-eco-bad` | the spare table and map of the ECO layout, the picture of its used spares and rerouted nets, and the spare check failing on the ECO layout without its change list |
| `make release` | the sign-off command with its release bars on release 1.4's configuration, into `build/signoff_eco_release/` |
| `make views` | GDS, LEF, Liberty per corner and mode, netlist, SPEF, SDC and pin order in `build/flow/views/` |
| `make views-check`, `make port-timing` | the views read back at a top against the sign-off run; the plane bus crossing, clock arrivals and port margins of a sign-off run |
| `make release11-layout`, `make pin-contract-check`, `make pin-contract` | release 1.1's routed layout from its commit; the committed contract against what the generator writes from it; the contract written anew from a routed DEF (`PIN_CONTRACT_SOURCE`) |
| `make check-spares`, `make spare-table`, `make spare-map` | the spares of the routed DEF checked, tabled in `doc/spare_cells.rst` and drawn in `doc/spare_map.png` |
| `make check-port-buffers`, `make check-targets`, `make check-scan`, `make bank-latency`, `make size-breakdown`, `make power-table`, `make four-state-limits` | the project's own checks and tables |
| `make bus-tables`, `make bus-segment-bad` | the bus figures of the routed layout, written into `doc/bus_tables.rst`; a segment list naming a pin the layout lacks, which must fail by name |
| `make unit-picture`, `make layout-picture` | the pictures in `doc/` |
| `python3 model/make_cases.py` | writes the bench cases in `tests/cases/` from the reference model |

CI runs `.ci/run`, which calls `make ci`. `build/` may be a link to a folder elsewhere. Each check of the project has a `-bad` target that shows it failing on a bad input.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence tools described in `tools/README.rst` with their versions and the step each runs, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, KLayout, and Python 3 with NumPy.

## Documents

- `doc/specification.rst`: the specification, with the algorithms bit for bit, the line schedule, the memories, the latency derivation, clocking, floorplan with the pin contract, port buffers and spare cells, power grid, power and sizes
- `doc/interface.rst`: ports, the configuration packet, reset, the codes of every output beat, and the outcome wherever requests meet
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/verification.rst`: the model, the bench runs, the bench's checks and faults, and the vector format
- `doc/spare_cells.rst`: every spare cell of the routed layout (generated)
- `doc/bus_plan.rst`: every bus over 150 um with its layers and its routed setup and hold slack per segment (`doc/bus_tables.rst` is generated from release 1.3's routed layout, run 36; release 1.4 keeps its buses)
- `doc/eco.rst`: release 1.4's change, its cone on the spare cells, the groups, the rerouted nets and the timing
- `doc/integration.rst`: notes for the chip top
- `doc/releases.rst`: releases 1.0 to 1.4 by commit, with their figures, open items, sign-off configuration, and how to rebuild each and read the result
- `runs/`: the runs table and a record of each deciding run; release 1.2's ECO is recorded in runs 26 to 30, release 1.4's in runs 37 to 42
