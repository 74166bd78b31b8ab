Integration notes
=================

``stereo_rerender`` is delivered as one hardened block for the chip top. It sits between the HDR tone mapper (north) and the graphics blender (south), takes video on its west edge and gives video out on its east edge, and carries the graphics engine's plane bus across from north to south. One layout serves two speed grades, 1.25 GHz and 1.1 GHz. Every figure below names the run or file it comes from. Release 1.6's figures come from the two sign-off runs of its routed layout, whose DEF has the SHA-256 e381f9a3b673... (layout B of run 53). Run 54 (``build/signoff_1250``) passed 28 checks at 1.25 GHz, with antenna, rebuilt, levels, faults and record not applicable. Run 55 (``build/signoff_1100``) passed 29 checks at 1.1 GHz, with antenna, rebuilt, levels and record not applicable. Each report still reads SIGNOFF FAIL on one check, ``frozen``, which could not start because release 1.1's layout had not yet been built in that build folder. Once it was, ``signoff run ... --only frozen`` passed at both grades in folders of its own, with 4 of 4 items (run 54's record). The rest come from the views of that layout in ``build/flow/views_1250/`` and ``build/flow/views_1100/`` and from the project's checks on both (run 59). Figures of release 1.5 (runs 46 and 47) are kept only where a sentence compares them.

Release 1.6 adds the line period setting, so that the block takes 1080p60 and 1080p50 sources at both clocks (*Specification*, Line period setting). It is a new base-layer layout of release 1.6's RTL with release 1.5's pins, pin order and outline. It was closed at 800 ps (run 53), and the same netlist, DEF and GDS were signed off at 1.25 GHz (run 54) and at 1.1 GHz (run 55). For the top, release 1.6 changes these things:

- a schedule packet, which is a configuration beat with ``vin_line_end`` high, sets the line timer period L in bits [14:0] and the pass delay E in bits [24:16] (*Interface*, Schedule packet). Like the five values, it takes effect at the next frame start, and a reset returns it to L = 16,300 and E = 0
- the delay from pixel in to pixel out is D = 3L + 300 cycles, which is constant for a setting, so the backend's OSD and audio delay must follow it when the source changes. The table below gives the settings of the standard rasters
- the schedule packet is forwarded D cycles later with ``vout_config`` and ``vout_line_end`` high. A receiver tells it from a row's last beat by ``vout_config``
- after every reset, and before the first frame start, the host must send the schedule packet again for any source whose line is longer than 16,297 cycles, which in the table is every source but 1080p60 at 1.1 GHz. Until then the block runs at the reset setting
- when a new setting lowers D, the frame that activates it must start at least D(before) − D(new) + 7 cycles after the last beat taken before it. A vertical blanking of four line periods or more, with the schedule packet sent in its first half, meets this for every pair of settings in the table
- the block synthesizes to 64,313 cells, 604 more than release 1.5 (run 53), and its routed layout, netlist, scan chains and spare cells are new, so scan patterns must be generated again (Scan)

======================== ========= ======== ===== ============== =====================================
Source                   Clock     L        E     D (cycles)     Schedule packet ``vin_data``
======================== ========= ======== ===== ============== =====================================
1080p60, 148.5 MHz       1.1 GHz   16,300   0     49,200         ``00_0000_3fac`` (the reset setting)
1080p59.94, 148.35 MHz   1.1 GHz   16,316   0     49,248         ``00_0000_3fbc``
1080p50, 148.5 MHz       1.1 GHz   19,559   0     58,977         ``00_0000_4c67``
1080p60, 148.5 MHz       1.25 GHz  18,522   224   55,866         ``00_00e0_485a``
1080p59.94, 148.35 MHz   1.25 GHz  18,541   224   55,923         ``00_00e0_486d``
1080p50, 148.5 MHz       1.25 GHz  22,226   224   66,978         ``00_00e0_56d2``
======================== ========= ======== ===== ============== =====================================

These do not change: the pins, pin order, outline and supply straps, which are release 1.1's, the abstract ``stereo_rerender.lef`` (SHA-256 9cc0f91d715d..., the same file as in release 1.5's views), ``stereo_rerender_pins.txt``, the 4-cycle cost store read on every bank, the five configuration values and their packet, and D = 49,200 cycles at the reset setting. A top that was built for release 1.5 at 1.1 GHz with a 1080p60 source therefore keeps D = 49,200 cycles without sending any schedule packet. The 74.25 MHz 1080p24, 25 and 30 rasters remain outside the range (*Specification*, Line period setting).

Release 1.5 is a new base-layer layout of release 1.4's function, with one change in the census (runs 44 and 45). It was closed at 800 ps, and the same netlist, DEF and GDS were signed off at 1.25 GHz against the grade's limits (run 46) and at 1.1 GHz against the specification's limits (run 47), as *Specification*, 1.25 GHz grade sets out. Nothing changes at the block's boundary. The pins, pin order, outline and supply straps are release 1.1's, taken from its routed DEF by the pin contract (*Specification*, Pin contract). In both runs sign-off's frozen table compared the layout's ports, pin shapes, pin order and outline with release 1.1's routed DEF and found 0 changes in each, and the floorplan's power grid step found the VDD and VSS straps as in the contract ("supply pins as in the pin contract" in this layout's floorplan log). The abstract ``stereo_rerender.lef`` is the same file in both grades' views, and its SHA-256 is release 1.3's (9cc0f91d715d...), so pins, straps and obstructions are unchanged. ``stereo_rerender_pins.txt`` is unchanged as well. No cycle count changes either. The delay from pixel in to pixel out stays D = 49,200 cycles on every beat, every cost store bank answers a read in 4 cycles, and the line schedule is the specification's at both clocks (the bench in runs 46 and 47, and ``make check-targets`` at each grade). A top that was built for release 1.3 or 1.4 at 1.1 GHz therefore takes release 1.5 without any change to its floorplan, routing, grid or video timing. For the top, release 1.5 changes these things:

- the 1.25 GHz grade is timed with ``constraints/func_1250.sdc``, which differs from ``constraints/func.sdc`` only in the period of ``clk`` (800 ps for 909 ps) and in the maximum port budgets, which keep their shares of the period (Port and plane bus margins)
- ``constraints/func.sdc`` still times the 1.1 GHz grade and is release 1.3's file unchanged (``git diff c54b93f -- constraints/func.sdc`` is empty)
- each grade has a views folder of its own, ``build/flow/views_1250/`` and ``build/flow/views_1100/``, and the two differ only in their ``func`` constraints (Views)
- the clock tree and the paths between the port buffers and the port registers are new, which moves every port slack, and each grade has setup slacks of its own (Clock, Port and plane bus margins)
- the plane bus keeps +38.4 ps of setup at SS at 1.25 GHz and +59.4 ps at 1.1 GHz, 0.4 ps less than release 1.4 (Plane bus)
- the block draws 97.28 mW at 1.25 GHz and 86.00 mW at 1.1 GHz at TT, with a static drop of 0.83% and 0.73% of the supply, both estimates that rest on the SRAMs' typical-only views (Power)
- at 1.25 GHz the line schedule keeps its cycles, so the video source must meet *Specification*, Video timing and the input window in cycles of the faster clock, and a 1080p60 source cannot (see below)
- the netlist and its scan chains are new, so scan patterns must be generated again (Scan)
- all 812 spare cells are free again, in places of their own in the new layout (Spare cells)
- after a line tick without a row inside a frame, the census of the next row takes the row itself as its row above, as on the first row of a frame. Only a frame that breaks the line period rule has such a row, and its pixels are not specified in either release (*Specification*, Census)

At 1.25 GHz and the reset setting the video rules hold in cycles as written. Pixels are correct for lines of 16,296 or 16,297 cycles (13.037 to 13.038 us), the output timing and latency hold up to 16,300 cycles (13.040 us), beats must follow each other by at least 7 cycles (5.6 ns), and each word must meet its deadline of 48j + 640 cycles. A 1080p raster of 2,200 by 1,125 pixel clocks at 168.75 MHz meets these rules at 68.2 frames a second. In release 1.5 a 1080p60 source could not be clocked at 1.25 GHz, because its line of 18,518.5 cycles is longer than the line timer's 16,300 cycles. From release 1.6 such a source takes the schedule packet in the table above (*Specification*, Line period setting).

Release 1.4 is a metal-only ECO on release 1.3's routed layout, and nothing changed at the block's boundary. Sign-off run 39 compared the ECO layout with release 1.3's routed DEF and found 0 changes in ports, pins, pin order, outline, clock tree, placement and base layers, with 0 cells added, removed, moved or resized and 60 nets rerouted, all inside the block near the view side's registers (*Release 1.4 ECO*). The views of release 1.4 are new files from the ECO layout, written by ``make eco-views`` into ``build/eco/views/``, with the same names as listed below. Their abstract ``stereo_rerender.lef`` is byte for byte release 1.3's (SHA-256 9cc0f91d715d...), and they read back within 0.8 ps of run 39 on all 198 group slacks. The port slacks, the plane bus (+59.8 ps setup at SS, +36.9 ps hold at FF), the clock arrivals, power (86.1 mW) and the static drop of run 39 equal run 33's to within 0.1 ps, 1 uW and 0.01%, so release 1.3's figures held for release 1.4. For the top, release 1.4 changed these things:

- the row after a short row leaves with the view side's disparities at zero, like the pass-through row before a late row, and its pixels are not specified in either release (*Specification*, Video timing and the input window)
- the scan chains are release 1.3's and shift the same, but the capture logic of one register (``u_view_disparity.late``) changed, so release 1.3's scan patterns must be simulated or generated again
- 33 of the 812 spare cells drive the ECO's nets, and 721 remained free for a later change

Release 1.3 is a new base-layer layout with release 1.2's function in the RTL, and nothing changed at the block's boundary. In run 33, sign-off's frozen table compared the final layout's ports, pin shapes, pin order and outline with release 1.1's routed DEF and found 0 changes in each. The views' abstract ``stereo_rerender.lef`` has the same SHA-256 as release 1.1's (9cc0f91d715d...), straps and obstructions included, and ``stereo_rerender_pins.txt`` is identical to release 1.1's too. A top that was built for release 1.1 or 1.2 therefore takes the block without any change to its floorplan, routing or grid. For the top, release 1.3 changed these things:

- a buffer sits at every signal pin, a ``BUFx4`` behind each input and a ``BUFx2`` ahead of each output, so the port slacks moved against release 1.1 and the models read back within 0.8 ps of sign-off (run 33)
- the layout holds 812 spare cells in 58 groups, which have no function until a metal-only change uses them (Spare cells)
- the clock tree is new, and the models' tree paths end on registers rather than SRAM clock pins (Clock)
- the netlist and its scan chains are new, so scan patterns must be generated again (Scan)
- filler pixels of a row that the next line tick cuts off leave as black (luma 64, chroma 512) in place of 0 (*Interface*, Output beats)

