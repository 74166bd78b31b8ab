# Stereo baseline re-rendering engine

`stereo_rerender` takes a 1080p60 stereo pair as one valid-only video stream, finds the disparity of every left-eye pixel with a two-path semi-global matcher (16-bit census, 64 disparities, left-to-right and right-to-left path recursion, quarter-pixel fit, left-right check), and renders a new left and right view at a configured fraction of the camera baseline with 4-tap polyphase cubic interpolation and occlusion-aware blending. The output leaves in the input format exactly 49,200 cycles after the input, with every pixel component within the display link's video codes 4 to 1,019. It is one flat block on ASAP7 at 1.1 GHz (909 ps) with 24 SRAM macros, placed as a 687 by 180 um strip, and it carries 58 groups of spare cells for metal-only changes.

![Floorplan by unit: SRAM columns, unit regions and the M7 plane bus](doc/floorplan.png)

![Spare cells by region over the units](doc/spare_map.png)

Both pictures are drawn from release 1.3's routed DEF: the units by `make unit-picture`, the spare groups by `make spare-map`. `doc/layout.png` (`make layout-picture`) shows the routing of M2 to M7, and `doc/spare_cells.rst` (`make spare-table`) lists every spare cell with its place and the unit beside it.

## Targets and results

Release 1.3 figures are from sign-off run 33 (`runs/33_signoff_13.rst`) on the layout that commit a1a6178 builds, which run 34 rebuilt from a clean clone. Release 1.2 figures are from run 28, release 1.1 figures from run 22 and release 1.0 figures from run 11, each on the layout that its release commit rebuilds byte for byte. Timing is the sign-off command's, in every mode and corner, except where the table names the flow or a project check. Figures that rest on the SRAMs' typical-only views are estimates: slack on paths into and out of the SRAMs, the SRAMs' share of power, and the static drop, which takes the specification's macro power.

