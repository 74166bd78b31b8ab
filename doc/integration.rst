Integration notes
=================

``stereo_rerender`` is delivered as one hardened block for the chip top. It sits between the HDR tone mapper (north) and the graphics blender (south), takes video on its west edge and gives video out on its east edge, and carries the graphics engine's plane bus across from north to south. Every figure below names the run or file it comes from. Release 1.3's figures come mostly from sign-off run 33 (``build/signoff_full``, SIGNOFF PASS with 30 checks passed and antenna, rebuilt, levels and record not applicable) of the routed layout whose DEF has the SHA-256 0c4f31bc8740..., layout E of the run record *Layouts of release 1.3*. The rest come from the views of that layout in ``build/flow/views/`` and from the project's checks on both. Release 1.1 figures (sign-off run 22) and release 1.2 figures (run 28) are kept only where a sentence compares them.

Release 1.3 is a new base-layer layout with release 1.2's function in the RTL. Nothing changes at the block's boundary. The pins, pin order, outline and supply straps are release 1.1's, taken from its routed DEF by the pin contract (*Specification*, Pin contract). In run 33, sign-off's frozen table compared the final layout's ports, pin shapes, pin order and outline with release 1.1's routed DEF and found 0 changes in each. That table leaves the supply pins out. The floorplan's power grid step compares the VDD and VSS straps with the contract instead ("supply pins as in the pin contract" in this layout's floorplan log). The views' abstract ``stereo_rerender.lef`` has the same SHA-256 as release 1.1's (9cc0f91d715d...), straps and obstructions included, and ``stereo_rerender_pins.txt`` is identical to release 1.1's too. A top that was built for release 1.1 or 1.2 therefore takes the block without any change to its floorplan, routing or grid. For the top, release 1.3 changes these things:

- a buffer sits at every signal pin, a ``BUFx4`` behind each input and a ``BUFx2`` ahead of each output, so the port slacks moved against release 1.1 (Port and plane bus margins) and the models read back within 0.8 ps of sign-off (Timing model against sign-off)
- the layout holds 812 spare cells in 58 groups, which have no function until a metal-only change uses them (Spare cells)
- the clock tree is new, and the models' tree paths now end on registers rather than SRAM clock pins (Clock)
- the netlist and its scan chains are new, so scan patterns must be generated again (Scan)
- filler pixels of a row that the next line tick cuts off leave as black (luma 64, chroma 512) in place of 0 (*Interface*, Output beats)

Release 1.4 is a metal-only ECO on release 1.3's routed layout, and nothing changes at the block's boundary either. Sign-off run 39 compared the ECO layout with release 1.3's routed DEF and found 0 changes in ports, pins, pin order, outline, clock tree, placement and base layers, with 0 cells added, removed, moved or resized and 60 nets rerouted, all inside the block near the view side's registers (*Release 1.4 ECO*). The views of release 1.4 are new files from the ECO layout, written by ``make eco-views`` into ``build/eco/views/``, with the same names and contents as listed below. Their abstract ``stereo_rerender.lef`` is byte for byte release 1.3's (SHA-256 9cc0f91d715d...), and they read back within 0.8 ps of run 39 on all 198 group slacks. The port slacks, the plane bus (+59.8 ps setup at SS, +36.9 ps hold at FF), the clock arrivals, power (86.1 mW) and the static drop of run 39 equal run 33's to within 0.1 ps, 1 uW and 0.01%, so the figures below, which name run 33, hold for release 1.4. For the top, release 1.4 changes these things:

- the row after a short row leaves with the view side's disparities at zero, like the pass-through row before a late row; its pixels are not specified in either release (*Specification*, Video timing and the input window)
- the scan chains are release 1.3's and shift the same, but the capture logic of one register (``u_view_disparity.late``) changed, so release 1.3's scan patterns must be simulated or generated again (Scan)
- 33 of the 812 spare cells now drive the ECO's nets (``doc/spare_cells.rst``), and 721 remain free for a later change

Views
-----

``make views`` writes the hand-off set into ``build/flow/views/`` from the routed layout:

========================================== ================================================================ ===============
File                                       Content                                                          Corner
========================================== ================================================================ ===============
``stereo_rerender.gds``                    routed layout with cells and macros as instances, a copy of the  all
                                           merged GDS that sign-off checks
