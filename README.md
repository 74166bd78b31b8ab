# Stereo baseline re-rendering engine

`stereo_rerender` takes a 1080p60 stereo pair as one valid-only video stream, finds the disparity of every left-eye pixel with a two-path semi-global matcher (16-bit census, 64 disparities, left-to-right and right-to-left path recursion, quarter-pixel fit, left-right check), and renders a new left and right view at a configured fraction of the camera baseline with 4-tap polyphase cubic interpolation and occlusion-aware blending. The output leaves in the input format exactly 49,200 cycles after the input. It is one flat block on ASAP7 at 1.1 GHz (909 ps) with 24 SRAM macros, placed as a 687 by 180 um strip.

![Floorplan by unit: SRAM columns, unit regions and the M7 plane bus](doc/floorplan.png)

The picture is drawn from the routed DEF by `make unit-picture`; `doc/layout.png` (`make layout-picture`) shows the routing of M2 to M7.

## Targets and results

Release 1.1 figures are from sign-off run 22 (`runs/22_signoff.rst`) on the layout built from the layout inputs of commit 1442897, which release 1.1 (commit 68fec21) rebuilds byte for byte (runs 23 and 24), and release 1.0 figures from run 11, whose layout release 1.0 (commit 352e44d) rebuilds byte for byte (runs 13 and 14). Timing is the sign-off command's, in every mode and corner, except where the table names the flow or a project check. Figures that rest on the SRAMs' typical-only views are estimates: slack on paths into and out of the SRAMs, the SRAMs' share of power, and the static drop, which takes the specification's macro power.

| Target | Limit | Release 1.0 (run 11) | Release 1.1 (run 22) | Source |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C | 909 ps | setup +41.5 ps (func), +1,881.8 ps (scan shift) | setup +60.7 ps (func), +1,879.7 ps (scan shift) | sign-off slack |
| Hold, FF and SS | 8 ps uncertainty | +10.7 ps at FF, +27.2 ps at SS | +7.6 ps at FF, +24.8 ps at SS | sign-off slack |
| Placed setup slack at SS | no worse than -45 ps | -4.9 ps | -4.9 ps (TNS -272 ps) | flow, `make check-placed-timing` |
| Port budgets, plane bus 364/364 ps | met | plane bus +62.8 ps setup, +36.8 ps hold; port skew 12.8 ps of 45 ps in func at SS | plane bus +60.7 ps setup, +37.5 ps hold; port skew 17.7 ps of 45 ps in func at SS | sign-off slack and clocks |
| Outline | die area at most 127,600 um2 | 127,564 um2 (691.7 by 184.4 um) | 127,564 um2, the same outline | sign-off goal `die_area_um2` |
| SLVT share | at most 35% | 4.9% | 6.5% (5,353 of 82,238 cells) | `make check-targets` |
| Static IR drop | at most 2% (block share 1.5%) | 1.20% (8.4 mV), estimate | 1.13% (7.9 mV), estimate | sign-off ir |
| Line period of the sustained workload | at most 16,296 cycles | 16,296, every beat correct | 16,296, every beat correct | bench, goal `bench_line_cycles` |
| Pixel in to pixel out | constant, at most 65,184 cycles | 49,200 on every beat | 49,200 on every beat | bench, goal `bench_latency_cycles` |
| Cost store read latency | equal for all banks, at most 4 | 4 cycles, all 15 banks | 4 cycles, all 15 banks | `make cost-store-bench`, `make bank-latency` |
| Utilization at the outline | 52% | 52.0% (55.2% routed) | 52.0% (55.4% routed) | `make check-targets` |
| Cells | requirements' estimate 48,000; planned size 63,290 (1.0) and 63,659 (1.1) synthesized at LANES = 8; ceiling 96,000 | 63,290 synthesized, 86,088 routed | 63,659 synthesized, 82,238 routed | sign-off size, `make size-breakdown` (specification, Sizes) |
| Standard cell area | 1.1: no larger than 1.0's | 14,549 um2 | 14,390 um2 | sign-off goal `cell_area_um2` |
| Router violations, DRC, LVS | none | 0, 0, pass | 0, 0, pass | sign-off routing, drc, lvs |
| Power on the workload at TT | 1.1: at most 120 mW | 159.0 mW, 132.8 mW of it SRAM (estimate) | 85.7 mW, 63.0 mW of it SRAM (estimate) | sign-off power, goal `power_mw` |
| Standard cell power (power less macro power) | 1.1: at most 23.5 mW | 26.2 mW | 22.7 mW | `make check-targets`, `make power-table` |
| Timing models against sign-off | within a few ps | 164 of 164 group slacks within 5 ps (run 15) | missed: 157 of 164 within 5 ps; 7 slacks of `vin_line_start` and `vin_frame_start` at SS and TT differ by up to 5.9 ps (listed in `signoff/pending`) | `make views-check` |