Views
-----

``make views GRADE=1250`` and ``make views GRADE=1100`` write the hand-off set of each grade from the routed layout into ``build/flow/views_1250/`` and ``build/flow/views_1100/``:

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
``stereo_rerender_func_slow.sdc``          hand-off constraints of mode ``func`` for the slow model, from   SS
                                           the grade's own file and its sign-off run
``stereo_rerender_func_typical.sdc``       the same for the typical model                                   TT
``stereo_rerender_func_fast.sdc``          the same for the fast model                                      FF
``stereo_rerender_scan_shift_slow.sdc``    hand-off constraints of mode ``scan_shift`` for its slow model   SS
``stereo_rerender_scan_shift_typical.sdc`` the same for the typical scan shift model                        TT
``stereo_rerender_scan_shift_fast.sdc``    the same for the fast scan shift model                           FF
``stereo_rerender_pins.txt``               the 253 signal pins by edge and position, with layer and x, y    all
                                           in um
========================================== ================================================================ ===============

The two folders differ only in the hand-off constraints, in ``views.sdc`` (the constraints that the models were written from), in the make stamp ``views.inputs`` and in the sessions' logs, which name their folder. The GDS, abstract, netlist, SPEF, pin list and all six timing models are byte for byte the same in both, and the scan shift hand-off constraints differ only in the line that names the sign-off run. A model holds the block's own delays and checks, and neither the clock period nor the port budgets, so the grade is set by the constraints that you apply at the top. The GDS is the one that both sign-off runs checked (SHA-256 fad5b25c77cf...).

The hand-off constraints read in a plain OpenSTA or OpenROAD session, with no file of the sign-off command. The block's own constraints (``constraints/func_1250.sdc``, ``constraints/func.sdc`` and ``constraints/scan_shift.sdc``) count the port budgets from the clock arrival at a reference register inside the block, which they find through the sign-off command's own ``sdc.tcl``. ``make views`` therefore writes one file for each model with ``scripts/handoff_sdc.tcl``, from the grade's own constraints and that register's early and late arrival in the grade's sign-off run (``build/signoff_GRADE``), so the views of a grade are written after its sign-off run. Each input delay is the budget plus the arrival and each output delay the budget less it, with the late arrival under ``-max`` and the early one under ``-min`` (Clock). Times are in ps and loads in fF. The first lines of each file name the file it was written from with its SHA-256, and the reference register with its arrivals. The derate on the SRAM cells is left out, because those cells are inside the block and the models' check arcs already carry it. Read each file with the model of the same mode and corner.

The kit has one set of extraction rules, so one SPEF file serves every corner. Sign-off extracts the layout once and reads the same parasitics at SS, TT and FF. The views' SPEF is OpenROAD's extraction of the routed layout, and it is equal to the extraction of runs 54 and 55 at every corner except for its date line. The typical model is therefore written from the same file as the slow and fast ones. Each model is written in a session of its own, since a session with both corners loaded would give the fast model the slow clock-to-output. The constraints that the models are written from leave out ``set_driving_cell``, because the model would otherwise count the clock port's driver into every arc. The folder also holds the six sessions' logs and ``views_scan_shift.sdc``, the scan shift constraints that the models were written from.

The models' delay arcs (clock to output, plane bus, clock tree) are nominal, and their setup and hold arcs already carry the block's derates (5%, and 10% on the SRAMs). Apply your own cell delay derate to the block instance as you do to your cells, and no derate to its checks. On the run 08 views, writing the slow model without derates changed only its setup, hold, pulse width and period arcs, and the read-back (Timing model against sign-off) derates the block instance in this way. The models also give ``clk`` a minimum period, 737.5 ps at SS, 543.0 ps at TT and 443.2 ps at FF, which your timer checks your clock against. At SS that is 2.5 ps more than 800 ps less the worst register-to-register setup slack of run 54 (+65.0 ps), which errs on the safe side. Where the 2.5 ps come from was not traced.

Clock
-----

``clk`` enters at the west edge (M4, y = 92.22 um) and drives every register and all 24 SRAMs. ``rst_n`` is synchronous and registered at the west edge. The block has no other clock or reset. The clock figures below are the same in runs 54 and 55, because the period does not enter them.

The insertion delay from the ``clk`` pin, with the specification's port driver and the 5% derates:

====== ================= ===================== ================= ======================= ===================
Corner Earliest register Mean (budget origin)  Latest register   Origin, early and late  Model, tree paths
====== ================= ===================== ================= ======================= ===================
SS     412.2 ps          428.0 ps              465.8 ps          396.6 and 459.5 ps      394.5 to 466.7 ps
TT     331.3 ps          343.4 ps              378.5 ps          319.2 and 367.6 ps      319.1 to 378.7 ps
FF     287.5 ps          298.9 ps              334.1 ps          278.2 and 319.5 ps      277.3 to 335.0 ps
====== ================= ===================== ================= ======================= ===================