``stereo_rerender.lef``                    abstract: size, signal pins on M4 and M5, supply straps on M7,   all
                                           obstructions on M1 to M7
``stereo_rerender_slow.lib``               timing model of mode ``func``, cell ``stereo_rerender``          SS, 0.63 V, 100 C
``stereo_rerender_typical.lib``            timing model of mode ``func``, cell ``stereo_rerender``          TT, 0.70 V, 25 C
``stereo_rerender_fast.lib``               timing model of mode ``func``, cell ``stereo_rerender``          FF, 0.77 V, 0 C
``stereo_rerender_scan_shift_slow.lib``    timing model of mode ``scan_shift``, cell ``stereo_rerender``    SS, 0.63 V, 100 C
``stereo_rerender_scan_shift_typical.lib`` timing model of mode ``scan_shift``, cell ``stereo_rerender``    TT, 0.70 V, 25 C
``stereo_rerender_scan_shift_fast.lib``    timing model of mode ``scan_shift``, cell ``stereo_rerender``    FF, 0.77 V, 0 C
``stereo_rerender.v``                      routed netlist without tap and filler cells (the decap cells     all
                                           that fill the rows and the 812 spare cells stay in it)
``stereo_rerender.spef``                   parasitics of the final extraction, which every model was        all
                                           written from
``stereo_rerender_func.sdc``               constraints of mode ``func``, as committed                       all
``stereo_rerender_scan_shift.sdc``         constraints of mode ``scan_shift``, as committed                 all
``stereo_rerender_pins.txt``               the 253 signal pins by edge and position, with layer and x, y    all
                                           in um
========================================== ================================================================ ===============

The kit has one set of extraction rules, so one SPEF file serves every corner. Sign-off extracts the layout once and reads the same parasitics at SS, TT and FF. The views' SPEF is OpenROAD's extraction of the routed layout, and it is equal to run 33's own extraction except for its date line. The typical model is therefore written from the same file as the slow and fast ones. Each model is written in a session of its own, since a session with both corners loaded would give the fast model the slow clock-to-output. The constraints that the models are written from leave out ``set_driving_cell``, because the model would otherwise count the clock port's driver into every arc. The folder also holds the six sessions' logs, ``views.sdc`` and ``views_scan_shift.sdc`` (the constraints that the models were written from) and the make stamp ``views.inputs``.

The models' delay arcs (clock to output, plane bus, clock tree) are nominal, and their setup and hold arcs already carry the block's derates (5%, and 10% on the SRAMs). Apply your own cell delay derate to the block instance as you do to your cells, and no derate to its checks. On the run 08 views, writing the slow model without derates changed only its setup, hold, pulse width and period arcs, and the read-back (Timing model against sign-off) derates the block instance in this way.

Clock
-----

``clk`` enters at the west edge (M4, y = 92.22 um) and drives every register and all 24 SRAMs. ``rst_n`` is synchronous and registered at the west edge. The block has no other clock or reset.

The insertion delay from the ``clk`` pin, with the specification's port driver and the 5% derates:

====== ================= ===================== ================= ======================= ===================
Corner Earliest register Mean (budget origin)  Latest register   Origin, early and late  Model, tree paths
====== ================= ===================== ================= ======================= ===================
SS     391.6 ps          404.2 ps              428.2 ps          375.1 and 433.3 ps      374.1 to 428.6 ps
TT     311.7 ps          324.5 ps              348.9 ps          302.3 and 346.7 ps      299.1 to 349.8 ps
FF     269.2 ps          282.8 ps              307.6 ps          263.5 and 302.0 ps      259.5 to 308.8 ps
====== ================= ===================== ================= ======================= ===================

The register columns are sign-off's arrival at each of the 22,038 flip-flops, the 58 spare flip-flops among them, midway between early and late (``make port-timing`` on run 33). The origin is the register that the port budgets count from (``u_synthesis.right_window[28][11]`` at SS, ``u_census.window_mid[1][10][1]`` at TT, ``u_census.word_down[1][1][3]`` at FF), timed on sign-off's own files by ``scripts/signoff_reference.tcl`` (``build/views_check/reference/``). The last column is the models' ``min_clock_tree_path`` and ``max_clock_tree_path`` at a 0 ps clock transition. At 20 ps they are 3 ps (FF) to 5 ps (SS) longer. The scan shift models have the same tree paths as the ``func`` models of their corner (``make views-check`` on run 33). The 118 port registers in ``func`` arrive within 10.6 ps (SS), 8.9 ps (TT) and 9.0 ps (FF) of the mean, against sign-off's window of 45.5 ps. In release 1.1 that figure was 17.7 ps at SS (run 22). Sign-off's ``port_skew_ns`` of 24.9 ps is the ``scan_shift`` figure over all 21,980 chain registers, whose window is 500 ps.

