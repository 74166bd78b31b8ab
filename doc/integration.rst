Integration notes
=================

``stereo_rerender`` is delivered as one hardened block for the chip top. It sits between the HDR tone mapper (north) and the graphics blender (south), takes video on its west edge and gives video out on its east edge, and carries the graphics engine's plane bus across from north to south. One layout serves two speed grades, 1.25 GHz and 1.1 GHz. Every figure below names the run or file it comes from. Release 1.9's figures come from run 81, ``make signoff SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=6`` in a clean clone of commit bc201e8. It rebuilt the routed layout of run 79 byte for byte (DEF SHA-256 cc5fa2d17c1a3f2a...), and its two sign-off runs gave SIGNOFF PASS at 1.25 GHz (``build/signoff_1250``, 30 checks) and at 1.1 GHz (``build/signoff_1100``, 31 checks, the three planted faults caught), with the frozen table, the lock and the record of run 80 compared. The 1.1 GHz run of the make call was stopped by the kernel after 8 of its checks had passed, when the machine ran out of memory with other work beside the two runs. The 1.1 GHz run whose figures are given here was started again alone with the same command into the same folder (``build/signoff_1100.20261225-180245.log``). The make call had stopped in ``make views GRADE=1100`` for want of that run's report, so the rest of its recipe then ran in the same clone and order: ``make views GRADE=1100``, ``make layout-checks``, ``make grade-checks`` at both grades and ``scripts/signoff_verdict.py``, which gave PASS for both reports. The report targets named below also ran on the clone after the sign-off runs. Figures that name runs 54, 55, 59 or 62 are those of older layouts and were not measured again on release 1.9's layout: the flow's timing of the video outputs (Port and plane bus margins) and the bad cases of the read-back (Timing model against sign-off). The steady-line power is run 82's, on release 1.9's layout in the build folder of run 79.

Release 1.9 mends two faults of release 1.8's RTL, both in the output side (*Specification*, Output timing). It is a new base-layer layout with release 1.1's pins, pin order and outline, closed at 800 ps (run 79) and signed off at both grades (run 81). The abstract ``stereo_rerender.lef`` is the same file as in release 1.8's views (SHA-256 9cc0f91d715d...), and both sign-off runs found 0 changes in ports, pin shapes, pin order and outline against release 1.1's routed DEF. For the top, release 1.9 changes these things:

- after a row later than 48j + 890 whose tail the next tick cut off, the rows after it leave at their time. A pixel without a gap code is held to the bound of early frames only in late mode, from the first late event of a frame that starts earlier than a fall of D allows until the output side and the view side are idle again, and elsewhere leaves 7 cycles after the beat before it. In release 1.8 such a filler waited for that bound and held every later row of the frame late
- in an early frame, a row in which the FIFO discarded a pixel event stops exactly at the beat before its first discarded event (*Interface*, Output beats), because the FIFO keeps the discarded event's position in the entry of the row's last kept event. Release 1.8 stopped such a row at its last kept event and lost the code-less pixels before the discarded one
- the block synthesizes to 66,378 cells, 384 more than release 1.8's 65,994, of which 136 are in ``u_output`` (4,199 against 4,063), and the routed layout places 88,688 cells with the 812 spares in 14,892.9 um2 (run 79). Its netlist, scan chains and spare placement are new, so scan patterns must be generated again (Scan)
- the clock tree and the paths behind the port buffers are new, which moves every port slack (Port and plane bus margins), and the block draws 98.53 mW at 1.25 GHz and 87.10 mW at 1.1 GHz (Power), against release 1.8's 97.45 and 86.15 mW (run 73)

Release 1.8 mended two faults of release 1.7's RTL in the output side and the view side. It was a new base-layer layout with release 1.1's pins, pin order and outline, closed at 800 ps (run 71) and signed off at both grades (run 73). For the top, release 1.8 changed these things:

- every beat of a frame that starts earlier than a fall of D allows leaves, in order and none before its D, and the frames after it leave exactly on time. The times and pixel values of the early frame itself are not specified (*Specification*, Output timing). Keep the rule on the frame start after a schedule packet that lowers D, as before
- the block synthesized to 65,994 cells, 1,094 more than release 1.7 (run 71), with a new routed layout, netlist, scan chains and spare cells

Release 1.7 mended two faults of release 1.6's RTL. It was a new base-layer layout with release 1.1's pins, pin order and outline, closed at 800 ps (run 65) and signed off at both grades (run 67). For the top, release 1.7 changed these things:

- a frame that starts earlier than a fall of D allows sends every beat, in order and none before its D, while at most two of its rows wait for its first line start. In release 1.7 frames that start much earlier still lose beats, which release 1.8 mends
- a row whose last beat lacks ``vin_line_end`` leaves every beat at its time, and each output beat carries its own input beat's line end, where release 1.6 set ``vout_line_end`` on each row's last beat
- the block synthesized to 64,900 cells, 587 more than release 1.6 (run 65), with a new routed layout, netlist, scan chains and spare cells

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

