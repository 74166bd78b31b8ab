Integration notes
=================

``stereo_rerender`` is delivered as one hardened block for the chip top. It sits between the HDR tone mapper (north) and the graphics blender (south), takes video on its west edge and gives video out on its east edge, and carries the graphics engine's plane bus across from north to south. Every figure below names the run or file it comes from. Sign-off figures are from sign-off run 11 (``build/signoff_full``), and read-back figures are from run 12, the run record *Read-back of the hand-off views*, on the views of the same layout. The typical and scan shift models were added after release 1.0, written from the release layout and read back in run 15 (run record *Typical and scan shift views*).

Views
-----

``make views`` writes the hand-off set into ``build/flow/views/`` from the routed layout:

======================================== ================================================================ ===============
File                                     Content                                                          Corner
======================================== ================================================================ ===============
``stereo_rerender.gds``                  routed layout with cells and macros as instances, a copy of the  all
                                         merged GDS that sign-off checks
``stereo_rerender.lef``                  abstract: size, signal pins on M4 and M5, supply straps on M7,   all
                                         obstructions on M1 to M7
``stereo_rerender_slow.lib``             timing model of mode ``func``, cell ``stereo_rerender``          SS, 0.63 V, 100 C
``stereo_rerender_typical.lib``          timing model of mode ``func``, cell ``stereo_rerender``          TT, 0.70 V, 25 C
``stereo_rerender_fast.lib``             timing model of mode ``func``, cell ``stereo_rerender``          FF, 0.77 V, 0 C
``stereo_rerender_scan_shift_slow.lib``  timing model of mode ``scan_shift``, cell ``stereo_rerender``    SS, 0.63 V, 100 C
``stereo_rerender_scan_shift_fast.lib``  timing model of mode ``scan_shift``, cell ``stereo_rerender``    FF, 0.77 V, 0 C
``stereo_rerender.v``                    routed netlist without tap and filler cells (the decap cells     all
                                         that fill the rows stay in it)
``stereo_rerender.spef``                 parasitics of the final extraction, which every model was        all
                                         written from
``stereo_rerender_func.sdc``             constraints of mode ``func``, as committed                       all
``stereo_rerender_scan_shift.sdc``       constraints of mode ``scan_shift``, as committed                 all
``stereo_rerender_pins.txt``             the 253 signal pins by edge and position, with layer and x, y    all
                                         in um
======================================== ================================================================ ===============

The kit has one set of extraction rules, so one SPEF file serves every corner. Sign-off extracts the layout once and reads the same parasitics at SS, TT and FF. The views' SPEF is OpenROAD's extraction of the routed layout, and in run 11 it was equal to sign-off's own extraction except for its date line. The typical model is therefore written from the same file as the slow and fast ones. Each model is written in a session of its own, since a session with both corners loaded would give the fast model the slow clock-to-output. The constraints that the models are written from leave out ``set_driving_cell``, because the model would otherwise count the clock port's driver into every arc. The folder also holds the five sessions' logs, ``views.sdc`` and ``views_scan_shift.sdc`` (the constraints that the models were written from) and the make stamp ``views.inputs``.

The models' delay arcs (clock to output, plane bus, clock tree) are nominal, and their setup and hold arcs already carry the block's derates (5%, and 10% on the SRAMs). Apply your own cell delay derate to the block instance as you do to your cells, and no derate to its checks. On the run 08 views, writing the slow model without derates changed only its setup, hold, pulse width and period arcs, and the read-back of run 12 derates the block instance in this way (run record *Read-back of the hand-off views*).

Clock
-----

``clk`` enters at the west edge (M4, y = 92.22 um) and drives every register and all 24 SRAMs. ``rst_n`` is synchronous and registered at the west edge. The block has no other clock or reset.

The insertion delay from the ``clk`` pin, with the specification's port driver and the 5% derates:

====== ================= ===================== ================= ======================= ===================
Corner Earliest register Mean (budget origin)  Latest register   Origin, early and late  Model, tree paths
====== ================= ===================== ================= ======================= ===================
SS     382.6 ps          395.5 ps              425.4 ps          364.0 and 426.9 ps      366.0 to 426.2 ps
TT     308.5 ps          319.7 ps              349.5 ps          295.1 and 344.2 ps      296.6 to 350.5 ps
FF     269.4 ps          280.0 ps              310.5 ps          260.6 and 299.4 ps      260.0 to 312.2 ps
====== ================= ===================== ================= ======================= ===================

The register columns are sign-off's arrival at each register, midway between early and late (``make port-timing`` on run 11). The origin is the register that the port budgets count from (``u_reverse.cost_new[6]`` at SS, ``u_check.right_final[2][29]`` at TT, ``u_input.tag_reverse[26]`` at FF), timed on sign-off's own files by ``scripts/signoff_reference.tcl`` (``build/views_check/reference/``). The last column is the models' ``min_clock_tree_path`` and ``max_clock_tree_path`` at a 0 ps clock transition. At 20 ps they are 3 ps (FF) to 5 ps (SS) longer. The scan shift models have the same tree paths as the ``func`` models of their corner (run 15).

The port budgets (*Interface*, *Ports*) count from the mean clock arrival at the block's registers, which the block's constraints take from a reference register. With the block as a model, put the budgets' edge at that register's arrival: input delay = budget + arrival and output delay = budget − arrival. Sign-off times the reference register's clock like any other clock path, so its maximum budgets count from the late arrival and its minimum budgets from the early one. ``mean_clock_arrival`` gives the midpoint. At SS that is ``set_input_delay -max`` 364 + 426.9 ps and ``-min`` 0 + 364.0 ps, ``set_output_delay -max`` 409 − 426.9 ps (364 − 426.9 ps on the plane bus) and ``-min`` 0 − 364.0 ps. If you count from the mean instead, your port slacks move by up to 31 ps at SS and 19 ps at FF from sign-off's.

Port and plane bus margins
--------------------------

Worst setup and hold slack by port group in mode ``func`` (``make port-timing`` on run 11):

==================== =============== =============== ===============
Group                SS setup/hold   TT setup/hold   FF setup/hold
==================== =============== =============== ===============
``gfx_plane``        62.8 / 52.6     75.5 / 42.3     82.8 / 36.8
``rst_n``            261.0 / 77.5    338.8 / 45.2    379.8 / 23.4
``scan_in``          206.3 / 93.2    298.1 / 59.0    348.8 / 37.9
``scan_out``         258.0 / 120.7   317.9 / 82.2    348.5 / 58.7
``vin_config``       246.7 / 93.3    325.1 / 56.5    367.9 / 33.9
``vin_data``         191.8 / 86.8    291.1 / 51.8    345.0 / 30.6
``vin_frame_start``  256.7 / 85.9    332.3 / 49.9    375.2 / 27.7
``vin_line_end``     260.0 / 82.2    333.5 / 48.6    375.2 / 27.8
``vin_line_start``   257.8 / 83.0    333.9 / 48.3    373.6 / 27.1
``vin_valid``        193.7 / 137.1   291.8 / 84.2    344.9 / 51.8
``vout_config``      295.5 / 140.4   345.8 / 101.2   372.5 / 76.8
``vout_data``        252.8 / 93.1    315.0 / 72.8    347.4 / 59.7
``vout_frame_start`` 290.0 / 144.2   339.2 / 106.2   365.1 / 82.8
``vout_line_end``    317.2 / 120.2   362.0 / 87.1    385.1 / 66.3
``vout_line_start``  302.1 / 133.0   349.6 / 97.4    374.0 / 75.5
``vout_valid``       284.7 / 154.6   334.5 / 114.2   360.0 / 90.1
==================== =============== =============== ===============

All figures are in ps. Input groups count from the port to the first register, output groups from the last register to the port, and ``gfx_plane`` from ``gfx_plane_in`` to ``gfx_plane_out``. ``scan_en`` is held at 0 in ``func`` and has no path.

Plane bus
---------

