# Stereo baseline re-rendering engine

`stereo_rerender` takes a 1080p60 stereo pair as one valid-only video stream, finds the disparity of every left-eye pixel with a two-path semi-global matcher (16-bit census, 64 disparities, left-to-right and right-to-left path recursion, quarter-pixel fit, left-right check), and renders a new left and right view at a configured fraction of the camera baseline with 4-tap polyphase cubic interpolation and occlusion-aware blending. The output leaves in the input format exactly 49,200 cycles after the input, with every pixel component within the display link's video codes 4 to 1,019. It is one flat block on ASAP7 at 1.1 GHz (909 ps) with 24 SRAM macros, placed as a 687 by 180 um strip.

![Floorplan by unit: SRAM columns, unit regions and the M7 plane bus](doc/floorplan.png)

The picture is drawn from release 1.1's routed DEF by `make unit-picture`; `doc/layout.png` (`make layout-picture`) shows the routing of M2 to M7. Release 1.2's ECO adds cells beside the stage g registers and along the west edge, shown in `doc/eco_sample_limit.png` and `doc/eco_input_buffers.png` beside the whole ECO layout, `doc/eco_layout.png` (`make eco-picture`).

## Targets and results

Release 1.2 figures are from sign-off run 28 (`runs/28_eco_signoff.rst`) on the ECO layout built from commit cbe3fe9 (runs 29 and 30 rebuild it from a clean clone), release 1.1 figures from run 22 on the layout that release 1.1 (commit 68fec21) rebuilds byte for byte, and release 1.0 figures from run 11, whose layout release 1.0 (commit 352e44d) rebuilds byte for byte. Timing is the sign-off command's, in every mode and corner, except where the table names the flow or a project check. Figures that rest on the SRAMs' typical-only views are estimates: slack on paths into and out of the SRAMs, the SRAMs' share of power, and the static drop, which takes the specification's macro power.

| Target | Limit | Release 1.0 (run 11) | Release 1.1 (run 22) | Release 1.2 (run 28) | Source |
|---|---|---|---|---|---|
| Clock, SS 0.63 V 100 C | 909 ps | setup +41.5 ps (func), +1,881.8 ps (scan shift) | setup +60.7 ps (func), +1,879.7 ps (scan shift) | setup +7.5 ps (func, stage h behind the new limit), +1,879.7 ps (scan shift) | sign-off slack |
| Hold, FF and SS | 8 ps uncertainty | +10.7 ps at FF, +27.2 ps at SS | +7.6 ps at FF, +24.8 ps at SS | +7.6 ps at FF, +24.8 ps at SS | sign-off slack |
| Placed setup slack at SS | no worse than -45 ps | -4.9 ps | -4.9 ps (TNS -272 ps) | release 1.1's placement | flow, `make check-placed-timing` |
| Port budgets, plane bus 364/364 ps | met | plane bus +62.8 ps setup, +36.8 ps hold; port skew 12.8 ps of 45 ps in func at SS | plane bus +60.7 ps setup, +37.5 ps hold; port skew 17.7 ps of 45 ps in func at SS | plane bus as release 1.1; the clock tree is release 1.1's | sign-off slack and clocks |
| Outline | die area at most 127,600 um2 | 127,564 um2 (691.7 by 184.4 um) | 127,564 um2, the same outline | 127,564 um2, the same outline | sign-off goal `die_area_um2` |
| Sample codes at the outputs | 1.2: 4 to 1,019 | 0 to 1,023 | 0 to 1,023 | 4 to 1,019 on every specified pixel beat of twelve runs | bench, bench run `limits` |
| ECO bounds | no start cell moved, removed or resized; at most 168 cells added and 357 nets rerouted | | | 0 moved, removed, resized; 168 added; 300 rerouted | sign-off frozen and goals |
| SLVT share | at most 35% | 4.9% | 6.5% (5,353 of 82,238 cells) | 6.6% (5,461 of 82,406 cells) | `make check-targets` |
| Static IR drop | at most 2% (block share 1.5%) | 1.20% (8.4 mV), estimate | 1.13% (7.9 mV), estimate | 1.13% (7.9 mV), estimate | sign-off ir |
| Line period of the sustained workload | at most 16,296 cycles | 16,296, every beat correct | 16,296, every beat correct | 16,296, every beat correct | bench, goal `bench_line_cycles` |
| Pixel in to pixel out | constant, at most 65,184 cycles | 49,200 on every beat | 49,200 on every beat | 49,200 on every beat | bench, goal `bench_latency_cycles` |
| Cost store read latency | equal for all banks, at most 4 | 4 cycles, all 15 banks | 4 cycles, all 15 banks | 4 cycles, all 15 banks | `make cost-store-bench`, `make bank-latency` |
| Utilization at the outline | 52% | 52.0% (55.2% routed) | 52.0% (55.4% routed) | 55.5% routed | `make check-targets` |
| Cells | requirements' estimate 48,000; planned size 63,290 (1.0) and 63,659 (1.1) synthesized at LANES = 8; ceiling 96,000 | 63,290 synthesized, 86,088 routed | 63,659 synthesized, 82,238 routed | release 1.1's netlist and 168 ECO cells, 82,406 routed | sign-off size, `make size-breakdown` (specification, Sizes) |
| Standard cell area | 1.1 and 1.2: no larger than 1.0's | 14,549 um2 | 14,390 um2 | 14,406 um2 | sign-off goal `cell_area_um2` |
| Router violations, DRC, LVS | none | 0, 0, pass | 0, 0, pass | 0, 0, pass | sign-off routing, drc, lvs |
| Power on the workload at TT | 1.1 and 1.2: at most 120 mW | 159.0 mW, 132.8 mW of it SRAM (estimate) | 85.7 mW, 63.0 mW of it SRAM (estimate) | 85.7 mW, 63.0 mW of it SRAM (estimate) | sign-off power, goal `power_mw` |
| Standard cell power (power less macro power) | 1.1 and 1.2: at most 23.5 mW | 26.2 mW | 22.7 mW | 22.8 mW | sign-off goal `cell_power_mw`, `make check-targets` |
| Timing models against sign-off | within 5 ps | 164 of 164 group slacks within 5 ps (run 15) | missed: 190 of 198 within 5 ps; 8 slacks of `vin_line_start` and `vin_frame_start` at SS and TT differ by up to 5.9 ps, from the wire between their pins and port buffers (run 25) | 198 of 198 group slacks within 5 ps, the largest difference 0.6 ps; the input buffers at the pins removed release 1.1's miss (run 28) | `make views-check` |

