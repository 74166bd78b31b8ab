Integration notes
=================

``stereo_rerender`` is delivered as one hardened block for the chip top. It sits between the HDR tone mapper (north) and the graphics blender (south), takes video on its west edge and gives video out on its east edge, and carries the graphics engine's plane bus across from north to south. Every figure below names the run or file it comes from. They are release 1.1's, from sign-off run 22 (run record *Sign-off of release 1.1*, ``build/signoff_full``) of the layout at the frozen outline (run record *Layouts at the frozen outline*). The read-back of the views of that layout (``make views-check``) is part of run 22, and run 25 (run record *Read-back of the release 1.1 views*) repeats it with a scan shift model at TT and traces what it misses. Release 1.1 clocks each SRAM through a clock gate of its own and gates the synthesis stages and the line store read registers, and its scan chains keep the flops behind one gate together. Release 1.0's figures are kept only where a sentence compares them (sign-off run 11).

Release 1.2 is an ECO on release 1.1's layout (*Release 1.2 ECO*). Its outline, abstract, pins, pin order, power straps, clock tree and placement are release 1.1's, so every figure below holds for it unless a paragraph gives release 1.2's own from its sign-off run 28 (``build/signoff_eco``). For the top it changes three things. Every output pixel component lies within 4 to 1,019. The 60 inputs whose first cell lay over 20 um from the pin now have a ``BUFx4`` at the pin, so their models match sign-off (Timing model against sign-off) and their port slacks moved (Port and plane bus margins). And stage h captures the new limit, so scan patterns of release 1.1 must be generated again from the release 1.2 netlist. ``make signoff`` writes release 1.2's views into ``build/eco/views/``, with the same files as below.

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
                                           that fill the rows stay in it)
``stereo_rerender.spef``                   parasitics of the final extraction, which every model was        all
                                           written from
``stereo_rerender_func.sdc``               constraints of mode ``func``, as committed                       all
``stereo_rerender_scan_shift.sdc``         constraints of mode ``scan_shift``, as committed                 all
``stereo_rerender_pins.txt``               the 253 signal pins by edge and position, with layer and x, y    all
                                           in um
========================================== ================================================================ ===============

The kit has one set of extraction rules, so one SPEF file serves every corner. Sign-off extracts the layout once and reads the same parasitics at SS, TT and FF. The views' SPEF is OpenROAD's extraction of the routed layout, and in run 22 it is equal to sign-off's own extraction except for its date line. The typical model is therefore written from the same file as the slow and fast ones. Each model is written in a session of its own, since a session with both corners loaded would give the fast model the slow clock-to-output. The constraints that the models are written from leave out ``set_driving_cell``, because the model would otherwise count the clock port's driver into every arc. On the data inputs the line makes no difference, since a slow model written with it kept there was byte for byte the delivered one (run 25). The folder also holds the six sessions' logs, ``views.sdc`` and ``views_scan_shift.sdc`` (the constraints that the models were written from) and the make stamp ``views.inputs``.

The models' delay arcs (clock to output, plane bus, clock tree) are nominal, and their setup and hold arcs already carry the block's derates (5%, and 10% on the SRAMs). Apply your own cell delay derate to the block instance as you do to your cells, and no derate to its checks. On the run 08 views, writing the slow model without derates changed only its setup, hold, pulse width and period arcs, and the read-back of run 12 derates the block instance in this way (run record *Read-back of the hand-off views*).

Clock
-----

``clk`` enters at the west edge (M4, y = 92.22 um) and drives every register and all 24 SRAMs. ``rst_n`` is synchronous and registered at the west edge. The block has no other clock or reset.

The insertion delay from the ``clk`` pin, with the specification's port driver and the 5% derates:

====== ================= ===================== ================= ======================= ===================
Corner Earliest register Mean (budget origin)  Latest register   Origin, early and late  Model, tree paths
====== ================= ===================== ================= ======================= ===================
SS     393.1 ps          406.0 ps              447.0 ps          374.1 and 438.0 ps      374.3 to 454.1 ps
TT     315.4 ps          325.0 ps              359.2 ps          300.6 and 349.3 ps      298.6 to 370.3 ps
FF     272.4 ps          282.5 ps              314.9 ps          263.1 and 301.8 ps      258.8 to 326.3 ps
====== ================= ===================== ================= ======================= ===================

The register columns are sign-off's arrival at each register, midway between early and late (``make port-timing`` on run 22). The origin is the register that the port budgets count from (``u_reverse.cost_new[305]`` at SS, ``u_reverse.cost_new[475]`` at TT, ``u_synthesis.right_window[2][11]`` at FF), timed on sign-off's own files by ``scripts/signoff_reference.tcl`` (``build/views_check/reference/``). The last column is the models' ``min_clock_tree_path`` and ``max_clock_tree_path`` at a 0 ps clock transition. At 20 ps they are 3 ps (FF) to 5 ps (SS) longer. The scan shift models have the same tree paths as the ``func`` models of their corner (run 25). The 123 port registers in ``func`` arrive within 17.7 ps (SS), 16.9 ps (TT) and 17.1 ps (FF) of the mean, against sign-off's window of 45.5 ps. Sign-off's ``port_skew_ns`` of 40.9 ps is the ``scan_shift`` figure over all 21,979 registers, whose window is 500 ps.

The port budgets (*Interface*, *Ports*) count from the mean clock arrival at the block's registers, which the block's constraints take from a reference register. With the block as a model, put the budgets' edge at that register's arrival: input delay = budget + arrival and output delay = budget − arrival. Sign-off times the reference register's clock like any other clock path, so its maximum budgets count from the late arrival and its minimum budgets from the early one. ``mean_clock_arrival`` gives the midpoint. At SS that is ``set_input_delay -max`` 364 + 438.0 ps and ``-min`` 0 + 374.1 ps, ``set_output_delay -max`` 409 − 438.0 ps (364 − 438.0 ps on the plane bus) and ``-min`` 0 − 374.1 ps. If you count from the mean instead, your port slacks move by up to 32 ps at SS and 19 ps at FF from sign-off's.

Both ends of the models' tree paths are SRAM clock pins at every corner, the earliest that of cost store bank 5 and the latest that of bank 8 (bank 10 is within 0.2 ps of it). Each SRAM is clocked through a clock gate of its own that hangs early on the register tree, and the branch through bank 8's gate reaches the SRAM 4.8 ps after the latest register at SS. ``make views-clock-sinks`` times every clock pin in the models' own terms, with an ideal clock source and nominal delays (run 25):

====== ================= ================= ====================== =================
Corner Registers         SRAMs             Sign-off's registers   Tree builder
====== ================= ================= ====================== =================
SS     377.4 to 449.3 ps 374.2 to 454.1 ps 393.1 to 447.0 ps      467.9 ps
TT     303.9 to 360.0 ps 298.5 to 370.4 ps 315.4 to 359.2 ps      384.9 ps
FF     262.7 to 317.5 ps 258.8 to 326.4 ps 272.4 to 314.9 ps      340.3 ps
====== ================= ================= ====================== =================

Sign-off's figures count the 21,979 flip-flops only, with the port driver and the midpoint of the derates, which puts sign-off's latest register 0.8 to 2.6 ps before the models' latest register. The models' longest tree path is therefore 7.1 ps (SS), 11.1 ps (TT) and 11.4 ps (FF) after sign-off's latest register. In release 1.0 the SRAMs hung on the register tree without gates, and the longest path was a register's. The last column is the mean of the rising and falling ``max_clock_tree_path`` at 0 ps, which OpenROAD's tree builder takes as a macro's insertion delay.