The register columns are sign-off's arrival at each of the 22,236 flip-flops, the 58 spare flip-flops among them, midway between early and late (``make port-timing`` on runs 54 and 55). The origin is the register that the port budgets count from (``u_reverse.forward_3[5]`` at SS, ``u_forward.s2_match[7][3]`` at TT, ``u_forward.s0_centre[3][3]`` at FF), timed on sign-off's own files by ``scripts/signoff_reference.tcl`` (``build/views_check_GRADE/reference/``, the same at both grades). The last column is the models' ``min_clock_tree_path`` and ``max_clock_tree_path`` at a 0 ps clock transition. At 20 ps they are 3 ps (FF) to 5 ps (SS) longer. The scan shift models have the same tree paths as the ``func`` models of their corner. The 122 port registers in ``func`` arrive within 17.9 ps (SS), 16.0 ps (TT) and 15.3 ps (FF) of the mean. Sign-off's window is 5% of the period, 40 ps at 1.25 GHz and 45.5 ps at 1.1 GHz. In release 1.5 that figure was 16.9 ps at SS (run 46). Sign-off's ``port_skew_ns`` of 37.8 ps is the ``scan_shift`` figure over all 22,178 registers, whose window is 500 ps.

The port budgets (*Interface*, Ports, and *Specification*, 1.25 GHz grade) count from the mean clock arrival at the block's registers, which the block's constraints take from a reference register. With the block as a model, put the budgets' edge at that register's arrival: input delay = budget + arrival and output delay = budget − arrival. The hand-off constraints are written so (Views). Sign-off times the reference register's clock like any other clock path, so its maximum budgets count from the late arrival and its minimum budgets from the early one. ``mean_clock_arrival`` gives the midpoint. At SS and 1.25 GHz that is ``set_input_delay -max`` 320 + 459.5 ps and ``-min`` 0 + 396.6 ps, ``set_output_delay -max`` 360 − 459.5 ps (320 − 459.5 ps on the plane bus) and ``-min`` 0 − 396.6 ps. At 1.1 GHz the maximum budgets are 364 ps in, 409 ps out and 364 ps each way on the plane bus, counted from the same arrivals. If you count from the mean instead, your port slacks move by up to 31 ps at SS and 21 ps at FF from sign-off's.

At TT and FF both ends of the models' tree paths are register clock pins, at FF the earliest that of ``u_check.window_disparity[7][25]`` and the latest that of ``u_core_schedule.census_stage[1][49]``. At SS the earliest is a register's (``u_view_disparity.u_view0.window_disparity[38][4]``), but two SRAM clock pins come after the latest register (``u_census.census_left[4]``, 464.9 ps): cost store banks 11 and 9 at 467.3 and 466.6 ps. The models' longest tree path at SS, 466.7 ps, lies 0.6 ps before bank 11. Apart from those two the SRAMs lie inside the registers' range, each behind a clock gate of its own. At TT and FF the latest SRAM clock pin is 1.9 ps (bank 11) and 4.0 ps (bank 3) before the latest register. In release 1.5 the latest SRAM clock pin, that of line store macro 3, was 0.5 ps before the latest register at SS (run 46). ``make views-clock-sinks`` times every clock pin in the models' own terms, with an ideal clock source and nominal delays (``build/views_check_1250/clock_sinks_CORNER.log``, from run 54):

====== ================= ================= ====================== =================
Corner Registers         SRAMs             Sign-off's registers   Tree builder
====== ================= ================= ====================== =================
SS     394.4 to 464.9 ps 400.7 to 467.3 ps 412.2 to 465.8 ps      485.2 ps
TT     319.0 to 378.6 ps 320.9 to 376.7 ps 331.3 to 378.5 ps      394.6 ps
FF     277.2 to 335.0 ps 278.7 to 331.0 ps 287.5 to 334.1 ps      349.4 ps
====== ================= ================= ====================== =================

Both register columns count the 22,236 flip-flops. Sign-off's figures take the port driver and the midpoint of the derates, which puts sign-off's latest register 0.9 ps after the models' latest register at SS, and 0.1 ps (TT) and 0.9 ps (FF) before it. The models' longest tree path is 0.9 ps (SS), 0.2 ps (TT) and 0.9 ps (FF) after sign-off's latest register. The last column is the mean of the rising and falling ``max_clock_tree_path`` at 0 ps, which OpenROAD's tree builder takes as a macro's insertion delay.

Balance the block's ``clk`` pin for its registers, not for the tree paths. The port budgets count from the origin, so your tree must deliver the clock to the block's pin ahead of your own registers by the origin's mean arrival: 428.0 ps at SS, 343.4 ps at TT and 298.9 ps at FF. A tree builder that takes the block's insertion delay from the models would clock the block's registers 51 to 57 ps earlier than the budgets assume, which your hold on the block's outputs would then have to cover. Build your tree without the block's insertion delay in that case, balance the block's pin to the origin by hand, and then check the block's port slacks with the models, whose arcs carry each port register's own clock arrival.

Port and plane bus margins
--------------------------