## Status

The design is **signed off** as release 1.2, commit cbe3fe9, an ECO on release 1.1's routed layout. From a clean clone of that commit in the project's folder, `make signoff` rebuilt release 1.1's database byte for byte (routed DEF SHA-256 9e70172a178d..., that of run 22), applied the ECO (routed DEF 2a3a73e9b97e..., that of run 28) and gave SIGNOFF PASS on the ECO's configuration with the lock and the record compared (run 29, `runs/29_clean_signoff_12.rst`: 30 checks passed; antenna, rebuilt, levels and faults not applicable), and `make release` passed on the same build (run 30). The project's checks passed on the ECO layout in the same run: scan shift through all 16 chains, the four-state reset check on the patched RTL and netlist, the cost store bench, the bank latency run, the target check, the bus figures and the read-back of the views. Commits after cbe3fe9 add only run records, this README and a sentence of the ECO plan.

Release 1.2 changes the function and the hand-off views, and keeps release 1.1's layout:
- every interpolated sample is limited to 4 to 1,019, the display link's video codes, and so is the pass-through of the row before a late row (specification, View synthesis); the limit is taken of the stage g sample registers' outputs ahead of stage h, because stage g had too little setup slack for it (run 26)
- a buffer at the pin of each of the 60 inputs whose first cell lay over 20 um away, so that the timing models carry the wire inside the block; this was the cause of release 1.1's read-back miss on `vin_line_start` and `vin_frame_start` (run 25)
- the ECO is a script on release 1.1's routed database (`eco/release12.tcl`, `doc/eco.rst`): 168 cells placed in fill sites with every start cell locked, 268 nets routed again incrementally, no start cell moved, removed or resized (runs 27 and 28); the RTL, model and case changes are patches in `eco/` that `make eco-src` applies to a copy under `build/eco/`
- the plan was reviewed from the specification and the plan alone (`doc/design_review.rst`, E1 to E11)