| Target | Limit | Release 1.0 (run 11) | Release 1.1 (run 22) | Release 1.2 (run 28) | Release 1.3 (run 33) | Source |
|---|---|---|---|---|---|---|
| Clock, SS 0.63 V 100 C | 909 ps; 1.3: setup at least +40 ps in func | +41.5 ps (func), +1,881.8 ps (scan shift) | +60.7 ps (func), +1,879.7 ps (scan shift) | +7.5 ps (func, stage h behind the ECO's limit), +1,879.7 ps (scan shift) | +59.8 ps (func, plane bus bit 4), +1,878.8 ps (scan shift) | sign-off slack, goal `setup_slack_func_SS_ns` |
| Hold, FF and SS | 8 ps uncertainty; 1.3: at FF no worse than 1.1's +7.6 ps | +10.7 ps at FF, +27.2 ps at SS | +7.6 ps at FF, +24.8 ps at SS | +7.6 ps at FF, +24.8 ps at SS | +10.4 ps at FF, +27.4 ps at SS | sign-off slack, goal `hold_slack_func_FF_ns` |
| Placed setup slack at SS | no worse than -45 ps | -4.9 ps | -4.9 ps (TNS -272 ps) | release 1.1's placement | -4.9 ps (TNS -275 ps, plane bus) | flow, `make check-placed-timing` |
| Port budgets, plane bus 364/364 ps | met | plane bus +62.8 / +36.8 ps; port skew 12.8 of 45 ps | plane bus +60.7 / +37.5 ps; port skew 17.7 of 45 ps | as release 1.1 | plane bus +59.8 / +36.8 ps; port skew 10.6 of 45 ps in func at SS | sign-off slack and clocks |
| Pins and outline | 1.3: release 1.1's | | | release 1.1's | ports, pin shapes, pin order and outline unchanged against release 1.1's DEF; die 127,564 um2 | sign-off frozen, goal `die_area_um2` |
| Sample codes at the outputs | 1.2: 4 to 1,019 on specified beats; 1.3: on every pixel beat, fillers black | 0 to 1,023 | 0 to 1,023 | 4 to 1,019 on every specified beat; fillers 0 | 4 to 1,019 on every pixel beat of twelve runs, unspecified beats included; 41 filler beats a view, black | bench (range and cut-off checks), runs `limits` and `late`, three sign-off faults |
| SLVT share | at most 35% | 4.9% | 6.5% | 6.6% | 7.6% (6,446 of 84,912 cells) | `make check-targets` |
| Static IR drop | at most 2% (block share 1.5%) | 1.20%, estimate | 1.13%, estimate | 1.13%, estimate | 1.01% (7.05 mV), estimate | sign-off ir |
| Line period of the sustained workload | at most 16,296 cycles | 16,296 | 16,296 | 16,296 | 16,296, every beat correct | bench, goal `bench_line_cycles` |
| Pixel in to pixel out | constant, at most 65,184 cycles | 49,200 | 49,200 | 49,200 | 49,200 on every beat | bench, goal `bench_latency_cycles` |
| Cost store read latency | equal for all banks, at most 4 | 4 cycles | 4 cycles | 4 cycles | 4 cycles, all 15 banks | `make cost-store-bench`, `make bank-latency` |
| Cells | requirements' estimate 48,000; planned size = synthesized count; ceiling 96,000 | 63,290 synthesized, 86,088 routed | 63,659 synthesized, 82,238 routed | 1.1's and 168 ECO cells, 82,406 routed | 63,657 synthesized (the planned size), 84,100 routed and 812 spares, 84,912 placed | sign-off size, `make size-breakdown` |
| Spare cells | about 1% of the routed cells, outside the planned size | | | | 812 in 58 groups (72.7 um2), every one in place, tied and on the tree | `make check-spares`, `doc/spare_cells.rst` |
| Standard cell area | no larger than 1.0's 14,549 um2; 1.3: spares included | 14,549 um2 | 14,390 um2 | 14,406 um2 | 14,389 um2, the spares' 72.7 um2 included | sign-off goal `cell_area_um2` |
| Router violations, DRC, LVS | none | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | sign-off routing, drc, lvs |
| Power on the workload at TT | 1.1 on: at most 120 mW | 159.0 mW (estimate) | 85.7 mW (estimate) | 85.7 mW (estimate) | 86.1 mW, 63.0 mW of it SRAM (estimate) | sign-off power, goal `power_mw` |
| Standard cell power | 1.1 on: at most 23.5 mW | 26.2 mW | 22.7 mW | 22.8 mW | 23.12 mW | sign-off goal `cell_power_mw` |
| Port buffers at their pins | 1.3: within 5 um | | 63 inputs' buffers 22 to 24 um from the west edge | 60 ECO buffers at the pins | every one of 124 ports, the farthest 3.80 um from its pin | `make check-port-buffers` |
| Timing models against sign-off | within 5 ps | 164 of 164 (run 15) | missed: 190 of 198; `vin_line_start`, `vin_frame_start` up to 5.9 ps (run 25) | 198 of 198, within 0.6 ps | 198 of 198 group slacks within 5 ps, the largest difference 0.8 ps | `make views-check` |

## Status

The design is **signed off** as release 1.3, commit c54b93f, a new base-layer layout. From a clean clone of commit a1a6178 in the project's folder, `make signoff` rebuilt the layout of run 33 byte for byte (routed DEF SHA-256 0c4f31bc8740...), rebuilt release 1.1 from its commit for the frozen table, and gave SIGNOFF PASS with the lock and the record compared (run 34, `runs/34_clean_signoff_13.rst`: 31 checks passed; antenna, rebuilt and levels not applicable). Its project checks passed up to the spare check's bad case, whose edit still named a renamed net. Commit c54b93f mends that target and changes nothing else, and in the same clone the remaining checks passed: the spare check's bad case, the size breakdown, the four-state `limits` run, the target check and the read-back of the views. The bus figures stopped at FF and are open (below). `make release` passed on the same build (run 35, `runs/35_release_13.rst`: SIGNOFF PASS with the release bars, the lock and the record compared). Commits after c54b93f add only run records and this README.

Release 1.3 is a new base-layer layout, built from RTL, that keeps release 1.1's pins and outline:
- release 1.2's 4 to 1,019 limit is one limit in stage g, in place of its 0 to 1,023 limit (Specification, View synthesis), and the pass-through of the row before a late row takes it too
- a row that the next line tick cuts off leaves its unissued pixels as black, luma 64 and chroma 512, in both views (Specification, Output timing, Cut-off rows); release 1.2 left them as 0, a reserved code
- the bench checks every component of every pixel beat against 4 to 1,019, unspecified beats included, and counts the filler beats that it compares; three sign-off faults show the checks failing (fillers at 0, a pass-through without its limit, release 1.1's 0 to 1,023 limit)
- the four-state loss of the `limits` case without its first frame was traced to the occlusion fill, whose control took a value from a line store word that the late row had not yet written; the view side now loads a pass-through row's disparities as zeros, and `make four-state-limits` passes in four states and in two (run 31)
- the floorplan places every pin from the pin contract `flow/pin_contract.def`, written from release 1.1's routed DEF, and sign-off's frozen table compares ports, pin shapes, pin order and outline with that DEF
- every port's buffer stands at its pin, so the timing models carry the wire inside the block
- 58 spare groups of 14 cells (two NAND2, two NOR2, two inverters, AO21, OA21, AO22 as a mux, XOR2, two buffers, a flip-flop on the register tree and a tie cell) are placed among the units where late changes are likeliest (Specification, Spare cells)
- setup is repaired to a 45 ps margin and hold to 8 ps after routing, for the release's margins
- the plan was reviewed from the specification alone (`doc/design_review.rst`, P1 to P14)

Closed:
- the full-size RTL and its bench against the bit-exact model (twelve runs, every beat, every pixel beat's range, 41 filler beats a view in `late`); coverage 99.6% of lines and 99.4% of branches and mutants 28 of 30 and 20 of 20 in control logic; the three sign-off faults; equivalence of the layout with the RTL; the four-state reset check; the four-state and two-state runs of `limits` without its first frame; scan shift through all 16 chains
- every check of the sign-off command, with the lock, the frozen pin table against release 1.1, the outline goal, release 1.1's power and area goals and release 1.3's setup and hold margins
- release 1.1's pins and outline from a pin contract that a clean checkout rebuilds and checks (`make pin-contract-check`), the port buffers at their pins, and 812 spare cells placed, tabled (`doc/spare_cells.rst`) and drawn (`doc/spare_map.png`)
- the cost store read latency in a short-frame run of the whole design (`make bank-latency`), with the flipped read bit caught by the bank wrapper and by the top bench on `lowbits`
- the hand-off views of release 1.3, with `func` and `scan_shift` models at SS, TT and FF, read back against sign-off, and their integration notes
- the planned size with its breakdown by unit and kind, and what the layout adds (specification, Sizes; `make size-breakdown`)

Open:
- The row after a short row takes its occlusion fill's control from the words that the short row left out, which no row may have written since power-up. The view side's guard covers the pass-through row only, and no case has a short row, so this was not run in four states (run 31).
- Scan patterns must be generated again for release 1.3: the netlist and the chains are new. The project has no pattern generator, and the spare flip-flops are outside the chains.
- No trial metal-only change was made on the spares, so the plan's claim that each group can be joined in the metal layers alone rests on the routing layers and the checks of `make check-spares` (review P3, P9). The limits of the mix are stated in the specification (Spare cells).
- `make bus-figures` stops on the release 1.3 layout in its hold pass at FF (STA-2200, a path query that found nothing), so `doc/bus_tables.rst` and the bus plan's routed slacks are still release 1.1's. The cause was not traced (run 34).
- The flow times the video outputs up to 58.6 ps more strictly than sign-off, which errs on the safe side (`runs/10_plane_bus_correlation.rst`).
- The timing models carry no power data (`doc/integration.rst`).
- The bench's cut-off count and its comparison with the model's filler beats, and the first failing range run on release 1.2's RTL, were made by hand and no target repeats them (`doc/verification.rst`).
- Known weaknesses of the benches are listed in `doc/verification.rst`.

RTL freeze: the outline was fixed at release 1.0's RTL freeze by 52% utilization of its synthesized cell and macro area at a core height of 180.09 um, a core of 687.4 by 180.1 um and a die of 691.7 by 184.4 um, and release 1.3 keeps it. Release 1.3's RTL changes for the reasons above (the ECO's function rolled in, the filler pixels, the four-state trace). A later RTL change needs a reason from a report, a review or a failing test.

## Releases

| Version | Commit | Signed off by | Open at release |
|---|---|---|---|
| 1.0 | 352e44d | runs 13 (`make signoff`, lock and record compared) and 14 (`make release`), SIGNOFF PASS | cell count above the requirements' estimate (since replaced by the planned size); views read back in `func` at SS and FF only |
| 1.1 | 68fec21 | runs 23 (`make signoff`, lock and record compared) and 24 (`make release`), SIGNOFF PASS | the views' read-back misses 5 ps on 7 `vin_*` slacks (worst 5.9 ps); flow stricter than sign-off on the video outputs; no scan shift model at TT |
| 1.2 | cbe3fe9 | runs 29 (`make signoff`, lock and record compared) and 30 (`make release`), SIGNOFF PASS | stage h setup +7.5 ps behind the new limit; filler beats of a cut-off row leave as 0; release 1.1's scan patterns must be generated again; flow stricter than sign-off on the video outputs |
| 1.3 | c54b93f | run 34 (`make signoff` on a1a6178, lock and record compared, SIGNOFF PASS) and 35 (`make release`, SIGNOFF PASS) | the row after a short row steers its fill from unwritten words; the bus figures stop at FF; scan patterns must be generated again; no trial metal-only change on the spares; flow stricter than sign-off on the video outputs |

A release is named by its commit. Each holds the RTL, constraints, flow, the project's checks and the documents; the GDS, LEF, Liberty models, netlist, SPEF, constraints and pin order are rebuilt from them. To rebuild and sign off a release, clone the repository into the project's folder, check out its commit and run the sign-off, with `build/` empty or a link to an empty folder:

```
git clone REPOSITORY stereo_rerender && cd stereo_rerender
git checkout c54b93f            # release 1.3; cbe3fe9 for 1.2, 68fec21 for 1.1, 352e44d for 1.0
make signoff SIGNOFF_JOBS=12    # about 75 minutes, up to 36 GB
make release SIGNOFF_JOBS=12    # about 45 minutes
```

In release 1.3, `make signoff` also rebuilds release 1.1 from its commit under `build/release11/` (about 6 minutes), whose routed DEF is the start of the frozen table. Release 1.2 is an ECO on release 1.1: at cbe3fe9, `make signoff` rebuilds release 1.1, applies the ECO and signs it off. Releases 1.0 and 1.1 sign off their own configuration at their commits.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | everything CI runs (about 10 minutes): bench, coverage and mutants through the sign-off command, the model self-test with its planted faults, the committed cases against the model, the cost store bench and the bank latency run, synthesis and placement, equivalence, early sign-off, the floorplan check, the placed setup slack check, the four-state reset check, and the four-state and two-state runs of `limits` without its first frame |
| `make signoff` | the layout to GDS and its views, release 1.1's layout from its commit, the sign-off command in full (`SIGNOFF_JOBS`, default 4), then the project's checks: scan shift, reset, cost store, bank latency, pin contract, port buffers, spares, size breakdown, four-state limits, targets, bus figures (open on release 1.3) and the read-back of the views |
| `make release` | the sign-off command with its release bars, into `build/signoff_release/` |
| `make views` | GDS, LEF, Liberty per corner and mode, netlist, SPEF, SDC and pin order in `build/flow/views/` |
| `make views-check`, `make port-timing` | the views read back at a top against the sign-off run; the plane bus crossing, clock arrivals and port margins of a sign-off run |
| `make release11-layout`, `make pin-contract-check`, `make pin-contract` | release 1.1's routed layout from its commit; the committed contract against what the generator writes from it; the contract written anew from a routed DEF (`PIN_CONTRACT_SOURCE`) |
| `make check-spares`, `make spare-table`, `make spare-map` | the spares of the routed DEF checked, tabled in `doc/spare_cells.rst` and drawn in `doc/spare_map.png` |
| `make check-port-buffers`, `make check-targets`, `make check-scan`, `make bank-latency`, `make size-breakdown`, `make power-table`, `make four-state-limits` | the project's own checks and tables |
| `make bus-tables` | the bus figures of the routed layout, written into `doc/bus_tables.rst` |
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
- `doc/bus_plan.rst`: every bus over 150 um with its layers and its routed setup and hold slack per segment (`doc/bus_tables.rst` is generated, still from release 1.1's layout)
- `doc/integration.rst`: notes for the chip top
- `runs/`: the runs table and a record of each deciding run; release 1.2's ECO is recorded in runs 26 to 30