The port budgets (*Interface*, Ports) count from the mean clock arrival at the block's registers, which the block's constraints take from a reference register. With the block as a model, put the budgets' edge at that register's arrival: input delay = budget + arrival and output delay = budget − arrival. Sign-off times the reference register's clock like any other clock path, so its maximum budgets count from the late arrival and its minimum budgets from the early one. ``mean_clock_arrival`` gives the midpoint. At SS that is ``set_input_delay -max`` 364 + 433.3 ps and ``-min`` 0 + 375.1 ps, ``set_output_delay -max`` 409 − 433.3 ps (364 − 433.3 ps on the plane bus) and ``-min`` 0 − 375.1 ps. If you count from the mean instead, your port slacks move by up to 29 ps at SS and 19 ps at FF from sign-off's.

Both ends of the models' tree paths are register clock pins at every corner, the earliest that of ``u_check.window_disparity[6][10]`` and the latest that of ``u_cost_store.g_station[2].u_station.bank_write_data[106]``. The SRAMs lie inside that range, each behind a clock gate of its own that hangs early on the register tree. The latest SRAM clock pin (line store macro 3 at SS and TT, cost store bank 12 at FF) is 11.7 ps before the latest register at SS. In release 1.1, the SRAM of cost store bank 8 was the latest tree path, 4.8 ps after the latest register at SS (run 25). ``make views-clock-sinks`` times every clock pin in the models' own terms, with an ideal clock source and nominal delays (run 33):

====== ================= ================= ====================== =================
Corner Registers         SRAMs             Sign-off's registers   Tree builder
====== ================= ================= ====================== =================
SS     374.1 to 428.5 ps 374.9 to 416.8 ps 391.6 to 428.2 ps      444.0 ps
TT     299.0 to 349.7 ps 300.4 to 337.3 ps 311.7 to 348.9 ps      364.7 ps
FF     259.5 to 308.8 ps 260.9 to 295.7 ps 269.2 to 307.6 ps      322.6 ps
====== ================= ================= ====================== =================

Both register columns count the 22,038 flip-flops. Sign-off's figures take the port driver and the midpoint of the derates, which puts sign-off's latest register 0.3 to 1.2 ps before the models' latest register. The models' longest tree path is therefore 0.4 ps (SS), 0.9 ps (TT) and 1.2 ps (FF) after sign-off's latest register, against 7.1 to 11.4 ps in release 1.1 (run 25). The last column is the mean of the rising and falling ``max_clock_tree_path`` at 0 ps, which OpenROAD's tree builder takes as a macro's insertion delay.

Balance the block's ``clk`` pin for its registers, not for the tree paths. The port budgets count from the origin, so your tree must deliver the clock to the block's pin ahead of your own registers by the origin's mean arrival: 404.2 ps at SS, 324.5 ps at TT and 282.8 ps at FF. A tree builder that takes the block's insertion delay from the models would clock the block's registers about 40 ps earlier than the budgets assume, which your hold on the block's outputs would then have to cover. Build your tree without the block's insertion delay in that case, balance the block's pin to the origin by hand, and then check the block's port slacks with the models, whose arcs carry each port register's own clock arrival.

Port and plane bus margins
--------------------------

Each of the 63 signal inputs drives one ``BUFx4`` at its pin, and each of the 61 signal outputs is driven by one ``BUFx2`` at its pin (run 33's timing sessions name each port's buffer). Both are fixed in place, so that the wire between a pin and the logic lies inside the block (*Specification*, Port buffers). ``clk`` feeds the clock tree's root buffer, and the plane bus has its own edge buffers. In run 32, ``make check-port-buffers`` found every buffer of this DEF within the specification's 5 um of its pin, the farthest being that of ``vout_data[5]`` at 3.80 um. It was not run again on run 33.