Closed:
- the full-size RTL and its bench against the bit-exact model (twelve runs of release 1.2, every beat, among them `limits`, which fails on release 1.1's RTL with 5,860 errors); coverage 99.1% of lines and 98.7% of branches and mutants 28 of 30 and 20 of 20 in control logic, on the patched RTL; equivalence of the ECO layout with the patched RTL's netlist; the four-state reset check; scan shift through all 16 chains
- the cost store read latency in a short-frame run of the whole design (`make bank-latency`), and a flipped read bit of banks 8 to 11 shown by the bank wrapper and by the top bench on the `lowbits` run (`make bank-latency-flip-bad`, `make bank-latency-lowbits-bad`)
- every check of the sign-off command, with the lock, the outline goal, the ECO's frozen table and bounds, and release 1.1's goals
- flow and sign-off read the same timing after routing (runs 10 and 11)
- the planned size, with its breakdown by unit and kind and what the layout adds by cause (specification, Sizes; `make size-breakdown`)
- the hand-off views of the ECO layout, with `func` and `scan_shift` models at SS, TT and FF, read back against sign-off (198 of 198 group slacks within 0.6 ps, run 28), and their integration notes; the models' longest clock tree path is the clock pin of cost store bank 8's SRAM behind its own gate, and the notes say how a top balances the block (run 25)
- the bus plan from the routed database

Open:
- The stage h paths behind the new limit have +7.5 ps of setup at SS, the least margin in the block (release 1.1: +60.7 ps elsewhere). The limit sits at the start of the eye differences' carry chains, and the ECO may not resize start cells (runs 26 and 28).
- Filler beats of a row that the next line tick cuts off leave as 0, a reserved code. Their values are not specified and no run checks them (`doc/interface.rst`).
- Scan patterns of release 1.1 do not hold for release 1.2, because stage h captures the new limit. Generate them again from the release 1.2 netlist (`doc/eco.rst`).
- The worst hold slack at FF, 7.6 ps on an SRAM data input, leaves 1.6 ps over the 6 ps that a flat top may take from it (`doc/integration.rst`).
- The video outputs are timed up to 58.6 ps more strictly in the flow than in sign-off, which errs on the safe side (`runs/10_plane_bus_correlation.rst`).
- The timing models carry no power data (`doc/integration.rst`).
- A four-state simulation of the `limits` case without its first frame loses a row to an unknown value read from a line store word that the late row never wrote; two-state runs pass, and the case carries a first frame that fills the word (`doc/verification.rst`). It was not traced to a register.
- Known weaknesses of the benches are listed in `doc/verification.rst`.

Layout flow: the outline frozen at RTL freeze (`flow/floorplan.tcl`), the SRAM clock gates hung early on the register tree (`flow/clock_tree_prep.tcl`, `flow/clock_tree_repair.tcl`), scan chains stitched by band and clock gate (`flow/scan_stitch.tcl`), setup repair on the legalized placement, timing repair after the tree with the plane bus budgets on the ideal edge, and a routing ECO stage that repairs hold on the extracted layout. Extraction after routing runs in OpenROAD (`flow/extract.tcl`); `tools/README.rst` says which tool runs each step and why.

RTL freeze: release 1.2 keeps release 1.1's RTL, constraints and testbench, and changes the function by patches in `eco/` only. The outline was fixed at release 1.0's RTL freeze by 52% utilization of its synthesized cell and macro area at a core height of 180.09 um: a core of 687.4 by 180.1 um and a die of 691.7 by 184.4 um. The RTL of release 1.1 changed for reasons from the power split (run 16) and the review of rows G1 to G4. A later RTL change needs a reason from a report, a review or a failing test.

## Releases

| Version | Commit | Signed off by | Open at release |
|---|---|---|---|
| 1.0 | 352e44d | runs 13 (`make signoff`, lock and record compared) and 14 (`make release`), SIGNOFF PASS | cell count above the requirements' estimate (since replaced by the planned size); views read back in `func` at SS and FF only |
| 1.1 | 68fec21 | runs 23 (`make signoff`, lock and record compared) and 24 (`make release`), SIGNOFF PASS | the views' read-back misses 5 ps on 7 `vin_*` slacks (worst 5.9 ps); flow stricter than sign-off on the video outputs; no scan shift model at TT |
| 1.2 | cbe3fe9 | runs 29 (`make signoff`, lock and record compared) and 30 (`make release`), SIGNOFF PASS | stage h setup +7.5 ps behind the new limit; filler beats of a cut-off row leave as 0; release 1.1's scan patterns must be generated again; flow stricter than sign-off on the video outputs |

A release is named by its commit. Each holds the RTL, constraints, flow, the project's checks and the documents; the GDS, LEF, Liberty models, netlist, SPEF, constraints and pin order are rebuilt from them. To rebuild and sign off a release, clone the repository into the project's folder, check out its commit and run the sign-off, with `build/` empty or a link to an empty folder:

```
git clone REPOSITORY stereo_rerender && cd stereo_rerender
git checkout cbe3fe9            # release 1.2; 68fec21 for release 1.1, 352e44d for release 1.0
make signoff SIGNOFF_JOBS=12    # about 75 minutes, up to 36 GB
make release SIGNOFF_JOBS=12    # about 45 minutes
```

In release 1.2, `make signoff` rebuilds release 1.1's database and views, runs the ECO stage on it, and signs off the ECO's configuration (`signoff/stereo_rerender_eco.toml`) into `build/signoff_eco/`. `make signoff-release11` and `make release-release11` still sign off release 1.1's own configuration on the same checkout.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | everything CI runs (about 11 minutes): bench, coverage and mutants through the sign-off command, the model self-test, the committed cases against the model, the cost store bench and the bank latency run, synthesis and placement, equivalence, early sign-off, the floorplan check, the placed setup slack check, the four-state reset check, and for the ECO copy the sign-off bench, its cases against the patched model, the patched model's self-test and the `limits` run on release 1.1's RTL |
| `make signoff` | rebuilds release 1.1's layout to GDS and its views (about 5 minutes), the ECO (about 8 minutes) and its views, runs the sign-off command in full on the ECO (about 40 minutes with 11 jobs; `SIGNOFF_JOBS`, default 4), then the scan shift, reset, cost store, bank latency, target, bus and views checks on the ECO layout (`make eco-checks`) |
| `make eco-src`, `make eco-synth`, `make eco-layout`, `make eco-gds`, `make eco-views` | the patched copy, its synthesis (the equivalence reference), the ECO stage, its final report and GDS, and its views in `build/eco/views/` |
| `make eco-cases-check`, `make eco-model-test`, `make eco-limits-bad`, `make eco-picture` | the patched cases against the patched model, its self-test with planted faults, the `limits` run failing on release 1.1's RTL, and the pictures of the ECO's cells |
| `make release` | the sign-off command with its release bars on the ECO, into `build/signoff_eco_release/` |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order in `build/flow/views/` |
| `make views-check`, `make port-timing` | the views read back at a top against the sign-off run; the plane bus crossing, clock arrivals and port margins of a sign-off run |
| `make bus-tables` | the bus figures of the routed layout, written into `doc/bus_tables.rst` |
| `make check-targets`, `make check-scan`, `make bank-latency`, `make size-breakdown`, `make power-table` | the project's own checks and tables |
| `make unit-picture`, `make layout-picture` | the pictures in `doc/` |
| `python3 model/make_cases.py` | writes the bench cases in `tests/cases/` from the reference model |

CI runs `.ci/run`, which calls `make ci`. `build/` may be a link to a folder elsewhere. Each check of the project has a `-bad` target that shows it failing on a bad input.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence tools described in `tools/README.rst` with their versions, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, KLayout, and Python 3 with NumPy.

## Documents

- `doc/specification.rst`: the specification, with the algorithms bit for bit, the line schedule, the memories, the latency derivation, clocking, floorplan, power grid, power and sizes
- `doc/interface.rst`: ports, the configuration packet, reset, and the outcome wherever requests meet
- `doc/eco.rst`: the release 1.2 ECO, its logic, layout procedure, sign-off configuration and tests
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/verification.rst`: the model, the bench runs and the vector format
- `doc/bus_plan.rst`: every bus over 150 um with its layers and its routed setup and hold slack per segment, from the routed database (`doc/bus_tables.rst` is generated)
- `doc/integration.rst`: notes for the chip top
- `runs/`: the runs table and a record of each deciding run