Balance the block's ``clk`` pin for its registers, not for the tree paths. The port budgets count from the origin, so your tree must deliver the clock to the block's pin ahead of your own registers by the origin's mean arrival: 406.0 ps at SS, 325.0 ps at TT and 282.5 ps at FF. A tree builder that takes the block's insertion delay from the models would clock the block's registers about 60 ps earlier than the budgets assume, which your hold on the block's outputs would then have to cover. Build your tree without the block's insertion delay in that case, balance the block's pin to the origin by hand, and then check the block's port slacks with the models, whose arcs carry each port register's own clock arrival.

Port and plane bus margins
--------------------------

Worst setup and hold slack by port group in mode ``func`` in release 1.2 (``make port-timing VIEWS_CHECK_RUN=build/signoff_eco`` on run 28):

==================== =============== =============== ===============
Group                SS setup/hold   TT setup/hold   FF setup/hold
==================== =============== =============== ===============
``gfx_plane``        60.7 / 53.5     73.7 / 43.1     81.1 / 37.5
``rst_n``            237.0 / 96.3    321.8 / 60.4    367.5 / 34.2
``scan_in``          211.8 / 49.4    301.3 / 24.0    352.3 / 12.0
``scan_out``         254.1 / 107.6   318.9 / 75.6    351.9 / 54.9
``vin_config``       220.7 / 118.4   304.6 / 75.0    351.0 / 49.1
``vin_data``         210.6 / 90.6    300.1 / 53.1    347.0 / 29.4
``vin_frame_start``  242.2 / 99.0    320.1 / 60.4    363.5 / 37.5
``vin_line_end``     226.1 / 114.4   306.9 / 73.0    352.0 / 48.0
``vin_line_start``   255.9 / 87.1    325.8 / 52.0    370.4 / 33.6
``vin_valid``        212.0 / 120.1   303.8 / 74.4    354.0 / 45.1
``vout_config``      270.6 / 158.7   329.8 / 115.2   360.7 / 87.2
``vout_data``        255.5 / 98.1    319.0 / 76.0    351.7 / 59.5
``vout_frame_start`` 295.2 / 133.9   346.1 / 99.5    371.4 / 77.1
``vout_line_end``    310.5 / 122.4   356.0 / 91.6    378.0 / 71.5
``vout_line_start``  293.7 / 135.7   346.6 / 99.7    372.7 / 76.5
``vout_valid``       266.0 / 165.8   321.0 / 122.5   349.2 / 95.2
==================== =============== =============== ===============

Against release 1.1 (run 22), the buffered inputs lost 20 to 35 ps of setup and gained 20 to 35 ps of hold at SS, one ``BUFx4`` and the wire that it now drives. The output groups moved by up to 3 ps, because release 1.2's budgets count from another reference register (``make views-check`` prints its arrivals: 376.5 and 434.8 ps at SS).

All figures are in ps. Input groups count from the port to the first register, output groups from the last register to the port, and ``gfx_plane`` from ``gfx_plane_in`` to ``gfx_plane_out``. ``scan_en`` is held at 0 in ``func`` and has no path.

Plane bus
---------

``gfx_plane_in[i]`` is on the north edge and ``gfx_plane_out[i]`` on the south edge at the same x = 584.508 + 0.768·i um (i = 0 to 63, so 584.508 to 632.892 um), both on M5 (``stereo_rerender_pins.txt``). Route the top's wires to these pins straight from the north and south neighbours. The crossing has no register. Buffers at both ends carry it on M7 through a corridor without supply straps.

The crossing delay as sign-off run 22 measures it, from the pin of ``gfx_plane_in[i]`` (with the port driver) to ``gfx_plane_out[i]`` (with 5 fF), derated:

====== ================== ==================
Corner Longest (bit)      Shortest (bit)
====== ================== ==================
SS     90.3 ps (60)       61.5 ps (61)
TT     77.3 ps (60)       51.1 ps (61)
FF     69.9 ps (60)       45.5 ps (61)
====== ================== ==================