Worst setup and hold slack by port group in mode ``func`` (``make port-timing`` on run 33), with the change at SS against release 1.1 (run 22):

==================== =============== =============== =============== ==================
Group                SS setup/hold   TT setup/hold   FF setup/hold   SS change from 1.1
==================== =============== =============== =============== ==================
``gfx_plane``        59.8 / 52.6     72.7 / 42.4     80.1 / 36.8     −0.9 / −0.9
``rst_n``            223.0 / 111.9   314.5 / 71.8    361.0 / 41.2    −41.2 / +40.9
``scan_in``          217.7 / 69.5    307.9 / 41.7    356.2 / 25.9    −24.6 / +22.9
``scan_out``         281.3 / 103.0   331.9 / 68.4    361.5 / 49.2    +24.8 / −7.2
``vin_config``       232.0 / 107.5   317.2 / 69.9    361.0 / 41.3    −23.6 / +22.7
``vin_data``         208.6 / 89.6    301.4 / 56.8    348.9 / 32.3    −28.4 / +27.1
``vin_frame_start``  226.6 / 113.4   310.6 / 76.2    353.5 / 48.9    −39.8 / +38.8
``vin_line_end``     230.2 / 110.3   316.5 / 70.2    360.8 / 41.5    −36.5 / +35.9
``vin_line_start``   298.4 / 56.5    357.0 / 30.9    392.0 / 17.1    +21.5 / −9.7
``vin_valid``        224.3 / 111.0   315.7 / 70.4    361.8 / 39.5    −17.0 / +18.2
``vout_config``      278.7 / 158.5   330.4 / 114.4   359.5 / 88.2    +5.1 / −2.9
``vout_data``        265.4 / 111.4   317.6 / 81.4    347.2 / 65.1    +6.5 / +9.8
``vout_frame_start`` 275.6 / 162.3   326.9 / 117.8   355.9 / 91.8    −22.4 / +25.6
``vout_line_end``    277.4 / 161.7   328.0 / 116.5   357.5 / 90.6    −35.9 / +36.6
``vout_line_start``  268.4 / 170.0   321.0 / 122.7   352.2 / 95.2    −30.1 / +33.1
``vout_valid``       269.6 / 166.6   318.7 / 121.7   348.6 / 95.4    +0.9 / −2.0
==================== =============== =============== =============== ==================