The two folders differ only in the hand-off constraints, in ``views.sdc`` (the constraints that the models were written from), in the make stamp ``views.inputs`` and in the sessions' logs, which name their folder. The GDS, abstract, netlist, SPEF, pin list and all six timing models are byte for byte the same in both, and the scan shift hand-off constraints differ only in the line that names the sign-off run. A model holds the block's own delays and checks, and neither the clock period nor the port budgets, so the grade is set by the constraints that you apply at the top. The GDS is the one that both sign-off runs of run 81 checked (SHA-256 1a4fd0ff98e8...). In run 81 only the 1.25 GHz folder is complete. The make call stopped before the hand-off constraints of ``build/flow/views_1100/`` were written, because its 1.1 GHz sign-off run had not finished (see the opening), so that folder holds the models, GDS, abstract, netlist, SPEF and pin list, byte for byte those of ``views_1250``, and no hand-off constraints.

The hand-off constraints read in a plain OpenSTA or OpenROAD session, with no file of the sign-off command. The block's own constraints (``constraints/func_1250.sdc``, ``constraints/func.sdc`` and ``constraints/scan_shift.sdc``) count the port budgets from the clock arrival at a reference register inside the block, which they find through the sign-off command's own ``sdc.tcl``. ``make views`` therefore writes one file for each model with ``scripts/handoff_sdc.tcl``, from the grade's own constraints and that register's early and late arrival in the grade's sign-off run (``build/signoff_GRADE``), so the views of a grade are written after its sign-off run. Each input delay is the budget plus the arrival and each output delay the budget less it, with the late arrival under ``-max`` and the early one under ``-min`` (Clock). Times are in ps and loads in fF. The first lines of each file name the file it was written from with its SHA-256, and the reference register with its arrivals. The derate on the SRAM cells is left out, because those cells are inside the block and the models' check arcs already carry it. Read each file with the model of the same mode and corner.

The kit has one set of extraction rules, so one SPEF file serves every corner. Sign-off extracts the layout once and reads the same parasitics at SS, TT and FF. The views' SPEF is OpenROAD's extraction of the routed layout, and it is equal to the extraction of run 81 at every corner except for its date line. The typical model is therefore written from the same file as the slow and fast ones. Each model is written in a session of its own, since a session with both corners loaded would give the fast model the slow clock-to-output. The constraints that the models are written from leave out ``set_driving_cell``, because the model would otherwise count the clock port's driver into every arc. The folder also holds the six sessions' logs and ``views_scan_shift.sdc``, the scan shift constraints that the models were written from.

The models' delay arcs (clock to output, plane bus, clock tree) are nominal, and their setup and hold arcs already carry the block's derates (5%, and 10% on the SRAMs). Apply your own cell delay derate to the block instance as you do to your cells, and no derate to its checks. On the run 08 views, writing the slow model without derates changed only its setup, hold, pulse width and period arcs, and the read-back (Timing model against sign-off) derates the block instance in this way. The models also give ``clk`` a minimum period, 741.1 ps at SS, 549.1 ps at TT and 445.4 ps at FF in run 81, which your timer checks your clock against. At SS that is 800 ps less the worst register-to-register setup slack of run 81 (+58.9 ps, ``u_synthesis.product_outer_second_f[0][14]``), to within 0.1 ps. Release 1.8's models gave 742.0 ps at SS, 0.3 ps more than the same difference in run 73.

Clock
-----

``clk`` enters at the west edge (M4, y = 92.22 um) and drives every register and all 24 SRAMs. ``rst_n`` is synchronous and registered at the west edge. The block has no other clock or reset. The clock figures below are the same in both sign-off runs of run 81, because the period does not enter them.

The insertion delay from the ``clk`` pin, with the specification's port driver and the 5% derates:

====== ================= ===================== ================= ======================= ===================
Corner Earliest register Mean (budget origin)  Latest register   Origin, early and late  Model, tree paths
====== ================= ===================== ================= ======================= ===================
SS     423.2 ps          433.1 ps              461.4 ps          402.0 and 464.1 ps      396.0 to 470.7 ps
TT     336.8 ps          348.9 ps              374.8 ps          324.5 and 373.3 ps      320.0 to 384.6 ps
FF     290.3 ps          304.7 ps              330.9 ps          284.1 and 325.4 ps      279.3 to 340.1 ps
====== ================= ===================== ================= ======================= ===================