Each of the 63 signal inputs drives one ``BUFx4`` at its pin, and each of the 61 signal outputs is driven by one ``BUFx2`` at its pin (the timing sessions of run 54 name each port's buffer). Both are fixed in place, so that the wire between a pin and the logic lies inside the block (*Specification*, Port buffers). ``clk`` feeds the clock tree's root buffer, and the plane bus has its own edge buffers. ``make check-port-buffers`` found every buffer of release 1.6's routed DEF within the specification's 5 um of its pin, the farthest being those of ``vout_data[5]`` and ``vout_data[14]`` at 3.86 um.

The two grades differ at the ports only in their constraints. At 1.25 GHz, ``constraints/func_1250.sdc`` gives these maximum budgets, and every other setting is that of ``constraints/func.sdc``:

=============================================================== ===================== =====================
Budget                                                          1.1 GHz               1.25 GHz
=============================================================== ===================== =====================
Period of ``clk``                                               909 ps                800 ps
Input delay on ``vin_*``, ``rst_n``, ``scan_en``, ``scan_in``   364 ps (40%)          320 ps (40%)
Output delay on ``vout_*`` and ``scan_out``                     409 ps (45%)          360 ps (45%)
Input and output delay on the plane bus                         364 ps each           320 ps each
=============================================================== ===================== =====================

If you integrate the block at 1.25 GHz, take these budgets in place of those in *Interface*, Ports. The uncertainty (30 ps setup, 8 ps hold), the derates, the port driver and load and the minimum budgets of 0 ps are the same in both files.

Worst setup and hold slack by port group in mode ``func`` at 1.25 GHz (``make port-timing GRADE=1250`` on run 54), with the setup at SS at 1.1 GHz (``make port-timing GRADE=1100`` on run 55) and the change of setup and hold at SS against release 1.5 at 1.25 GHz (run 46):

==================== =============== =============== =============== =================== ==================
Group                SS setup/hold   TT setup/hold   FF setup/hold   SS setup, 1.1 GHz   SS change from 1.5
==================== =============== =============== =============== =================== ==================
``gfx_plane``        46.3 / 52.6     59.1 / 42.4     66.4 / 36.8     67.3                +7.9 / 0.0
``rst_n``            127.3 / 122.5   228.9 / 80.1    281.4 / 47.2    192.3               −51.7 / +32.9
``scan_in``          136.9 / 52.7    230.3 / 32.6    282.4 / 15.9    201.9               −21.9 / −12.3
``scan_out``         231.8 / 113.1   279.8 / 76.8    307.1 / 56.7    291.8               +31.1 / +3.6
``vin_config``       211.9 / 58.4    279.2 / 36.1    313.7 / 19.2    276.9               +29.3 / −30.1
``vin_data``         126.0 / 66.8    227.4 / 40.3    281.6 / 16.3    191.0               −25.2 / +10.3
``vin_frame_start``  154.9 / 105.3   243.3 / 66.6    289.6 / 39.6    219.9               −33.0 / +22.1
``vin_line_end``     141.2 / 110.8   235.4 / 71.0    284.6 / 44.1    206.2               −81.1 / +51.4
``vin_line_start``   160.5 / 98.0    246.6 / 63.8    291.3 / 38.8    225.5               −21.1 / +8.6
``vin_valid``        156.0 / 96.5    244.2 / 61.0    294.9 / 37.8    221.0               −34.3 / +20.9
``vout_config``      243.2 / 141.1   287.2 / 102.3   312.5 / 78.4    303.2               +18.2 / −14.5
``vout_data``        225.0 / 102.2   277.0 / 74.6    302.9 / 59.0    285.0               +81.5 / −22.5
``vout_frame_start`` 237.7 / 143.9   284.6 / 103.9   311.1 / 78.8    297.7               +21.0 / −23.9
``vout_line_end``    253.3 / 131.4   293.7 / 96.5    316.9 / 75.7    313.3               +18.0 / −17.7
``vout_line_start``  244.4 / 140.5   287.2 / 100.6   312.3 / 77.4    304.4               +51.5 / −45.1
``vout_valid``       237.4 / 143.5   280.8 / 104.2   305.5 / 81.5    297.4               −5.7 / +0.1
==================== =============== =============== =============== =================== ==================

All figures are in ps. Input groups count from the port to the first register, output groups from the last register to the port, and ``gfx_plane`` from ``gfx_plane_in`` to ``gfx_plane_out``. ``scan_en`` is held at 0 in ``func`` and has no path. At 1.1 GHz every setup slack is larger at every corner, by 65 ps on an input, 60 ps on an output and 21 ps on the plane bus. That is the 109 ps of period less what each budget gains. Every hold slack is the same at both grades.

Against release 1.5 at the same 1.25 GHz, the clock tree and the paths between the pin buffers and the port registers are new. The input groups moved by −81.1 ps (``vin_line_end``) to +29.3 ps (``vin_config``) of setup at SS, the output groups by −5.7 ps (``vout_valid``) to +81.5 ps (``vout_data``), and in most groups hold moved the other way. Up to 19 ps of each change comes from the reference arrivals, which moved from 379.6 and 440.3 ps at SS in run 46 to 396.6 and 459.5 ps. The plane bus gained 7.9 ps of setup. The least port hold at FF is now 15.9 ps on ``scan_in``, against 13.5 ps on ``vin_data`` in release 1.5. Apart from the plane bus, the worst port setup at SS is on ``vin_data`` (bit 2) at both grades, 126.0 ps at 1.25 GHz and 191.0 ps at 1.1 GHz, against 143.5 ps on ``vout_data`` in release 1.5 at 1.25 GHz. From release 1.3's routing the specification had estimated +143.6 ps on ``vin_data`` and +205.4 ps on ``vout_data`` at 800 ps (*Specification*, Timing budgets), and run 54 measured +126.0 and +225.0 ps.

The layout flow's own reports time the video outputs more strictly than the table above, so their ``vout_*`` slacks read lower. On release 1.6 at 800 ps the flow reads 44.0 ps less setup and 46.1 ps less hold at SS, and 28.2 and 28.6 ps less at FF, than run 54 (run 62). At 1.1 GHz the difference is the same once sign-off's 60 ps of extra setup is set aside. Both timers count the output budgets from a reference register's clock arrival, but from opposite sides of the derates. Sign-off takes the late arrival for setup and the early one for hold (Clock). The flow's timer takes the early arrival for setup and the late one for hold, and removes the pessimism only on the clock path that the reference shares with the output register. The flow's reference, ``u_reverse.new_minimum_4[10]``, sits behind the reverse path's clock gate and shares only the first three buffers of the tree with the output registers, so 45.6 ps of its spread at SS stays in the flow's slack. On release 1.5 the difference was 14.5 ps of setup and 27.5 ps of hold at SS (run 51), and run 62 works out from those figures that the flow's reference then shared about twice as much of the tree. The models and the hand-off constraints follow sign-off, so take the figures above and not the flow's.

Plane bus
---------

``gfx_plane_in[i]`` is on the north edge and ``gfx_plane_out[i]`` on the south edge at the same x = 584.508 + 0.768·i um (i = 0 to 63, so 584.508 to 632.892 um), both on M5 (``stereo_rerender_pins.txt``). Route the top's wires to these pins straight from the north and south neighbours. The crossing has no register. Buffers at both ends carry it on M7 through a corridor without supply straps.

The crossing delay as sign-off measures it, from the pin of ``gfx_plane_in[i]`` (with the port driver) to ``gfx_plane_out[i]`` (with 5 fF), derated. Runs 54 and 55 give the same figures, since the period does not enter them:

====== ================== ==================
Corner Longest (bit)      Shortest (bit)
====== ================== ==================
SS     83.7 ps (49)       60.6 ps (51)
TT     70.9 ps (49)       50.4 ps (51)
FF     63.6 ps (49)       44.8 ps (51)
====== ================== ==================

``make port-timing`` (``scripts/port_timing.py``) prints this table from any sign-off run folder. Both ends of the bus count from the same reference arrival, so the longest crossing is the period less 30 ps of uncertainty and both budgets, less the setup slack. That is 800 − 30 − 320 − 320 = 130 ps less +46.3 ps at 1.25 GHz, and 909 − 30 − 364 − 364 = 151 ps less +67.3 ps at 1.1 GHz. The shortest crossing is the hold slack plus 8 ps. The full path reports of bit 49 (late) and bit 51 (early) that ``scripts/signoff_reference.tcl`` writes from run 54's own files give 83.730 and 60.628 ps at SS, as the formula does. The specification allows the crossing 111 ps at most, which keeps +19 ps at 800 ps and +40 ps at 909 ps (*Specification*, Timing budgets). In release 1.5 the longest crossing at SS was 91.6 ps (run 46).

Abstract and routing over the block
-----------------------------------

The block is 691.74 by 184.41 um. The abstract obstructs M1 to M7 and the four threshold-voltage implant layers over the whole block, 0.096 um past each edge, so your router can cross the block on M8 and M9 only. The signal pins are 0.024 um wide on the die edge: M4 on the west and east edges, M5 on the north and south edges. ``stereo_rerender_pins.txt`` lists them in order along each edge.

Power
-----

VDD and VSS are 49 vertical M7 straps each in the abstract, 0.544 um wide and 12.8 um apart, from y = 2.151 to 182.259 um (``flow/pdn.tcl`` sets the width, pitch and corridor). The VSS straps lie 6.4 um west of the VDD straps, from x = 5.088 um (VSS) and 11.488 um (VDD) to 683.488 um (VSS). Between x = 575.232 and 638.688 um there are no straps, because the plane bus crosses there on M7. Connect your M8 grid to the straps with V7 vias.

The timing models carry no power data (no leakage or internal power groups), so a power analysis of the top cannot take the block's power from them. Put the block into your TT power estimate with sign-off's figure for the grade that you clock it at. Both runs measure the workload activity in mode ``func`` at TT:

======================================== ======================== ========================
Figure                                   1.25 GHz (run 54)        1.1 GHz (run 55)
======================================== ======================== ========================
Power of the block                       98.63 mW                 87.19 mW
SRAMs, with the limits' macro power      71.15 mW                 62.96 mW
SRAM views alone                         4.53 mW                  4.36 mW
Standard cells                           27.48 mW (goal 28.0 mW)  24.23 mW (goal 24.6 mW)
Clock tree buffers                       10.85 mW                 9.57 mW
Standard cell leakage                    0.40 mW                  0.40 mW
Static drop on VSS                       7.00 mV (1.00%)          6.17 mV (0.88%)
Static drop on VDD                       5.05 mV (0.72%)          4.45 mV (0.64%)
======================================== ======================== ========================

The SRAMs' figure is their views' own power, of which 3.09 mW is leakage at either grade, plus the macro power of the grade's limits, which sign-off adds whatever the activity: 3.41, 1.82 and 0.91 mW per 256x256, 256x128 and 256x64 macro at 1.25 GHz (66.6 mW for the 24), and 3.0, 1.6 and 0.8 mW at 1.1 GHz (58.6 mW). The SRAMs have typical-only views, so the SRAM power, the block's power and the static drop are estimates. The standard cells' power scales with the clock except for its leakage, 27.48 against 24.23 mW, a ratio of 1.134 against 1.136 for the clocks. ``make power-table GRADE=1250`` and ``GRADE=1100`` print how the figures compose, and ``make check-targets`` reads the standard cell power against each grade's goal. In release 1.5 the block drew 97.28 mW at 1.25 GHz, 26.12 mW of it in the standard cells (run 46). Of the 87,754 placed cells, 15.2% are SLVT (run 53, against a limit of 35%). The power is that of the workload run at the reset setting, whose lines are the shortest that the rules allow, so it bounds the other settings. Use the typical model for the top's timing at TT, for example for the slews and arrival times at the block's pins that your power analysis needs.

The block's static drop is designed for 1.5% of the supply at its pins, with the macros at the power of the limits above. Both runs take ideal supplies on all 49 straps of each net and find the worst drop at the same two cells: on VSS at the clock buffer ``clkbuf_leaf_66_clk`` (x = 251.5, y = 172.3 um) and on VDD at ``clkbuf_leaf_19_clk`` (x = 42.0, y = 131.0 um). The block's share is 1.00% at 1.25 GHz and 0.88% at 1.1 GHz against its 1.5% (runs 54 and 55). ``make check-targets``, which reads the share against that figure, was not run on release 1.6's layout. Release 1.5's worst was 5.84 mV (0.83%) on VSS at 1.25 GHz (run 46). The chip grid's own drop adds to the block's, and the two together must stay within the specification's 2%.

Spare cells
-----------

The base layers carry 812 spare cells in 58 groups, so that a later fix can be made in the metal layers alone (*Specification*, Spare cells). The list *Spare cells* (``doc/spare_cells.rst``) gives every spare with its cell, its place and the unit beside it, drawn from release 1.6's routed DEF. Each group has two ``NAND2xp5``, two ``NOR2xp33``, two ``INVx1``, an ``AO21x1``, an ``OA21x2``, an ``AO22x1``, an ``XOR2xp5``, two ``BUFx2``, a ``DFFHQNx1`` and a ``TIELOx1``. The spares are named ``spare_<region>_<group>_<cell>``. None of them is in use, since release 1.6 is a new base-layer layout.

The spares hold no function. Every input of a group, the flip-flop's D included, is tied low through the group's tie cell, and every output is left open. They are in the netlist view (``stereo_rerender.v``) but drive nothing, so the models have no arc through them. The 58 spare flip-flops are clocked from the register tree, because a metal-only change cannot add clock wiring in the base layers. They therefore count among the tree's sinks and in the clock arrivals above, and they are outside the scan chains (Scan). In the power tables of runs 54 and 55 (``make power-table``) they are the 58 ungated flip-flops of the row ``(inserted by the flow)``, with 0.09 mW at 1.25 GHz and 0.08 mW at 1.1 GHz in its flops' column, against the specification's estimate of about 0.1 mW. The table does not split the clock tree buffers that reach them from the rest of the tree's 10.85 mW (9.57 mW at 1.1 GHz). ``make check-spares`` passed on release 1.6's routed DEF, with all 812 cells in their 58 groups, every input on its group's tie net, the outputs open and the 58 flip-flops on the tree.

A later metal-only change that uses spares changes the netlist, so it comes with new views, and with new scan patterns if it uses a spare flip-flop.

Scan
----

In ``scan_shift`` mode the clock runs at 100 MHz at either grade, ``scan_en`` is high, and the 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. All their pins are on the west edge (M4), ``scan_in[i]`` at y = 84.540 − 3.840·i um and ``scan_out[i]`` 1.920 um below it. SDFH scan flops have only an inverted output, so a chain can invert its data. In each band the flops behind one clock gate follow each other along the chain. ``make scan-chains`` traced these chains in release 1.6's routed layout (``build/checks/scan/chains.log``):

=============================================== ============ ============
Chains                                          Flops        Data
=============================================== ============ ============
0, 8                                            1387 each    inverted
1 to 7, 9 to 15                                 1386 each    not inverted
=============================================== ============ ============

That is 22,178 flops in all, as the stitch step after global placement logged, and no spare flip-flop is among them. The repair put a clock inverter (``CKINVDCx20``) and a second inverter on chain 13's scan net, where that net also carries write data bit 115 to cost store banks 0 and 2. The trace now follows such inverters. Before that it stopped on chain 13 after 1,350 flops (run 59). ``build/checks/scan/chain_order.txt`` lists every chain's flops in shift order. The shift passed through all 16 chains on the same layout (``make check-scan``, ``build/checks/scan/shift.log``), and a netlist with chain 5 broken failed as it should.

Generate your scan patterns again for release 1.6 from its netlist view. The netlist is new, synthesized at 800 ps from the release 1.6 RTL, and the chains were stitched again in the new placement, so their order is not release 1.5's. The 58 spare flip-flops are outside the chains. Each has no scan and no reset, its D is tied low and its output is open, so treat it as a non-scan cell that drives nothing. No patterns were generated or simulated for these notes.

Time scan shift at the top with ``stereo_rerender_scan_shift_slow.lib``, ``stereo_rerender_scan_shift_typical.lib`` and ``stereo_rerender_scan_shift_fast.lib``, each with the hand-off constraints of the same name, as you do for ``func``. These models are the same at both grades. The ``func`` models hold ``scan_en`` at 0, so they have no arc on it and leave the enable untimed at the top. The scan shift models add the setup and hold arcs of ``scan_en`` to the ``func`` models' arcs. In the read-back of runs 54 and 55 every other port group has the same hold slack in both modes at each corner (Timing model against sign-off). Scan shift had +1,886.3 ps of setup slack at SS in runs 54 and 55.

Hold in a flat top
------------------

A block's inner hold can read 4 to 6 ps worse in flat top-level timing than in the block alone. Plan on 6 ps. The figures here are the hold slacks of every endpoint in run 54 (``timing/func/*/sta.tsv``), and run 55 has the same, because hold does not depend on the period. At FF the block's worst inner hold slack is 8.2 ps (an SRAM write data input, ``u_cost_store.g_bank[12].u_sram.u_macro/wd_in[24]``), so at least 2.2 ps remain. That slack rests on the SRAM's typical-only view. The worst scan data input is 9.9 ps (``u_view_disparity.disparity2[0]$_DFF_P_/SI``). Seven inner endpoints are below 10 ps, six SRAM write data inputs of 8.2 to 10.0 ps and that scan data input, and 3,082 are below 15 ps (3,063 scan data inputs, 16 SRAM inputs and 3 register data inputs). At SS and TT the worst inner hold slacks are 25.5 and 14.2 ps. The worst port hold at FF is 15.9 ps (``scan_in``), and the plane bus has 36.8 ps. Release 1.5 had 9.7 ps of inner hold at FF, which left 3.7 ps (run 46). The specification asks for no less than release 1.1's +7.6 ps at FF, and run 55 checks the 8.2 ps against it as a goal.

Timing model against sign-off
-----------------------------

``make views-check GRADE=1250`` and ``GRADE=1100`` read each grade's views back as a top would, one model per session: ``func`` and ``scan_shift`` at SS, TT and FF. The check loads the LEF and one model into ``openroad``, instantiates the block in a top with every port wired to a top port, and reads the views' hand-off constraints of the model's mode and corner with ``read_sdc``. It then compares each port group's worst setup and hold slack with the sign-off session of the same mode and corner in that grade's run, and fails if one differs by more than 5 ps. Sign-off times both modes at all three corners, so every model is read back against sign-off's own figures. The check also fails unless the views' GDS is the one that sign-off checked (by SHA-256 against the run's report) and each hand-off file names the SHA-256 of the constraints that the run read and the run's own reference register and arrivals, and it cannot run with a model or a hand-off file missing. ``make views-check-sdc-bad`` shows it failing on a slow ``func`` file whose output budget on the video and scan outputs was moved by 20 ps. The read-back drives the pins as sign-off does, with the ``BUFx4`` of the views' own constraints.