``gfx_plane_in[i]`` is on the north edge and ``gfx_plane_out[i]`` on the south edge at the same x = 584.508 + 0.768·i um (i = 0 to 63, so 584.508 to 632.892 um), both on M5 (``stereo_rerender_pins.txt``). Route the top's wires to these pins straight from the north and south neighbours. The crossing has no register. Buffers at both ends carry it on M7 through a corridor without supply straps.

The crossing delay as sign-off run 11 measures it, from the pin of ``gfx_plane_in[i]`` (with the port driver) to ``gfx_plane_out[i]`` (with 5 fF), derated:

====== ================== ==================
Corner Longest (bit)      Shortest (bit)
====== ================== ==================
SS     88.2 ps (4)        60.6 ps (56)
TT     75.5 ps (4)        50.3 ps (56)
FF     68.2 ps (4)        44.8 ps (56)
====== ================== ==================

``make port-timing`` (``scripts/port_timing.py``) prints this table from any sign-off run folder. Both ends of the bus count from the same reference arrival, so the longest crossing is 909 − 30 − 364 − 364 ps less the setup slack, and the shortest is the hold slack plus 8 ps. The full path reports of bit 4 (late) and bit 56 (early) that ``scripts/signoff_reference.tcl`` writes from sign-off's own files give 88.237 and 60.564 ps at SS, as the formula does.

Abstract and routing over the block
-----------------------------------

The block is 691.74 by 184.41 um. The abstract obstructs M1 to M7 and the four threshold-voltage implant layers over the whole block, 0.096 um past each edge, so your router can cross the block on M8 and M9 only. The signal pins are 0.024 um wide on the die edge: M4 on the west and east edges, M5 on the north and south edges. ``stereo_rerender_pins.txt`` lists them in order along each edge.

Power
-----

VDD and VSS are 49 vertical M7 straps each in the abstract, 0.544 um wide and 12.8 um apart, from y = 2.151 to 182.259 um (``flow/pdn.tcl`` sets the width, pitch and corridor). The VSS straps lie 6.4 um west of the VDD straps, from x = 5.088 um (VSS) and 11.488 um (VDD) to 683.488 um (VSS). Between x = 575.232 and 638.688 um there are no straps, because the plane bus crosses there on M7. Connect your M8 grid to the straps with V7 vias.

The block's static drop is designed for 1.5% of the supply at its pins, with the macros at the specification's power (3.0 mW per 256x256, 1.6 mW per 256x128, 0.8 mW per 256x64). Sign-off run 11 measured 8.38 mV (1.20%) on VDD and 6.71 mV (0.96%) on VSS with ideal supplies on all 49 straps of each net. The chip grid's own drop adds to it, and the two together must stay within the specification's 2%.

The timing models carry no power data (no leakage or internal power groups), so a power analysis of the top cannot take the block's power from them. Put the block into your TT power estimate with sign-off's figure: 159.0 mW on the workload activity in mode ``func`` at TT (sign-off run 11), of which 132.8 mW is in the SRAMs. The SRAM share rests on their typical-only views and the specification's macro power, so it is an estimate. Use the typical model for the top's timing at TT, for example for the slews and arrival times at the block's pins that your power analysis needs.

Scan
----

In ``scan_shift`` mode the clock runs at 100 MHz, ``scan_en`` is high, and the 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. All their pins are on the west edge (M4), ``scan_in[i]`` at y = 84.540 − 3.840·i um and ``scan_out[i]`` 1.920 um below it. SDFH scan flops have only an inverted output, so a chain can invert its data. ``make check-scan`` traced these chains in the routed layout:

======================================= ============ ===========
Chains                                  Flops        Data
======================================= ============ ===========
0, 1, 2, 4, 5, 7, 8, 10, 11, 13, 14     1374 each    not inverted
3, 6, 9, 12, 15                         1373 each    inverted
======================================= ============ ===========

That is 21,979 flops in all (``build/checks/scan/chains.log`` of run 11). The shift passed through all 16 chains on the same layout.