``make port-timing`` (``scripts/port_timing.py``) prints this table from any sign-off run folder. Both ends of the bus count from the same reference arrival, so the longest crossing is 909 − 30 − 364 − 364 ps less the setup slack, and the shortest is the hold slack plus 8 ps. The full path reports of bit 60 (late) and bit 61 (early) that ``scripts/signoff_reference.tcl`` writes from sign-off's own files give 90.264 and 61.514 ps at SS, as the formula does.

Abstract and routing over the block
-----------------------------------

The block is 691.74 by 184.41 um. The abstract obstructs M1 to M7 and the four threshold-voltage implant layers over the whole block, 0.096 um past each edge, so your router can cross the block on M8 and M9 only. The signal pins are 0.024 um wide on the die edge: M4 on the west and east edges, M5 on the north and south edges. ``stereo_rerender_pins.txt`` lists them in order along each edge.

Power
-----

VDD and VSS are 49 vertical M7 straps each in the abstract, 0.544 um wide and 12.8 um apart, from y = 2.151 to 182.259 um (``flow/pdn.tcl`` sets the width, pitch and corridor). The VSS straps lie 6.4 um west of the VDD straps, from x = 5.088 um (VSS) and 11.488 um (VDD) to 683.488 um (VSS). Between x = 575.232 and 638.688 um there are no straps, because the plane bus crosses there on M7. Connect your M8 grid to the straps with V7 vias.

The block's static drop is designed for 1.5% of the supply at its pins, with the macros at the specification's power (3.0 mW per 256x256, 1.6 mW per 256x128, 0.8 mW per 256x64). Sign-off run 22 measured 7.91 mV (1.13%) on VDD and 6.53 mV (0.93%) on VSS with ideal supplies on all 49 straps of each net, both at the clock buffer ``clkbuf_leaf_21_clk`` (x = 554.1, y = 98.0 um). The drop rests on the specification's macro power, because the SRAMs have typical-only views. The chip grid's own drop adds to it, and the two together must stay within the specification's 2%.

The timing models carry no power data (no leakage or internal power groups), so a power analysis of the top cannot take the block's power from them. Put the block into your TT power estimate with sign-off's figure: 85.7 mW on the workload activity in mode ``func`` at TT (sign-off run 22), of which 63.0 mW is in the SRAMs and 22.7 mW in the standard cells. The SRAM clocks are gated in release 1.1, so the SRAMs' own views draw only 4.4 mW (3.1 mW of it leakage), and the other 58.6 mW is the specification's macro power, which sign-off adds whatever the activity. The SRAM share rests on their typical-only views and the specification's macro power, so it is an estimate. ``make power-table`` prints how the figures compose. Release 1.0 drew 159.0 mW, of which 132.8 mW was in the SRAMs (run 11). Use the typical model for the top's timing at TT, for example for the slews and arrival times at the block's pins that your power analysis needs.

Scan
----

In ``scan_shift`` mode the clock runs at 100 MHz, ``scan_en`` is high, and the 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. All their pins are on the west edge (M4), ``scan_in[i]`` at y = 84.540 − 3.840·i um and ``scan_out[i]`` 1.920 um below it. SDFH scan flops have only an inverted output, so a chain can invert its data. In each band the flops behind one clock gate follow each other along the chain. ``make check-scan`` traced these chains in the routed layout:

======================================= ============ ===========
Chains                                  Flops        Data
======================================= ============ ===========
0, 1, 2, 4, 5, 7, 8, 10, 11, 13, 14     1374 each    not inverted
3, 6, 9, 12, 15                         1373 each    inverted
======================================= ============ ===========

That is 21,979 flops in all (``build/checks/scan/chains.log`` of the run 22 layout). The shift passed through all 16 chains on the same layout.