The register columns are sign-off's arrival at each of the 22,466 flip-flops, the 58 spare flip-flops among them, midway between early and late (``make port-timing`` on run 81). The origin is the register that the port budgets count from (``u_output.wait_width[3][7]`` at SS, ``u_census.window_up[1][5][1]`` at TT, ``u_census.window_mid[0][12][7]`` at FF), timed on sign-off's own files by ``scripts/signoff_reference.tcl`` (``build/views_check_GRADE/reference/``). In run 81 it was timed on the 1.25 GHz run only. The last column is the models' rising ``min_clock_tree_path`` and ``max_clock_tree_path`` at a 0 ps clock transition (``stereo_rerender_slow.lib``, ``_typical.lib`` and ``_fast.lib`` of run 81). The 121 port registers in ``func`` arrive within 7.3 ps (SS), 5.3 ps (TT) and 5.8 ps (FF) of the mean (sign-off's ``port_skew`` items), against 19.9, 17.8 and 19.9 ps for the 122 port registers of release 1.8 (run 73). Sign-off's window is 5% of the period, 40 ps at 1.25 GHz and 45.5 ps at 1.1 GHz. In ``scan_shift`` all 22,408 scan registers arrive within 28.4 ps of the mean, whose window is 500 ps. The new clock tree reaches the registers about 41 ps later at SS than release 1.8's (mean 392.2 ps in run 73).

The port budgets (*Interface*, Ports, and *Specification*, 1.25 GHz grade) count from the mean clock arrival at the block's registers, which the block's constraints take from a reference register. With the block as a model, put the budgets' edge at that register's arrival: input delay = budget + arrival and output delay = budget − arrival. The hand-off constraints are written so (Views). Sign-off times the reference register's clock like any other clock path, so its maximum budgets count from the late arrival and its minimum budgets from the early one. ``mean_clock_arrival`` gives the midpoint. At SS and 1.25 GHz that is ``set_input_delay -max`` 320 + 464.1 ps and ``-min`` 0 + 402.0 ps, ``set_output_delay -max`` 360 − 464.1 ps (320 − 464.1 ps on the plane bus) and ``-min`` 0 − 402.0 ps. At 1.1 GHz the maximum budgets are 364 ps in, 409 ps out and 364 ps each way on the plane bus, counted from the same arrivals. If you count from the mean instead, your port slacks move by up to 31 ps at SS and 21 ps at FF from sign-off's.

``make views-clock-sinks`` times every clock pin in the models' own terms, with an ideal clock source and nominal delays (``build/views_check_1250/clock_sinks_CORNER.log``, run on the views and the 1.25 GHz sign-off run of run 81 after the make call). In release 1.9 the SRAMs lie at both ends of the tree. The earliest clock pin is that of cost store bank 14, 8.7 ps (SS), 3.7 ps (TT) and 0.8 ps (FF) before the earliest register, and the latest is that of line store macro 6, 9.4 ps (SS), 9.4 ps (TT) and 7.8 ps (FF) after the latest register. The models' tree paths therefore run from SRAM to SRAM. On release 1.8's views only the reorder buffer's SRAM lay outside the registers' range, before the earliest register (run 73).

====== ================= ================= ====================== =================
Corner Registers         SRAMs             Sign-off's registers   Tree builder
====== ================= ================= ====================== =================
SS     404.6 to 461.1 ps 395.9 to 470.5 ps 423.2 to 461.4 ps      485.2 ps
TT     323.6 to 375.2 ps 319.9 to 384.6 ps 336.8 to 374.8 ps      400.9 ps
FF     280.1 to 332.2 ps 279.3 to 340.0 ps 290.3 to 330.9 ps      356.0 ps
====== ================= ================= ====================== =================

Both register columns count the 22,466 flip-flops. Sign-off's figures take the port driver and the midpoint of the derates, which puts sign-off's latest register 0.3 ps (SS) after the models' latest register and 0.4 ps (TT) and 1.3 ps (FF) before it. The latest register in the models is ``u_core_schedule.census_stage[1][20]`` at SS and TT and ``u_core_schedule.census_stage[1][51]`` at FF, and no spare flip-flop is among the latest. The last column is the mean of the rising and falling ``max_clock_tree_path`` at 0 ps (``stereo_rerender_*.lib`` of run 81), which OpenROAD's tree builder takes as a macro's insertion delay. Release 1.8's models gave 450.6, 364.4 and 319.3 ps (run 73).

Balance the block's ``clk`` pin for its registers, not for the tree paths. The port budgets count from the origin, so your tree must deliver the clock to the block's pin ahead of your own registers by the origin's mean arrival: 433.1 ps at SS, 348.9 ps at TT and 304.7 ps at FF. A tree builder that takes the block's insertion delay from the models would clock the block's registers 51 to 52 ps earlier than the budgets assume, which your hold on the block's outputs would then have to cover. Build your tree without the block's insertion delay in that case, balance the block's pin to the origin by hand, and then check the block's port slacks with the models, whose arcs carry each port register's own clock arrival.