Time scan shift at the top with ``stereo_rerender_scan_shift_slow.lib`` and ``stereo_rerender_scan_shift_fast.lib``, and take the block's budgets from ``stereo_rerender_scan_shift.sdc`` as you do for ``func``. The ``func`` models hold ``scan_en`` at 0, so they have no arc on it and leave the enable untimed at the top. The scan shift models add the setup and hold arcs of ``scan_en`` to the ``func`` models' arcs. In the read-back of run 15 every other port group had the same hold slack in both modes, and its setup slack moved by exactly the change of period and budgets. There is no scan shift model at TT. The slow and fast models bound setup and hold, and scan shift had +1,881.8 ps of setup slack at SS in sign-off run 11.

Hold in a flat top
------------------

A block's inner hold can read 4 to 6 ps worse in flat top-level timing than in the block alone. Plan on 6 ps. The figures here are sign-off run 11's hold slacks of every endpoint (``timing/func/*/sta.tsv``). At FF the block's worst inner hold slack is 10.7 ps (a scan data input, ``u_synthesis.left_window[11][10]$_DFF_P_/SI``), so at least 4.7 ps remain. No inner endpoint is below 6 ps or 10 ps, and 3,474 are below 15 ps (3,467 of them scan data inputs). At SS and TT the worst inner hold slacks are 27.2 and 16.8 ps. The worst port hold at FF is 23.4 ps (``rst_n``), and the plane bus has 36.8 ps.

Timing model against sign-off
-----------------------------

``make views-check`` reads the views back as a top would, one model per session: ``func`` at SS, TT and FF, and ``scan_shift`` at SS and FF. It loads the LEF and one model into ``openroad``, instantiates the block in a top with every port wired to a top port, and applies the views' constraints of the model's mode at the top with the budgets moved to the reference arrivals above. It then compares each port group's worst setup and hold slack with the sign-off session of the same mode and corner, and fails if one differs by more than 5 ps. Sign-off times both modes at all three corners, so the typical model is read back against sign-off's own TT figures like the others. The check also fails unless the views' GDS and the constraints of both modes are the ones that sign-off checked (by SHA-256 against the run's report), and it cannot run with a model missing. ``make views-check-bad`` shows it failing on three edited models: a slow and a typical model with one plane bus arc 20 ps too fast, and a slow scan shift model with every scan output 20 ps too fast.

On the views of run 11 the check passes, with all 64 group slacks within 5 ps of sign-off's (run record *Read-back of the hand-off views*). The largest difference is ``vin_config`` setup at SS, which the model reads 4.3 ps worse than sign-off. ``vin_line_end`` and ``vin_line_start`` come next at up to 4.2 ps, and every other group is within 2.4 ps, the plane bus within 0.3 ps. These three inputs drive 12 to 15 fF of wire inside the block, and the model gives that wire's delay as seen from an ideal source, while sign-off drives it from the port driver (``BUFx4``). With these views you can time the block from the models and expect sign-off's port slacks to within those differences.

Run 15 wrote the typical and scan shift models from the release 1.0 layout and read all five models back against sign-off run 13 of the same layout. All 164 group slacks were within 5 ps:

============== ====== ==================== ========================================
Mode           Corner Group slacks in 5 ps Largest difference, views minus sign-off
============== ====== ==================== ========================================
``func``       SS     32 of 32             −4.3 ps, ``vin_config`` setup
``func``       TT     32 of 32             −3.9 ps, ``vin_config`` setup
``func``       FF     32 of 32             −3.6 ps, ``vin_line_end`` setup
``scan_shift`` SS     34 of 34             −4.3 ps, ``vin_config`` setup
``scan_shift`` FF     34 of 34             −3.6 ps, ``vin_line_end`` setup
============== ====== ==================== ========================================

``scan_en``, the group that only scan shift times, read 1.3 ps (SS) and 2.4 ps (FF) worse in setup and 1.2 and 1.5 ps better in hold than sign-off. ``make views-check-bad`` rejected the three edited models on the same views (plane bus hold 16.3 ps worse at SS and 16.6 ps at TT, ``scan_out`` hold 18.8 ps worse in scan shift at SS).

The views of run 08 failed this check, with every port group but the plane bus 15 to 27 ps off. Their models had been written from the layout tool's extraction, which read the clock tree 17 to 21 ps shorter than sign-off's, so the flow now extracts with OpenROAD as sign-off does.