Time scan shift at the top with ``stereo_rerender_scan_shift_slow.lib``, ``stereo_rerender_scan_shift_typical.lib`` and ``stereo_rerender_scan_shift_fast.lib``, and take the block's budgets from ``stereo_rerender_scan_shift.sdc`` as you do for ``func``. The ``func`` models hold ``scan_en`` at 0, so they have no arc on it and leave the enable untimed at the top. The scan shift models add the setup and hold arcs of ``scan_en`` to the ``func`` models' arcs. In the read-back of run 25 every other port group had the same hold slack in both modes at each corner, and its setup slack moved by exactly the change of period and budgets. Scan shift had +1,879.7 ps of setup slack at SS in sign-off run 22.

Hold in a flat top
------------------

A block's inner hold can read 4 to 6 ps worse in flat top-level timing than in the block alone. Plan on 6 ps. The figures here are sign-off run 22's hold slacks of every endpoint (``timing/func/*/sta.tsv``). At FF the block's worst inner hold slack is 7.6 ps (an SRAM write data input, ``u_cost_store.g_bank[8].u_sram.u_macro/wd_in[155]``), so at least 1.6 ps remain. That slack rests on the SRAM's typical-only view. The worst scan data input is 8.8 ps (``u_synthesis.inner_first_e[2][0]$_DFFE_PP_/SI``). No inner endpoint is below 6 ps, 3 are below 10 ps, and 3,906 are below 15 ps (3,891 of them scan data inputs and 10 SRAM inputs). At SS and TT the worst inner hold slacks are 24.8 and 15.0 ps. The worst port hold at FF is 12.1 ps (``scan_in``), and the plane bus has 37.5 ps. Release 1.0 had 10.7 ps of inner hold at FF (run 11). Release 1.1 repairs hold before routing with the routing ECO's 6 ps margin in place of 12 ps (run record *Layouts at the frozen outline*), so less of the margin is left for a flat top.

Timing model against sign-off
-----------------------------

``make views-check`` reads the views back as a top would, one model per session: ``func`` and ``scan_shift`` at SS, TT and FF. It loads the LEF and one model into ``openroad``, instantiates the block in a top with every port wired to a top port, and applies the views' constraints of the model's mode at the top with the budgets moved to the reference arrivals above. It then compares each port group's worst setup and hold slack with the sign-off session of the same mode and corner, and fails if one differs by more than 5 ps. Sign-off times both modes at all three corners, so every model is read back against sign-off's own figures. The check also fails unless the views' GDS and the constraints of both modes are the ones that sign-off checked (by SHA-256 against the run's report), and it cannot run with a model missing. ``make views-check-bad`` shows it failing on four edited models: a slow and a typical model with one plane bus arc 20 ps too fast, and a slow and a typical scan shift model with every scan output 20 ps too fast.

On the views of run 22 the check fails (run 25): 190 of the 198 group slacks are within 5 ps of sign-off's, and 8 are not, all of them on ``vin_line_start`` and ``vin_frame_start`` at SS and TT and the same in both modes. The groups other than the ``vin_*`` inputs are within 1.1 ps, and the plane bus within 0.3 ps:

============== ====== ==================== ========================================
Mode           Corner Group slacks in 5 ps Largest difference, views minus sign-off
============== ====== ==================== ========================================
``func``       SS     29 of 32             −5.9 ps, ``vin_line_start`` setup
``func``       TT     31 of 32             −5.1 ps, ``vin_line_start`` setup
``func``       FF     32 of 32             −4.4 ps, ``vin_line_start`` setup
``scan_shift`` SS     31 of 34             −5.9 ps, ``vin_line_start`` setup
``scan_shift`` TT     33 of 34             −5.1 ps, ``vin_line_start`` setup
``scan_shift`` FF     34 of 34             −4.4 ps, ``vin_line_start`` setup
============== ====== ==================== ========================================

The difference comes from the wire behind the input pins. The port buffers of all 63 inputs sit in one patch beside the video input registers (x = 22 to 24 um, y = 89 to 96 um), while the pins are spread along the west edge. ``vin_line_start`` and ``vin_frame_start`` enter at y = 176.7 and 174.8 um, so each pin drives about 107 um of wire, 79 to 86 um of it on M7, with 1.5 kohm, 14 to 16 fF and an Elmore delay of 15 ps. A Liberty pin can carry such a wire only as capacitance at the pin and as delay from an ideal source inside the arcs. Your driver then sees the whole capacitance at the pin, and the arcs count the wire's delay and slew behind it once more, while sign-off drives the wire's resistance and capacitance together. For ``vin_line_start`` at SS, sign-off's port driver reaches the first cell in 27.4 ps with a 61 ps slew. At the top it takes 20.1 ps into the 14.5 fF pin, and the model adds 11.0 ps of wire with a 73 ps slew, so the model's path to the first register is 6.0 ps longer for setup and 5.3 ps longer for hold. Every input shows this in proportion to its wire (``make views-ports``), from 0.3 ps or less on short wires (``rst_n``, ``scan_in[11]`` to ``scan_in[14]``) to the two above. The read-back drives the pins as sign-off does, with the ``BUFx4`` of the views' own constraints.

Until release 1.2, the models read the hold of the inputs below better than sign-off by the figures in the table, so close hold at the top on release 1.1's inputs with at least that much slack to spare. Their setup reads worse by about as much, which errs on the safe side. Every other input reads hold at most 3.2 ps better than sign-off (``vin_data[23]``).

==================== ============== ======== ==================== ====================
Input                Wire to first  Pin cap  Hold, views minus    Setup, views minus
                     cell           at SS    sign-off at SS,      sign-off at SS,
                                             TT, FF               TT, FF
==================== ============== ======== ==================== ====================
``vin_line_start``   109.6 um       14.5 fF  +5.3 / +4.5 / +3.8   −5.9 / −5.1 / −4.4
``vin_frame_start``  106.5 um       16.1 fF  +4.9 / +4.4 / +3.8   −5.5 / −5.0 / −4.3
``vin_line_end``     108.5 um       13.6 fF  +4.0 / +3.5 / +3.1   −4.5 / −4.0 / −3.5
``vin_config``       112.0 um       13.4 fF  +3.9 / +3.4 / +3.0   −4.4 / −4.0 / −3.4
``vin_data[30]``     86.8 um        11.3 fF  +3.8 / +3.4 / +3.0   −4.6 / −3.9 / −3.5
``scan_in[1]``       98.3 um        11.2 fF  +3.0 / +3.1 / +2.9   −3.8 / −3.6 / −3.4
==================== ============== ======== ==================== ====================

Release 1.2 puts a ``BUFx4`` at the pin of each of these inputs, so the pin's capacitance is the buffer's input and the long wire lies behind a cell, where the models carry it as an inner delay. On release 1.2's views all 198 group slacks are within 0.6 ps of sign-off run 28, the largest difference being ``vout_frame_start`` setup at SS, and every input group within 0.2 ps (``make eco-views-check``, run 28).

In release 1.0 the port buffers sat in the same place, and the largest difference was 4.3 ps (``vin_config`` setup at SS, run 15 against sign-off run 13). In release 1.1 the M7 run of ``vin_line_start`` lies beside those of ``vin_data[39]`` and ``scan_in[1]``, and that of ``vin_frame_start`` beside ``vin_data[23]``. Their coupling of 8.4 and 8.9 fF raised the two wires' Elmore delays from 9.4 and 7.1 ps in release 1.0 to 14.7 and 15.1 ps.

``scan_en``, the group that only scan shift times, read 0.4 ps (SS), 1.0 ps (TT) and 1.1 ps (FF) worse in setup and 0.3 to 0.4 ps better in hold than sign-off. Every other port group had the same hold slack in both modes at each corner.

The views of run 08 failed this check, with every port group but the plane bus 15 to 27 ps off. Their models had been written from the layout tool's extraction, which read the clock tree 17 to 21 ps shorter than sign-off's, so the flow now extracts with OpenROAD as sign-off does.