On the views of runs 54 and 55 the check passes at both grades (run 59). All 198 group slacks of each grade are within 0.9 ps of sign-off's, and every difference is the same at both grades. On release 1.5's views the largest difference was 0.9 ps as well (run 51).

============== ====== ==================== ======================================================================
Mode           Corner Group slacks in 5 ps Largest difference, views minus sign-off
============== ====== ==================== ======================================================================
``func``       SS     32 of 32             −0.9 ps, ``scan_out`` setup
``func``       TT     32 of 32             −0.8 ps, ``vout_config``, ``vout_line_start`` and ``vout_valid`` setup
``func``       FF     32 of 32             −0.6 ps, ``vout_frame_start`` and ``vout_valid`` setup
``scan_shift`` SS     34 of 34             −0.9 ps, ``scan_out`` setup
``scan_shift`` TT     34 of 34             −0.8 ps, ``vout_config``, ``vout_line_start`` and ``vout_valid`` setup
``scan_shift`` FF     34 of 34             −0.6 ps, ``vout_frame_start`` and ``vout_valid`` setup
============== ====== ==================== ======================================================================

Every input group but ``scan_en`` is within 0.3 ps and the plane bus within 0.2 ps. The output groups read up to 0.9 ps less setup than sign-off, which errs on the safe side, and their hold within 0.1 ps. No group reads more than 0.2 ps more setup (input groups) or 0.1 ps more hold than sign-off. ``scan_en``, the group that only scan shift times, reads 0.2 ps more setup at SS, 0.4 ps (TT) and 0.3 ps (FF) less, and 0.2 to 0.3 ps less hold than sign-off. Every other port group has the same hold slack in both modes at each corner, and its setup slack moves by exactly the change of period and budgets.