## Status

The design is **signed off** as release 1.1, commit 68fec21. From a clean clone of that commit in the project's folder, `make signoff` gave SIGNOFF PASS with the lock and the record compared (run 23, `runs/23_clean_signoff.rst`: 29 checks passed; frozen, antenna, rebuilt, levels and faults not applicable), and `make release` passed on the same build (run 24). Its routed DEF is byte for byte that of run 22, whose figures are in the table above and in `runs/signoff.csv`. The project's own checks passed on that build, except the read-back of the views (Open, below): scan shift through all 16 chains, the four-state reset check, the cost store bench, the bank latency run, the target check and the bus figures. Commits after 68fec21 add only run records and this README.

Release 1.1 recovers power at the outline and with the function of release 1.0:
- every SRAM is clocked through a clock gate on its own chip enable (71 mW of clock-pin power in 1.0, now about 1.3 mW), after a review of the changed clocking (`doc/design_review.rst`, G1 to G4)
- the synthesis pipeline stages and the line store read registers load only with data, and two census gates that were on 96% of the time are gone: 96% of the flip-flops are behind a gate, against 90%
- the scan chains keep the flops of each gate together, and hold is repaired before routing with the routing ECO's margin: hold delay cells fell from 12,060 to 8,198, and routed cells from 86,088 to 82,238 (runs 18 and 21)
- `runs/16_power_split.rst` splits 1.0's power by class, unit and gating coverage, and `make power-table` prints the same split for any sign-off run