Port and plane bus margins
--------------------------

Each of the 63 signal inputs drives one ``BUFx4`` at its pin, and each of the 61 signal outputs is driven by one ``BUFx2`` at its pin ("124 port buffers fixed at their pins" in the placement log of run 81's layout). Both are fixed in place, so that the wire between a pin and the logic lies inside the block (*Specification*, Port buffers). ``clk`` feeds the clock tree's root buffer, and the plane bus has its own edge buffers. ``make check-port-buffers`` found every buffer of release 1.9's routed DEF within the specification's 5 um of its pin, the farthest at 3.86 um (``scan_in[0]``), and failed a DEF with one buffer moved as it should (run 81). On release 1.8's DEF the farthest was 3.83 um (run 73).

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

Worst setup and hold slack by port group in mode ``func`` at 1.25 GHz (``make port-timing GRADE=1250`` on run 81), with the setup at SS at 1.1 GHz (``make port-timing GRADE=1100`` on run 81) and the change of setup and hold at SS against release 1.8 (run 73) at 1.25 GHz:

==================== =============== =============== =============== =================== ==================
Group                SS setup/hold   TT setup/hold   FF setup/hold   SS setup, 1.1 GHz   SS change from 1.8
==================== =============== =============== =============== =================== ==================
``gfx_plane``        39.3 / 52.8     52.3 / 42.5     59.8 / 36.9     60.3                +0.3 / −0.2
``rst_n``            139.2 / 123.1   228.2 / 83.8    273.6 / 55.3    204.2               +58.8 / −46.1
``scan_in``          101.3 / 98.3    199.6 / 65.1    253.1 / 45.7    166.3               +30.4 / −45.5
``scan_out``         233.8 / 96.5    280.2 / 65.1    305.2 / 46.3    293.8               +34.1 / −10.0
``vin_config``       155.7 / 113.7   233.1 / 76.2    278.9 / 54.4    220.7               +40.5 / −29.3
``vin_data``         104.0 / 86.6    210.7 / 54.9    266.0 / 32.8    169.0               +35.4 / −59.6
``vin_frame_start``  109.9 / 143.9   205.1 / 98.6    260.9 / 71.5    174.9               +4.6 / −6.9
``vin_line_end``     144.6 / 122.5   230.1 / 83.2    275.1 / 55.6    209.6               +37.1 / −23.5
``vin_line_start``   171.4 / 101.1   244.1 / 67.1    287.0 / 48.7    236.4               +48.0 / −36.5
``vin_valid``        153.1 / 111.6   233.1 / 75.4    280.0 / 53.5    218.1               +58.8 / −42.5
``vout_config``      244.0 / 138.7   288.0 / 99.8    313.7 / 75.6    304.0               +37.0 / −26.7
``vout_data``        170.1 / 135.9   239.5 / 97.7    277.3 / 74.4    230.1               −16.7 / +36.7
``vout_frame_start`` 236.9 / 144.6   282.4 / 104.8   308.7 / 80.1    296.9               +39.0 / −30.7
``vout_line_end``    240.8 / 141.7   284.4 / 102.9   309.9 / 79.1    300.8               −16.5 / +11.8
``vout_line_start``  234.4 / 147.6   278.3 / 107.4   304.7 / 82.5    294.4               −22.5 / +20.6
``vout_valid``       209.1 / 168.5   260.7 / 121.4   290.2 / 94.1    269.1               −24.9 / +19.7
==================== =============== =============== =============== =================== ==================

All figures are in ps. Input groups count from the port to the first register, output groups from the last register to the port, and ``gfx_plane`` from ``gfx_plane_in`` to ``gfx_plane_out``. ``scan_en`` is held at 0 in ``func`` and has no path. At 1.1 GHz every setup slack is larger at every corner, by 65 ps on an input, 60 ps on an output and 21 ps on the plane bus. That is the 109 ps of period less what each budget gains. Every hold slack is the same at both grades.

Against release 1.8 (run 73) at the same 1.25 GHz, the clock tree and the paths between the pin buffers and the port registers are new. The input groups gained +4.6 ps (``vin_frame_start``) to +58.8 ps (``rst_n`` and ``vin_valid``) of setup at SS, the output groups moved by −24.9 ps (``vout_valid``) to +39.0 ps (``vout_frame_start``), and in most groups hold moved the other way. Part of each change comes from the reference arrivals, which moved from 361.4 and 422.9 ps at SS in run 73 to 402.0 and 464.1 ps. The plane bus gained 0.3 ps of setup. The least port hold at FF is now 32.8 ps on ``vin_data``, below the plane bus's 36.9 ps, against 54.6 ps on ``scan_out`` in release 1.8. Apart from the plane bus, the worst port setup at SS is on ``scan_in`` at 1.25 GHz (101.3 ps) and 1.1 GHz (166.3 ps), and on ``vin_data`` next (104.0 and 169.0 ps). ``vout_valid`` lost the most setup, from 234.0 to 209.1 ps at SS, and ``vin_data`` the most hold, from 68.7 to 32.8 ps at FF.

The layout flow's own reports time the video outputs more strictly than the table above, so their ``vout_*`` slacks read lower. This was measured on release 1.6's layout and not again on release 1.7's, 1.8's or 1.9's, which keep the same constraints and flow. On release 1.6 at 800 ps the flow reads 44.0 ps less setup and 46.1 ps less hold at SS, and 28.2 and 28.6 ps less at FF, than run 54 (run 62). At 1.1 GHz the difference is the same once sign-off's 60 ps of extra setup is set aside. Both timers count the output budgets from a reference register's clock arrival, but from opposite sides of the derates. Sign-off takes the late arrival for setup and the early one for hold (Clock). The flow's timer takes the early arrival for setup and the late one for hold, and removes the pessimism only on the clock path that the reference shares with the output register. The flow's reference, ``u_reverse.new_minimum_4[10]``, sits behind the reverse path's clock gate and shares only the first three buffers of the tree with the output registers, so 45.6 ps of its spread at SS stays in the flow's slack. On release 1.5 the difference was 14.5 ps of setup and 27.5 ps of hold at SS (run 51), and run 62 works out from those figures that the flow's reference then shared about twice as much of the tree. The models and the hand-off constraints follow sign-off, so take the figures above and not the flow's.

Plane bus
---------

``gfx_plane_in[i]`` is on the north edge and ``gfx_plane_out[i]`` on the south edge at the same x = 584.508 + 0.768·i um (i = 0 to 63, so 584.508 to 632.892 um), both on M5 (``stereo_rerender_pins.txt``). Route the top's wires to these pins straight from the north and south neighbours. The crossing has no register. Buffers at both ends carry it on M7 through a corridor without supply straps.

The crossing delay as sign-off measures it, from the pin of ``gfx_plane_in[i]`` (with the port driver) to ``gfx_plane_out[i]`` (with 5 fF), derated. Both runs of run 81 give the same figures to 0.1 ps, since the period does not enter them:

====== ================== ==================
Corner Longest (bit)      Shortest (bit)
====== ================== ==================
SS     90.7 ps (15)       60.8 ps (54)
TT     77.7 ps (15)       50.5 ps (54)
FF     70.2 ps (15)       44.9 ps (54)
====== ================== ==================

``make port-timing`` (``scripts/port_timing.py``) prints this table from any sign-off run folder. Both ends of the bus count from the same reference arrival, so the longest crossing is the period less 30 ps of uncertainty and both budgets, less the setup slack. That is 800 − 30 − 320 − 320 = 130 ps less +39.3 ps at 1.25 GHz, and 909 − 30 − 364 − 364 = 151 ps less +60.3 ps at 1.1 GHz. The shortest crossing is the hold slack plus 8 ps. The specification allows the crossing 111 ps at most, which keeps +19 ps at 800 ps and +40 ps at 909 ps (*Specification*, Timing budgets). Against release 1.8 (run 73), whose longest crossing at SS was 91.0 ps on bit 4, release 1.9's 90.7 ps is 0.3 ps shorter and within the limit by 20.3 ps. In release 1.6 it was 83.7 ps (run 54).

Abstract and routing over the block
-----------------------------------

The block is 691.74 by 184.41 um. The abstract obstructs M1 to M7 and the four threshold-voltage implant layers over the whole block, 0.096 um past each edge, so your router can cross the block on M8 and M9 only. The signal pins are 0.024 um wide on the die edge: M4 on the west and east edges, M5 on the north and south edges. ``stereo_rerender_pins.txt`` lists them in order along each edge.

Power
-----

VDD and VSS are 49 vertical M7 straps each in the abstract, 0.544 um wide and 12.8 um apart, from y = 2.151 to 182.259 um (``flow/pdn.tcl`` sets the width, pitch and corridor). The VSS straps lie 6.4 um west of the VDD straps, from x = 5.088 um (VSS) and 11.488 um (VDD) to 683.488 um (VSS). Between x = 575.232 and 638.688 um there are no straps, because the plane bus crosses there on M7. Connect your M8 grid to the straps with V7 vias.

The timing models carry no power data (no leakage or internal power groups), so a power analysis of the top cannot take the block's power from them. Put the block into your TT power estimate with sign-off's figure for the grade that you clock it at. Both runs measure the workload activity in mode ``func`` at TT:

======================================== ======================== ========================
Figure                                   1.25 GHz (run 81)        1.1 GHz (run 81)
======================================== ======================== ========================
Power of the block                       98.53 mW                 87.10 mW
SRAMs, with the limits' macro power      71.15 mW                 62.96 mW
SRAM views alone                         4.53 mW                  4.36 mW
Standard cells                           27.38 mW (goal 28.0 mW)  24.14 mW (goal 24.6 mW)
Clock tree buffers and clock gates       11.94 mW                 10.53 mW
Standard cell leakage                    0.39 mW                  0.39 mW
Static drop on VSS                       7.38 mV (1.05%)          6.50 mV (0.93%)
Static drop on VDD                       5.86 mV (0.84%)          5.16 mV (0.74%)
======================================== ======================== ========================

The SRAMs' figure is their views' own power, of which 3.09 mW is leakage at either grade, plus the macro power of the grade's limits, which sign-off adds whatever the activity: 3.41, 1.82 and 0.91 mW per 256x256, 256x128 and 256x64 macro at 1.25 GHz (66.6 mW for the 24), and 3.0, 1.6 and 0.8 mW at 1.1 GHz (58.6 mW). The SRAMs have typical-only views, so the SRAM power, the block's power and the static drop are estimates. The standard cells' power scales with the clock except for its leakage, 27.38 against 24.14 mW, a ratio of 1.134 against 1.136 for the clocks. Against release 1.8 (run 73) the block draws 1.08 and 0.95 mW more, all of it in the standard cells (26.30 and 23.19 mW in run 73), and its margin to the goal shrinks to 0.62 mW at 1.25 GHz and 0.46 mW at 1.1 GHz. ``make power-table GRADE=1250`` and ``GRADE=1100`` print how the figures compose, and ``make check-targets`` reads the standard cell power against each grade's goal. In release 1.6 the block drew 98.63 mW at 1.25 GHz, 27.48 mW of it in the standard cells (run 54). Of the 88,688 placed cells, 13.1% (11,589) are SLVT (``make vt-share`` on run 81's routed DEF, against a limit of 35%), where release 1.8 had 12.5% of 86,895 (run 73). The power is the average of the whole five-row workload at the reset setting, whose ramp and drain weigh more than half of it. In its two steady lines, where a row arrives, one is in its passes and one leaves, the block draws 113.32 mW at 1.25 GHz and 100.11 mW at 1.1 GHz, 40.96 and 36.09 mW of it in the standard cells (run 82), against 112.36 and 99.27 mW in release 1.8 (run 77). Plan your supply and thermal budget on the steady figures. Use the typical model for the top's timing at TT, for example for the slews and arrival times at the block's pins that your power analysis needs.

The block's static drop is designed for 1.5% of the supply at its pins, with the macros at the power of the limits above. Both runs take ideal supplies on all 49 straps of each net. The worst drop on VSS is at the clock buffer ``clkbuf_leaf_213_clk`` (x = 537.6, y = 10.3 um), near the south edge west of the plane bus corridor, and the worst on VDD at ``clkbuf_leaf_103_clk`` (x = 42.0, y = 121.2 um), in the west end of the block (``ir/VSS.voltage.csv`` and ``ir/VDD.voltage.csv`` of run 81). The block's share is 1.05% at 1.25 GHz and 0.93% at 1.1 GHz against its 1.5%, both on VSS. ``make check-targets`` read it against the block's 1.5% in run 81. In release 1.8 the worst was 8.96 mV (1.28%) on VDD and 8.62 mV (1.23%) on VSS at 1.25 GHz, both at one clock buffer near the north edge (run 73), so the worst drop fell by 1.58 mV with the new layout. The chip grid's own drop adds to the block's, and the two together must stay within the specification's 2%.

Spare cells
-----------

The base layers carry 812 spare cells in 58 groups, so that a later fix can be made in the metal layers alone (*Specification*, Spare cells). The list *Spare cells* (``doc/spare_cells.rst``) gives every spare with its cell, its place and the unit beside it, drawn from release 1.9's routed DEF. Each group has two ``NAND2xp5``, two ``NOR2xp33``, two ``INVx1``, an ``AO21x1``, an ``OA21x2``, an ``AO22x1``, an ``XOR2xp5``, two ``BUFx2``, a ``DFFHQNx1`` and a ``TIELOx1``. The spares are named ``spare_<region>_<group>_<cell>``. None of them is in use, since release 1.9 is a new base-layer layout.

The spares hold no function. Every input of a group, the flip-flop's D included, is tied low through the group's tie cell, and every output is left open. They are in the netlist view (``stereo_rerender.v``) but drive nothing, so the models have no arc through them. The 58 spare flip-flops are clocked from the register tree, because a metal-only change cannot add clock wiring in the base layers. They therefore count among the tree's sinks and in the clock arrivals above, and they are outside the scan chains (Scan). In the power tables of run 81 (``make power-table``) they are the 58 ungated flip-flops of the row ``(inserted by the flow)``, with 0.09 mW at 1.25 GHz (0.08 mW at 1.1 GHz) in its flops' column, against the specification's estimate of about 0.1 mW. The table does not split the clock tree buffers that reach them from the rest of the tree's 11.04 mW (9.74 mW at 1.1 GHz), against 9.93 and 8.76 mW in release 1.8 (run 73). ``make check-spares`` passed on release 1.9's routed DEF in run 81, with all 812 cells in their 58 groups, every input on its group's tie net, the outputs open and the 58 flip-flops on the tree, and ``make check-spares-bad`` failed the three edited spares as it should.

A later metal-only change that uses spares changes the netlist, so it comes with new views, and with new scan patterns if it uses a spare flip-flop.

Scan
----

In ``scan_shift`` mode the clock runs at 100 MHz at either grade, ``scan_en`` is high, and the 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. All their pins are on the west edge (M4), ``scan_in[i]`` at y = 84.540 − 3.840·i um and ``scan_out[i]`` 1.920 um below it. SDFH scan flops have only an inverted output, so a chain can invert its data. In each band the flops behind one clock gate follow each other along the chain. ``make scan-chains`` traced these chains in release 1.9's routed layout (``build/checks/scan/chains.log``, run 81, after the make call):

=============================================== ============ ============
Chains                                          Flops        Data
=============================================== ============ ============
0, 2, 4, 6, 8, 10, 12 and 14                    1401 each    inverted
1, 3, 5, 7, 9, 11, 13 and 15                    1400 each    not inverted
=============================================== ============ ============

That is 22,408 flops in all, every register that synthesis gave (run 79), as the stitch step after global placement logged, and no spare flip-flop is among them. Release 1.8 had 22,395 in chains of 1399 and 1400 (run 73). The trace follows the inverters that the repair puts on a scan net. ``build/checks/scan/chain_order.txt`` lists every chain's flops in shift order. The shift through the chains (``make check-scan``) passed through all 16 chains of release 1.9's layout, and the netlist with chain 5 broken failed as it should (run 81).

Generate your scan patterns again for release 1.9 from its netlist view. The netlist is new, synthesized at 800 ps from the release 1.9 RTL, and the chains were stitched again in the new placement, so their order is not release 1.8's. The 58 spare flip-flops are outside the chains. Each has no scan and no reset, its D is tied low and its output is open, so treat it as a non-scan cell that drives nothing. No patterns were generated or simulated for these notes.

Time scan shift at the top with ``stereo_rerender_scan_shift_slow.lib``, ``stereo_rerender_scan_shift_typical.lib`` and ``stereo_rerender_scan_shift_fast.lib``, each with the hand-off constraints of the same name, as you do for ``func``. These models are the same at both grades. The ``func`` models hold ``scan_en`` at 0, so they have no arc on it and leave the enable untimed at the top. The scan shift models add the setup and hold arcs of ``scan_en`` to the ``func`` models' arcs. In the read-back of release 1.9's views every other port group had the same hold slack in both modes at each corner (Timing model against sign-off, run 81). Scan shift had +1,879.3 ps of setup slack at SS in run 81 (+1,879.0 ps in run 73).

Hold in a flat top
------------------

A block's inner hold can read 4 to 6 ps worse in flat top-level timing than in the block alone. Plan on 6 ps. The figures here are run 81's hold reports at 1.25 GHz (``timing/func/*/hold.rpt``), and the 1.1 GHz run has the same, because hold does not depend on the period. At FF the block's worst inner hold slack is 8.6 ps (a write data input of cost store bank 3, ``u_cost_store.g_bank[3].u_sram.u_macro/wd_in[75]``, from ``u_cost_store.g_station[0].u_station.bank_write_data[75]``), so at least 2.6 ps remain. That slack rests on the SRAM's typical-only view. The next endpoint is a scan data input of the same station with 8.9 ps (``u_cost_store.g_station[0].u_station.bank_write_data[132]$_DFF_P_/SI``), and the four after it are scan data inputs of 10.8 to 11.3 ps. At SS and TT the worst inner hold slacks are 24.7 and 16.3 ps. The worst port hold at FF is 32.8 ps (``vin_data``), and the plane bus has 36.9 ps. Against release 1.8 (run 73), the worst inner hold at FF is 0.2 ps more (8.4 ps, on an address input of line store macro 3), at SS 8.1 ps more and at TT 1.6 ps more, and the worst port hold at FF fell from 54.6 ps on ``scan_out``. The specification asks for no less than release 1.1's +7.6 ps at FF, and the 1.1 GHz run checks the 8.6 ps against it as a goal. The counts of endpoints below 10 and 15 ps were not taken for this layout.

Timing model against sign-off
-----------------------------

``make views-check GRADE=1250`` and ``GRADE=1100`` read each grade's views back as a top would, one model per session: ``func`` and ``scan_shift`` at SS, TT and FF. The check loads the LEF and one model into ``openroad``, instantiates the block in a top with every port wired to a top port, and reads the views' hand-off constraints of the model's mode and corner with ``read_sdc``. It then compares each port group's worst setup and hold slack with the sign-off session of the same mode and corner in that grade's run, and fails if one differs by more than 5 ps. Sign-off times both modes at all three corners, so every model is read back against sign-off's own figures. The check also fails unless the views' GDS is the one that sign-off checked (by SHA-256 against the run's report) and each hand-off file names the SHA-256 of the constraints that the run read and the run's own reference register and arrivals, and it cannot run with a model or a hand-off file missing. ``make views-check-sdc-bad`` shows it failing on a slow ``func`` file whose output budget on the video and scan outputs was moved by 20 ps. The read-back drives the pins as sign-off does, with the ``BUFx4`` of the views' own constraints.

On the views of run 81 the check passes at both grades. All 198 group slacks of each grade are within 1.2 ps of sign-off's, and every difference is the same at both grades. On release 1.8's views the largest difference was 0.8 ps (run 73).

============== ====== ==================== ======================================================================
Mode           Corner Group slacks in 5 ps Largest difference, views minus sign-off
============== ====== ==================== ======================================================================
``func``       SS     32 of 32             −0.8 ps, ``scan_out``, ``vout_data``, ``vout_frame_start`` and ``vout_line_start`` setup
``func``       TT     32 of 32             −0.7 ps, ``vout_config`` and ``vout_valid`` setup
``func``       FF     32 of 32             −0.5 ps, ``scan_out``, ``vout_config``, ``vout_data`` and two more output groups, setup
``scan_shift`` SS     34 of 34             −0.8 ps, ``scan_out``, ``vout_data``, ``vout_frame_start`` and ``vout_line_start`` setup
``scan_shift`` TT     34 of 34             −1.2 ps, ``scan_en`` setup
``scan_shift`` FF     34 of 34             −0.9 ps, ``scan_en`` setup
============== ====== ==================== ======================================================================

In run 81 every input group was within 0.3 ps and the plane bus within 0.2 ps. The output groups read up to 0.8 ps less setup than sign-off, which errs on the safe side, and their hold within 0.5 ps. No group read more than 0.2 ps more slack than sign-off. ``scan_en``, the group that only scan shift times, read 0.2 ps more setup at SS, 1.2 and 0.9 ps less at TT and FF, and up to 0.3 ps less hold than sign-off.

``make views-check-bad`` shows the check failing on four edited models: a slow and a typical model with one plane bus arc 20 ps too fast, and a slow and a typical scan shift model with every scan output 20 ps too fast. They were not run on release 1.7's, 1.8's or 1.9's views. On release 1.6's views it rejected all four at both grades, with 6 of 198 group slacks off by 16.5 to 20.4 ps, and ``make views-check-sdc-bad`` rejected the moved budget with 7 groups off by 19.1 to 19.4 ps (run 59).

The buffers at the pins are what closes the read-back. In release 1.1 the input buffers sat beside the input registers, up to 112 um of wire from their pins. A Liberty pin can carry such a wire only as capacitance at the pin and as delay inside the arcs, so the models read ``vin_line_start`` and ``vin_frame_start`` up to 5.9 ps off sign-off at SS, and 190 of 198 group slacks were within 5 ps (run 25). From release 1.3 on, every signal pin has a buffer at the pin, inputs and outputs alike.

The views of run 08 failed this check, with every port group but the plane bus 15 to 27 ps off. Their models had been written from the layout tool's extraction, which read the clock tree 17 to 21 ps shorter than sign-off's, so the flow now extracts with OpenROAD as sign-off does.

Not run
-------

These notes rest on run 81, whose sign-off runs were not run with the release bars (``--release``), and on the project's checks and report targets named above. The following were not run for release 1.9's layout:

- scan patterns, whether generated or simulated
- flat top-level timing, for which the 6 ps hold allowance above is a planning figure
- ``make views-ports``, the wire behind each input pin
- ``make video-outputs``, the flow's timing of the video outputs against sign-off's
- ``make views-check-bad`` and ``views-check-sdc-bad``
- ``make check-targets-bad``
- ``make views-clock-sinks`` at 1.1 GHz, whose models equal those at 1.25 GHz
- a trial metal-only change that uses the spares
- ``make raster-power-steady``, the steady lines of the rasters
- a top-level power or drop analysis, for which the models carry no data