``make views-check-bad`` shows the check failing on four edited models: a slow and a typical model with one plane bus arc 20 ps too fast, and a slow and a typical scan shift model with every scan output 20 ps too fast. On release 1.6's views it rejected all four at both grades, with 6 of 198 group slacks off by 16.5 to 20.4 ps, and ``make views-check-sdc-bad`` rejected the moved budget with 7 groups off by 19.1 to 19.4 ps (run 59).

The buffers at the pins are what closes the read-back. In release 1.1 the input buffers sat beside the input registers, up to 112 um of wire from their pins. A Liberty pin can carry such a wire only as capacitance at the pin and as delay inside the arcs, so the models read ``vin_line_start`` and ``vin_frame_start`` up to 5.9 ps off sign-off at SS, and 190 of 198 group slacks were within 5 ps (run 25). From release 1.3 on, every signal pin has a buffer at the pin, inputs and outputs alike.

The views of run 08 failed this check, with every port group but the plane bus 15 to 27 ps off. Their models had been written from the layout tool's extraction, which read the clock tree 17 to 21 ps shorter than sign-off's, so the flow now extracts with OpenROAD as sign-off does.

Not run
-------

These notes rest on sign-off runs 54 and 55, which were not run with the release bars (``--release``) and whose reports read FAIL on ``frozen`` alone, and on the project's checks named above. The following were not run for release 1.6's layout:

- scan patterns, whether generated or simulated (``make check-scan`` only shifts through the chains)
- flat top-level timing, for which the 6 ps hold allowance above is a planning figure
- ``make views-ports``, the wire behind each input pin, on runs 54 and 55
- ``make check-targets`` and ``check-targets-bad``, so the SLVT share is run 53's and the block's share of the drop is read from the sign-off reports
- ``make views-clock-sinks`` on run 55, whose reference arrivals equal run 54's, since the period does not enter them
- a trial metal-only change that uses the spares
- a top-level power or drop analysis, for which the models carry no data