All figures are in ps. Input groups count from the port to the first register, output groups from the last register to the port, and ``gfx_plane`` from ``gfx_plane_in`` to ``gfx_plane_out``. ``scan_en`` is held at 0 in ``func`` and has no path. The change is run 33 less the table of run 22 (release 1.1's integration notes, commit 68fec21).

Against release 1.1, most inputs lost 17 to 41 ps of setup at SS and gained about as much hold, because the wire from the pin now runs behind a ``BUFx4`` at the pin to the first register. Release 1.2's 60 buffers at the pins had moved the same inputs by 20 to 35 ps (run 28). ``vin_line_start`` went the other way, by +21.5 ps of setup and −9.7 ps of hold at SS. Its 17.1 ps of hold at FF is the least of any port, and more than release 1.1's worst port hold at FF, 12.1 ps on ``scan_in`` (run 22). Three of the sideband outputs lost 22 to 36 ps of setup and gained as much hold, because their wire now runs ahead of the ``BUFx2`` at the pin. The other outputs moved by up to 10 ps, except ``scan_out``, which gained 24.8 ps of setup. The plane bus moved by under 1 ps. Up to 5 ps of each change comes from the reference arrivals, which moved from 374.1 and 438.0 ps at SS in run 22 to 375.1 and 433.3 ps. Apart from the plane bus, the worst port setup is 208.6 ps at SS (``vin_data``), against 237.0 ps in release 1.1.

Plane bus
---------

``gfx_plane_in[i]`` is on the north edge and ``gfx_plane_out[i]`` on the south edge at the same x = 584.508 + 0.768·i um (i = 0 to 63, so 584.508 to 632.892 um), both on M5 (``stereo_rerender_pins.txt``). Route the top's wires to these pins straight from the north and south neighbours. The crossing has no register. Buffers at both ends carry it on M7 through a corridor without supply straps.

The crossing delay as sign-off run 33 measures it, from the pin of ``gfx_plane_in[i]`` (with the port driver) to ``gfx_plane_out[i]`` (with 5 fF), derated:

====== ================== ==================
Corner Longest (bit)      Shortest (bit)
====== ================== ==================
SS     91.2 ps (4)        60.6 ps (10)
TT     78.3 ps (4)        50.4 ps (10)
FF     70.9 ps (4)        44.8 ps (18)
====== ================== ==================

``make port-timing`` (``scripts/port_timing.py``) prints this table from any sign-off run folder. Both ends of the bus count from the same reference arrival, so the longest crossing is 909 − 30 − 364 − 364 ps less the setup slack, and the shortest is the hold slack plus 8 ps. The full path reports of bit 4 (late) and bit 10 (early) that ``scripts/signoff_reference.tcl`` writes from sign-off's own files give 91.158 and 60.629 ps at SS, as the formula does. In release 1.1 the longest crossing at SS was 90.3 ps (run 22).

Abstract and routing over the block
-----------------------------------

The block is 691.74 by 184.41 um. The abstract obstructs M1 to M7 and the four threshold-voltage implant layers over the whole block, 0.096 um past each edge, so your router can cross the block on M8 and M9 only. The signal pins are 0.024 um wide on the die edge: M4 on the west and east edges, M5 on the north and south edges. ``stereo_rerender_pins.txt`` lists them in order along each edge.

Power
-----

VDD and VSS are 49 vertical M7 straps each in the abstract, 0.544 um wide and 12.8 um apart, from y = 2.151 to 182.259 um (``flow/pdn.tcl`` sets the width, pitch and corridor). The VSS straps lie 6.4 um west of the VDD straps, from x = 5.088 um (VSS) and 11.488 um (VDD) to 683.488 um (VSS). Between x = 575.232 and 638.688 um there are no straps, because the plane bus crosses there on M7. Connect your M8 grid to the straps with V7 vias.

The block's static drop is designed for 1.5% of the supply at its pins, with the macros at the specification's power (3.0 mW per 256x256, 1.6 mW per 256x128, 0.8 mW per 256x64). Sign-off run 33 measured 7.05 mV (1.01%) on VSS at the clock buffer ``clkbuf_9_9__f_clk`` (x = 95.8, y = 122.6 um) and 5.45 mV (0.78%) on VDD at ``clkbuf_leaf_20_clk`` (x = 56.0, y = 147.2 um), with ideal supplies on all 49 straps of each net. Release 1.1's worst was 7.91 mV (1.13%) on VDD (run 22). ``make check-targets`` reads the block's share as 1.01% against its 1.5%. The drop rests on the specification's macro power, because the SRAMs have typical-only views. The chip grid's own drop adds to it, and the two together must stay within the specification's 2%.

The timing models carry no power data (no leakage or internal power groups), so a power analysis of the top cannot take the block's power from them. Put the block into your TT power estimate with sign-off's figure: 86.1 mW on the workload activity in mode ``func`` at TT (run 33), of which 63.0 mW is in the SRAMs and 23.1 mW in the standard cells (release 1.1: 85.7 and 22.7 mW, run 22). The SRAMs' own views draw only 4.4 mW (3.1 mW of it leakage), and the other 58.6 mW is the specification's macro power, which sign-off adds whatever the activity. The SRAM share rests on their typical-only views and the specification's macro power, so it is an estimate. ``make power-table`` prints how the figures compose, and ``make check-targets`` reads 23.12 mW of standard cell power against the specification's 23.5 mW. Of the 84,912 placed cells, 6,446 (7.6%) are SLVT (``make check-targets``, limit 35%). Use the typical model for the top's timing at TT, for example for the slews and arrival times at the block's pins that your power analysis needs.

Spare cells
-----------

The base layers carry 812 spare cells in 58 groups, so that a later fix can be made in the metal layers alone (*Specification*, Spare cells). The list *Spare cells* (``doc/spare_cells.rst``) gives every spare with its cell, its place and the unit beside it, drawn from this layout's DEF. Each group has two ``NAND2xp5``, two ``NOR2xp33``, two ``INVx1``, an ``AO21x1``, an ``OA21x2``, an ``AO22x1``, an ``XOR2xp5``, two ``BUFx2``, a ``DFFHQNx1`` and a ``TIELOx1``. The spares are named ``spare_<region>_<group>_<cell>``.

The spares hold no function. Every input of a group, the flip-flop's D included, is tied low through the group's tie cell, and every output is left open. They are in the netlist view (``stereo_rerender.v``) but drive nothing, so the models have no arc through them. The 58 spare flip-flops are clocked from the register tree, because a metal-only change cannot add clock wiring in the base layers. They therefore count among the tree's sinks and in the clock arrivals above, and they are outside the scan chains (Scan). In the power table of run 33 (``make power-table``) they are the 58 ungated flip-flops of the row ``(inserted by the flow)``, with 0.08 mW at TT in its flops' column, against the specification's estimate of about 0.1 mW. The table does not split the clock tree buffers that reach them from the rest of the tree's 9.06 mW. ``make check-spares`` passed on this DEF in run 32, with every input on its group's tie net, the outputs open, the flip-flops on the tree and none in a chain. It was not run again on run 33.

A later metal-only change that uses spares changes the netlist, so it comes with new views, and with new scan patterns if it uses a spare flip-flop.

Scan
----

In ``scan_shift`` mode the clock runs at 100 MHz, ``scan_en`` is high, and the 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. All their pins are on the west edge (M4), ``scan_in[i]`` at y = 84.540 − 3.840·i um and ``scan_out[i]`` 1.920 um below it. SDFH scan flops have only an inverted output, so a chain can invert its data. In each band the flops behind one clock gate follow each other along the chain. ``make check-scan`` traced these chains in the routed layout of run 33 (``build/checks/scan/chains.log``):

=============================================== ============ ============
Chains                                          Flops        Data
=============================================== ============ ============
0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14          1374 each    not inverted
3, 7, 11, 15                                    1373 each    inverted
=============================================== ============ ============

That is 21,980 flops in all, and no spare flip-flop is among them. The shift passed through all 16 chains on the same layout (``build/checks/scan/shift.log``). ``build/checks/scan/chain_order.txt`` lists every chain's flops in shift order.

Generate your scan patterns again for release 1.3 from its netlist view. The netlist is new, synthesized from the release 1.3 RTL, and the chains were stitched again in the new placement, so neither their order nor their inversion is release 1.1's or 1.2's. The 58 spare flip-flops are outside the chains. Each has no scan and no reset, its D is tied low and its output is open, so treat it as a non-scan cell that drives nothing. No patterns were generated or simulated for these notes.

Time scan shift at the top with ``stereo_rerender_scan_shift_slow.lib``, ``stereo_rerender_scan_shift_typical.lib`` and ``stereo_rerender_scan_shift_fast.lib``, and take the block's budgets from ``stereo_rerender_scan_shift.sdc`` as you do for ``func``. The ``func`` models hold ``scan_en`` at 0, so they have no arc on it and leave the enable untimed at the top. The scan shift models add the setup and hold arcs of ``scan_en`` to the ``func`` models' arcs. In the read-back of run 33 every other port group had the same hold slack in both modes at each corner, and its setup slack moved by exactly the change of period and budgets. Scan shift had +1,878.8 ps of setup slack at SS in sign-off run 33.

Hold in a flat top
------------------

A block's inner hold can read 4 to 6 ps worse in flat top-level timing than in the block alone. Plan on 6 ps. The figures here are sign-off run 33's hold slacks of every endpoint (``timing/func/*/sta.tsv``). At FF the block's worst inner hold slack is 10.4 ps (an SRAM write data input, ``u_line_store.g_macro[5].u_sram.u_macro/wd_in[15]``), so at least 4.4 ps remain. That slack rests on the SRAM's typical-only view. The worst scan data input is 11.2 ps (``u_cost_store.g_station[1].u_station.read_data[74]$_DFF_P_/SI``). No inner endpoint is below 10 ps, and 3,131 are below 15 ps (3,118 of them scan data inputs, 12 SRAM inputs and one register data input). At SS and TT the worst inner hold slacks are 27.4 and 17.2 ps. The worst port hold at FF is 17.1 ps (``vin_line_start``), and the plane bus has 36.8 ps. Release 1.1 had 7.6 ps of inner hold at FF, which left 1.6 ps (run 22). With release 1.1's 6 ps margin, the routing ECO had left 6.9 ps on the first layout of release 1.3, so it now repairs hold to 8 ps (run record *Layouts of release 1.3*).

Timing model against sign-off
-----------------------------

``make views-check`` reads the views back as a top would, one model per session: ``func`` and ``scan_shift`` at SS, TT and FF. It loads the LEF and one model into ``openroad``, instantiates the block in a top with every port wired to a top port, and applies the views' constraints of the model's mode at the top with the budgets moved to the reference arrivals above. It then compares each port group's worst setup and hold slack with the sign-off session of the same mode and corner, and fails if one differs by more than 5 ps. Sign-off times both modes at all three corners, so every model is read back against sign-off's own figures. The check also fails unless the views' GDS and the constraints of both modes are the ones that sign-off checked (by SHA-256 against the run's report), and it cannot run with a model missing. The read-back drives the pins as sign-off does, with the ``BUFx4`` of the views' own constraints.

On the views of run 33 the check passes: all 198 group slacks are within 0.8 ps of sign-off's.

============== ====== ==================== ================================================
Mode           Corner Group slacks in 5 ps Largest difference, views minus sign-off
============== ====== ==================== ================================================
``func``       SS     32 of 32             −0.8 ps, ``vout_valid`` and ``scan_out`` setup
``func``       TT     32 of 32             −0.7 ps, ``vout_valid`` setup
``func``       FF     32 of 32             −0.5 ps, ``vout_valid`` setup
``scan_shift`` SS     34 of 34             −0.8 ps, ``vout_valid`` and ``scan_out`` setup
``scan_shift`` TT     34 of 34             −0.7 ps, ``vout_valid`` setup
``scan_shift`` FF     34 of 34             −0.5 ps, ``vout_valid`` setup
============== ====== ==================== ================================================

Every input group is within 0.4 ps and the plane bus within 0.2 ps. The output groups read up to 0.8 ps less setup than sign-off, which errs on the safe side. No group reads more than 0.3 ps more setup (``vin_line_end`` in scan shift at SS) or 0.1 ps more hold (the plane bus in scan shift at TT) than sign-off. ``scan_en``, the group that only scan shift times, reads 0.0 ps (SS), 0.4 ps (TT) and 0.2 ps (FF) less setup and 0.1 to 0.4 ps less hold than sign-off.

``make views-check-bad`` shows the check failing on four edited models: a slow and a typical model with one plane bus arc 20 ps too fast, and a slow and a typical scan shift model with every scan output 20 ps too fast. On run 33 it rejected all four, with 6 of 198 group slacks off by 17.0 to 20.5 ps (``gfx_plane`` hold in ``func`` at SS and TT, ``scan_out`` setup and hold in ``scan_shift`` at SS and TT).

The buffers at the pins are what closes the read-back. In release 1.1 the input buffers sat beside the input registers, up to 112 um of wire from their pins. A Liberty pin can carry such a wire only as capacitance at the pin and as delay inside the arcs, so the models read ``vin_line_start`` and ``vin_frame_start`` up to 5.9 ps off sign-off at SS, and 190 of 198 group slacks were within 5 ps (run 25). Release 1.2's ECO buffers at 60 pins brought every group within 0.6 ps (run 28). Release 1.3 has a buffer at every signal pin, inputs and outputs alike.

The views of run 08 failed this check, with every port group but the plane bus 15 to 27 ps off. Their models had been written from the layout tool's extraction, which read the clock tree 17 to 21 ps shorter than sign-off's, so the flow now extracts with OpenROAD as sign-off does.

Not run
-------

These notes rest on sign-off run 33, which was not run with the release bars (``--release``), and on the project's checks named above. The following were not run for release 1.3's layout:

- scan patterns, whether generated or simulated; ``make check-scan`` only shifts through the chains
- flat top-level timing, for which the 6 ps hold allowance above is a planning figure
- ``make views-ports``, the wire behind each input pin, on run 33
- ``make check-port-buffers`` and ``make check-spares`` on run 33 (both passed on the same DEF in run 32)
- a trial metal-only change that uses the spares
- the ``-bad`` targets of ``make check-scan``, ``make check-targets`` and ``make power-table``
- a top-level power or drop analysis, for which the models carry no data