Closed:
- the full-size RTL and its bench against the bit-exact model (eleven runs, every beat); coverage 99.1% of lines and 98.7% of branches; mutants 28 of 30 and 20 of 20 in control logic (the two survivors are listed in `doc/verification.rst`); equivalence; the four-state reset check; scan shift through all 16 chains
- the cost store read latency in a short-frame run of the whole design (`make bank-latency`), and a flipped read bit of banks 8 to 11 shown by the bank wrapper and by the top bench on the `lowbits` run (`make bank-latency-flip-bad`, `make bank-latency-lowbits-bad`)
- every check of the sign-off command, with the lock, the outline goal and the release 1.1 goals
- flow and sign-off read the same timing after routing (runs 10 and 11)
- the planned size, with its breakdown by unit and kind and what the layout adds by cause (specification, Sizes; `make size-breakdown`)
- the hand-off views, with typical and scan shift models, read back against sign-off in both modes at every corner (164 of 164 within 5 ps on release 1.0's layout, run 15; see Open for 1.1), and their integration notes
- the bus plan from the routed database

Open:
- The read-back of the views misses its 5 ps tolerance on 7 of 164 group slacks, all on `vin_line_start` and `vin_frame_start` at SS and TT (worst 5.9 ps, `vin_line_start` setup at SS; release 1.0's worst was 4.3 ps). These inputs drive wire inside the block, whose delay the models give as seen from an ideal source. The miss stands in `signoff/pending`, and `make signoff` reports it after the sign-off command's verdict (run 22, `doc/integration.rst`).
- The models' longest clock tree path at SS is 7 ps later than the latest register's arrival (454.1 against 447.0 ps); in release 1.0 they matched within 2 ps. It was not traced (`doc/integration.rst`).
- The worst hold slack at FF, 7.6 ps on an SRAM data input, leaves 1.6 ps over the 6 ps that a flat top may take from it (`doc/integration.rst`).
- The video outputs are timed up to 58.6 ps more strictly in the flow than in sign-off, which errs on the safe side (`runs/10_plane_bus_correlation.rst`).
- There is no scan shift model at TT, and the timing models carry no power data (`doc/integration.rst`).
- Known weaknesses of the benches are listed in `doc/verification.rst`.

Layout flow: the outline frozen at RTL freeze (`flow/floorplan.tcl`), the SRAM clock gates hung early on the register tree (`flow/clock_tree_prep.tcl`, `flow/clock_tree_repair.tcl`), scan chains stitched by band and clock gate (`flow/scan_stitch.tcl`), setup repair on the legalized placement, timing repair after the tree with the plane bus budgets on the ideal edge, and a routing ECO stage that repairs hold on the extracted layout. Extraction after routing runs in OpenROAD (`flow/extract.tcl`); `tools/README.rst` says which tool runs each step and why.

RTL freeze: the outline was fixed at release 1.0's RTL freeze by 52% utilization of its synthesized cell and macro area at a core height of 180.09 um: a core of 687.4 by 180.1 um and a die of 691.7 by 184.4 um. The RTL of release 1.1 changed for reasons from the power split (run 16) and the review of rows G1 to G4. A later RTL change needs a reason from a report, a review or a failing test.

## Releases

| Version | Commit | Signed off by | Open at release |
|---|---|---|---|
| 1.0 | 352e44d | runs 13 (`make signoff`, lock and record compared) and 14 (`make release`), SIGNOFF PASS | cell count above the requirements' estimate (since replaced by the planned size); views read back in `func` at SS and FF only |
| 1.1 | 68fec21 | runs 23 (`make signoff`, lock and record compared) and 24 (`make release`), SIGNOFF PASS | the views' read-back misses 5 ps on 7 `vin_*` slacks (worst 5.9 ps); flow stricter than sign-off on the video outputs; no scan shift model at TT |

A release is named by its commit. Each holds the RTL, constraints, flow, the project's checks and the documents; the GDS, LEF, Liberty models, netlist, SPEF, constraints and pin order are rebuilt from them. To rebuild and sign off a release, clone the repository into the project's folder, check out its commit and run the sign-off, with `build/` empty or a link to an empty folder:

```
git clone REPOSITORY stereo_rerender && cd stereo_rerender
git checkout 68fec21            # release 1.1, or 352e44d for release 1.0
make signoff SIGNOFF_JOBS=12    # about 45 minutes, up to 36 GB
make release SIGNOFF_JOBS=12    # about 45 minutes
```

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | everything CI runs (about 9 minutes): bench, coverage and mutants through the sign-off command, the model self-test, the committed cases against the model, the cost store bench and the bank latency run, synthesis and placement, equivalence, early sign-off, the floorplan check, the placed setup slack check, the four-state reset check |
| `make signoff` | rebuilds the layout to GDS and the views (about 5 minutes), runs the sign-off command in full (about 36 minutes with 10 jobs; `SIGNOFF_JOBS`, default 4), then the scan shift, reset, cost store, bank latency, target, bus and views checks |
| `make release` | the sign-off command with its release bars, into `build/signoff_release/` |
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
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/verification.rst`: the model, the bench runs and the vector format
- `doc/bus_plan.rst`: every bus over 150 um with its layers and its routed setup and hold slack per segment, from the routed database (`doc/bus_tables.rst` is generated)
- `doc/integration.rst`: notes for the chip top
- `runs/`: the runs table and a record of each deciding run
