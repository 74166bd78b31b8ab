run,date,commit,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cells,area um2,note
01_first_synthesis,2026-12-22,dfd14f6,synthesis,2.0,,,,,63314,63512,synthesis estimate of the clock met with 2 ps to spare; 21979 registers
02_cross_die_paths,2026-12-22,b0077c0,place,-253.2,-8303.5,,,,,,reset leaves in their units' regions and branch registers at the west edge (kept)
03_clock_tree,2026-12-22,e3381f8,cts,-85.6,-5436.1,12.0,,,,,each SRAM behind its own clock buffer; only the 64 plane bus outputs fail setup
04_plane_bus_and_routing,2026-12-22,e3381f8,grt,-1.0,,,1,,,,M2 to M4 adjustment 0.15; no overflow at the first route and one edge after repair
05_first_signoff,2026-12-22,4d6db47,signoff,27.7,0.0,0.3,1,0,86207,68364,sign-off slack at its own extraction (flow: setup 14.7 and hold -4.5); SIGNOFF FAIL on rtl (356 registers) and record only; cells and area without fill and taps
06_record_signoff,2026-12-22,8d124ac,signoff,27.7,0.0,0.3,1,0,86183,68364,rtl passes with u_forward retimed; rtl and record fail only on stale pending rows, since removed
07_placement_repair,2026-12-22,67ce87f,signoff,,,-3.3,,,,,routing ECO cleared 2 opens; flow setup 13.3 and hold -4.7; sign-off stopped after hold failed at FF on 2 line store SRAM inputs (drc had not run)
08_route_eco_signoff,2026-12-22,8396b76,signoff,25.8,0.0,7.4,4,0,85694,68310,SIGNOFF PASS; hold repaired on the extracted routed layout (881 delay cells); figures recorded in runs/signoff.csv
09_clean_rebuild,2026-12-22,068e429,signoff,25.8,0.0,7.4,,0,85694,,clean clone: same routed DEF as run 08; SIGNOFF PASS with record compared (16 of 16); CI then failed on the floorplan check's chain tracing, fixed in 8b72b07 and passed on 6b1e277
10_plane_bus_correlation,2026-12-22,948f0fa,signoff,41.1,0.0,4.1,,0,85923,68372,plane bus budgets on the ideal clock edge after the tree; flow final setup 37.5 and hold 8.6; SIGNOFF PASS outside the project folder (lock N/A); sign-off hold at FF 4.1 below the 6 ps repair margin (extraction)
11_signoff_extraction,2026-12-22,fd9d444,signoff,41.5,0.0,10.7,,0,86088,68382,OpenROAD extraction for the routing ECO, final report and views; flow and sign-off agree to 0.1 ps; SIGNOFF PASS outside the project folder (lock N/A); figures recorded in runs/signoff.csv; views read back within 5 ps
12_views_readback,2026-12-22,fd9d444,views,,,,,,,,views of run 11 read back at a top: 64 of 64 port group slacks within 5 ps of sign-off (worst 4.3 ps vin_config setup at SS); run 08 views were 15 to 27 ps off (layout tool's extraction)
13_clean_signoff,2026-12-22,352e44d,signoff,41.5,0.0,10.7,,0,86088,68382,clean clone in the project folder: same routed DEF as run 11; SIGNOFF PASS with lock and record compared (29 passed); narrowed retimed entry passes rtl in full; own checks pass
14_release,2026-12-22,352e44d,release,41.5,0.0,10.7,,0,86088,68382,signoff --release in the clean clone of run 13: SIGNOFF PASS (29 passed, nothing open); tagged v1.0
15_views_typical_scan,2026-12-23,352e44d,views,,,,,,,,release 1.0 layout: TT and scan_shift models written and read back; 164 of 164 group slacks within 5 ps of sign-off run 13 (worst 4.3 ps vin_config setup at SS)
16_power_split,2026-12-23,352e44d,signoff,,,,,,,,power of sign-off run 13 by class and unit: 159.0 mW = 100.4 instances + 58.6 macro power of the limits; SRAM clock pins 71.0 mW at 1.0-2.1% chip enable duty; 90% of flops gated
17_sram_clock_gates,2026-12-23,1334760,signoff --only,63,0.0,11,,,88510,,SRAM clocks gated by chip enable; synthesis stages and line store read registers gated: 85.7 mW (standard cells 22.8 mW); 14158 hold cells (9340 on scan inputs)
18_scan_by_gate,2026-12-23,7ef5b3c,signoff --only,63.8,0.0,10.3,,,84395,68366,scan chains stitched by clock gate: hold cells 9988 (4547 on scan inputs); 85.9 mW (standard cells 22.97 mW)
19_rejected_layouts,2026-12-23,7ef5b3c,route,53.8,0.0,8.6,,,87945,68567,SRAM gates sized at the floorplan changed placement (+1600 placement buffers); with BUFx6f in the tree list 89214 cells; not taken
20_signoff_outline_miss,2026-12-23,56844f0,signoff,63.8,0.0,10.3,,0,84395,68366,SIGNOFF FAIL on goals only: floorplan widened the core for the larger netlist (die 127680 um2 over 127600)
21_frozen_outline,2026-12-23,1442897,route,60.7,0.0,8.4,,,82238,68223,core width frozen at 687.42 um; hold margin before routing 6 ps (12 ps gave 82932 cells)
22_signoff,2026-12-23,1442897,signoff,60.7,0.0,7.6,,0,82238,68223,SIGNOFF PASS (27 passed; lock not compared outside the project folder); 85.7 mW (standard cells 22.75 mW); port skew in func 17.7 ps; views read-back misses 5 ps on 7 vin_* slacks
23_clean_signoff,2026-12-23,68fec21,signoff,60.7,0.0,7.6,,0,82238,68223,clean clone in the project folder: same routed DEF as run 22; SIGNOFF PASS with lock and record compared (29 passed); own checks pass but the views read-back (7 of 164 beyond 5 ps; pending)
24_release,2026-12-23,68fec21,release,60.7,0.0,7.6,,0,82238,68223,signoff --release in the clean clone of run 23: SIGNOFF PASS (29 passed, lock and record compared)
25_views_readback_11,2026-12-23,68fec21,views,,,,,,,,release 1.1 views with a scan shift model at TT: 190 of 198 group slacks within 5 ps of sign-off run 22; 8 on vin_line_start and vin_frame_start (worst 5.9 ps) whose port buffers sit 107 um of wire from their pins; longest model tree path is the SRAM clock pin of cost store bank 8
26_eco_trials,2026-12-23,5def970,eco route,7.7,,,,0,82346,,six placings of the sample limit on release 1.1's database: stage g -21.4 and -27.3 ps (weak data pin drivers); stage h -11.4 to +7.7 ps; buffers at QN and SLVT kept
27_eco_layout,2026-12-23,45b1d1c,eco gds,7.0,0.0,0.8,,0,82406,,release 1.2 ECO: 108 limit cells and 60 input buffers in fill sites; 272 nets routed again; first sign-off of the limit alone passed frozen placement routing slack electrical clocks
28_eco_signoff,2026-12-23,45b1d1c,signoff,7.5,0.0,7.6,,0,82406,68239,ECO sign-off in the working build: 29 passed and record failed for want of rows; with --record SIGNOFF PASS; project checks pass; views 198 of 198 within 0.6 ps
29_clean_signoff_12,2026-12-23,cbe3fe9,signoff,7.5,0.0,7.6,,0,82406,68239,clean clone in the project folder: release 1.1 DEF as run 22 and ECO DEF as run 28; SIGNOFF PASS with lock and record compared (30 passed); project checks pass on the ECO layout
30_release_12,2026-12-23,cbe3fe9,release,7.5,0.0,7.6,,0,82406,68239,signoff --release in the clean clone of run 29: SIGNOFF PASS (30 passed, lock and record compared)
31_four_state_trace,2026-12-23,6dd71d4,bench,,,,,,,,limits without its first frame in four states: row 1 onwards lost (3062 errors in 3074 beats); the fill of view_disparity stalls on an unknown kept-pixel test and output timing never gets back into step; data only; two-state runs and Verilator pass from 5 starts; RTL unchanged
32_layouts_13,2026-12-23,8081aef,gds,59.8,0.0,10.4,,0,84912,,release 1.3 layouts: hold margin 8 ps (6.9 ps with 6), setup margin 45 ps (+32.0 ps without), placement repair that gave up at -65.4 ps went on to -4.9 ps; spare tie nets renamed
33_signoff_13,2026-12-23,8081aef,signoff,59.8,0.0,10.4,,0,84912,,SIGNOFF PASS with --record (30 passed; frozen 0 changes against release 1.1; 3 faults caught); 86.1 mW (standard cells 23.12 mW); 14389 um2 with 812 spares; views 198 of 198 within 0.8 ps
34_clean_signoff_13,2026-12-23,a1a6178,signoff,59.8,0.0,10.4,,0,84912,,clean clone: same DEF as run 33 and release 1.1 DEF as run 22; SIGNOFF PASS with lock and record compared (31 passed); project checks pass but check-spares-bad (stale net name; fixed in c54b93f) and bus-figures (STA-2200 at FF; open)
35_release_13,2026-12-23,a1a6178,release,59.8,0.0,10.4,,0,84912,,signoff --release in the clean clone of run 34 (updated to c54b93f while it ran): SIGNOFF PASS (31 passed, lock and record compared)
36_bus_figures_13,2026-12-23,bfcfdde,bus figures,59.8,,10.4,,,,,bus figures and tables of release 1.3 (DEF 0c4f31bc8740...): FF pass had stopped on a full adder carry output without a net (u_output._3367_/CON); nets now taken from the database and a group or segment without a path fails by name (bus-segment-bad); 80 rows; release 1.1 tables unchanged
37_short_row_trace,2026-12-23,fbbd3e8,bench,,,,,,,,short case in four states on release 1.3's RTL: the row after the short row and every later row lost (243 of 718 beats seen; 499 errors) while two-state runs pass from 5 starts; the fill of view_disparity stalls on unwritten line store words; release 1.4 patch guards rows after a real row of another width (bits 10 to 1): 718 of 718 in four states and every run passes; late_short (short then late 27 lines later) replaces late in the ECO design file for the 12-run limit: 18193 of 18193 in four states and sign-off lock/design/bench PASS on the patched copy; 2090 of 18193 in four states on release 1.3's RTL
38_eco_trials_14,2026-12-23,bf2c16f,eco route,59.8,,10.4,,0,84912,,release 1.4 ECO on release 1.3 DB: 33 spares in 6 groups, 60 nets rerouted, late register +200.5 ps setup SS / +92.3 ps hold FF (trial 3 of 3); frozen 7/7, equiv, rtl, structure pass (--only)
39_signoff_14,2026-12-23,6b40a21,signoff,59.8,,10.4,,0,84912,,release 1.4 ECO layout (DEF f9130aab...): SIGNOFF PASS with --record (29 passed); frozen 0 changes against release 1.3 incl. base layers; 0 cells added/removed/moved/resized; 60 nets rerouted (max 80); 86.1 mW; views 198/198 within 0.8 ps; project checks pass
40_clean_signoff_14,2026-12-24,9aa9213,signoff,59.8,,10.4,,0,84912,14389,clean clone of release commit 9aa9213: base DEF 0c4f31bc... and ECO DEF f9130aab... reproduced; SIGNOFF PASS with lock and record compared (30 passed); eco-checks stopped in the size breakdown (patched netlist; 119 cells fit no row); fixed in b8be646 and the rest passed by hand in the same build
41_clean_signoff_14,2026-12-24,b8be646,signoff,59.8,,10.4,,0,84912,14389,clean clone of release commit b8be646 end to end (63 min): base DEF 0c4f31bc... and ECO DEF f9130aab... reproduced; SIGNOFF PASS with lock and record compared (30 passed); every project check of eco-checks and its bad cases pass; views 198/198 within 0.8 ps
42_release_14,2026-12-24,b8be646,release,59.8,,10.4,,0,84912,14389,signoff --release in the clean clone of run 41 on the same build (39 min): SIGNOFF PASS (30 passed; lock and record compared); signoff/pending empty
43_review_q3_cases,2026-12-24,95db072,bench,,,,,,,,review Q3 cases in four states and in two from 5 starts on release 1.4's RTL: short_cut 9883 of 9883 (17 black fillers) and wide 1154 of 1154 pass; short_internal passes in two states but loses the row after the internal tick and every later row in four states (243 of 718 seen; 498 errors): its census reads the internal tick's unwritten ring slot as row above and the guard skips a row after a tick without a row; proposed census fix (row above is itself after an invalid tag) passes every case on a copy; RTL unchanged
44_census_internal_tick,2026-12-24,a565510,bench,,,,,,,,census takes the row itself as its row above after a tick without a row: short_internal 718 of 718 in four states (243 before) and from 5 two-state starts; short_cut and wide pass; the 12 bench runs pass in four states; bad cases fail as they should
45_layout_a_800,2026-12-24,1a1dacf,gds,41.1,0.0,10.3,6,0,86313,,first synthesis and layout at 800 ps on release 1.4's RTL: 63753 synthesized standard cells (planned size); placed -25.9 ps (plane bus; registers +1.6 ps at drop_count); tree +43.4 ps; routed +41.1 ps plane bus; SLVT 12.9%
45_layout_b_800,2026-12-24,a565510,gds,38.4,0.0,10.2,5,0,85195,14509,layout of release 1.5's RTL at 800 ps: 63709 synthesized standard cells; placed -25.9 ps (plane bus; registers +1.0 ps at stage f products); tree +48.5 ps; routed +38.4 ps plane bus; hold +10.2 ps FF; SLVT 16.3%; no RTL change for timing
46_signoff_1250,2026-12-24,f16b09b,signoff,38.4,0.0,9.7,,0,85195,14509,SIGNOFF PASS at 1.25 GHz with --record (29 passed): plane bus +38.4 ps SS sets the margin, registers +64.7 ps, hold +9.7 ps FF at an SRAM input; frozen 0 changes; 97.28 mW, standard cells 26.12 mW (goal 28.0); 14508.7 um2 (goal 15300); drop 0.83%
47_signoff_1100,2026-12-24,ea8c456,signoff,59.4,0.0,9.7,,0,85195,14509,SIGNOFF PASS at 1.1 GHz with --record (30 passed; 3 faults caught) on the layout of run 46: plane bus +59.4 ps SS (goal +40), registers +173.7 ps, hold +9.7 ps FF (goal 7.565); 86.00 mW, standard cells 23.04 mW (goal 24.6); 14508.7 um2; drop 0.73%
48_clean_signoff_15,2026-12-24,bcecaf1,signoff,38.4,0.0,9.7,,0,85195,14509,clean clone of 2cc5a6f rebuilt DEF 5eb65059... byte for byte; fast-forwarded to bcecaf1; make signoff SIGNOFF_JOBS=6 (122 min): SIGNOFF PASS at both grades with lock and record compared (30 and 31 passed); every project check and bad case passes at both grades; two earlier attempts lost the 1.1 GHz run to the out-of-memory killer when both runs started together
49_release_15,2026-12-24,bcecaf1,release,38.4,0.0,9.7,,0,85195,14509,make release on run 48 build: SIGNOFF PASS with the release bars at 1.25 GHz (30 passed) and 1.1 GHz (31 passed); CI .ci/run clean clone 73fb1ed empty HOME passed 15 min 57 s
50_line_period_failing_case,2026-12-24,bcecaf1,bench,,,,,,,,release 1.5 RTL and bench on the four raster cases without the schedule packet (two frames of 3 rows of 1920; 45 blank lines) against every row rendered at D = 49200: 1080p60 1.1 GHz passes (11521 of 11521); 1080p50 1.1 GHz 9405 errors, 1080p60 1.25 GHz 9252, 1080p50 1.25 GHz 9339; first failing beat the frame start of row 0 (data 0); rows 0 and 1 of each frame lose 1919 beats each, the last row leaves whole with 420 to 1228 other pixels; no beat late
51_handoff_constraints,2026-12-24,7620e02,views,,,,,,,,hand-off SDC per mode and corner without the sign-off command's files read back on release 1.5's views at both grades: 198 of 198 group slacks within 5 ps (largest 0.9 ps); edited budget rejected; flow stricter than sign-off on the video outputs at 800 ps by 14.5 ps setup and 27.5 ps hold at SS
52_setting_bench,2026-12-24,631a52e,bench,,,,,,,,bench of the line period setting: 12 sign-off runs pass at 0.909 and 0.8 ns with short raster and setting cases; nine full cases pass in four states and from 5 two-state starts; bad cases fail
53_layout_b_800_16,2026-12-24,00a2e1b,gds,46.3,0.0,9.0,0,0,87754,14860,release 1.6 at 800 ps: 64313 synthesized cells (planned size); placed -25.9 ps (plane bus) and registers +19.2 ps; routed +46.3 ps; hold +9.0 ps FF; SLVT 15.2%; DEF e381f9a3b673... with 4 and 8 threads
54_signoff_1250_16,2026-12-24,00a2e1b,signoff,46.3,0.0,8.2,,0,87754,14860,--record at 1.25 GHz: every check but frozen passed (28); frozen could not start without release 1.1's layout and passed after it (--only frozen); 98.63 mW; cells 27.48 mW (goal 28.0); 14860.3 um2
55_signoff_1100_16,2026-12-24,00a2e1b,signoff,67.3,0.0,8.2,,0,87754,14860,--record at 1.1 GHz: every check but frozen passed (29; 3 faults caught); frozen passed after release 1.1's layout (--only frozen); 87.19 mW; cells 24.23 mW (goal 24.6); hold +8.2 ps (goal 7.565)
56_clean_signoff_16,2026-12-24,48bd4a8,signoff,46.3,0.0,8.2,,0,87754,14860,clean clone of 309062b rebuilt DEF e381f9a3... byte for byte; make signoff SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=7: SIGNOFF PASS at 1.25 GHz (30) and 1.1 GHz (31; 3 faults) with lock frozen and record compared; clone brought to 48bd4a8 (no sign-off input changed) for views and project checks: all pass; 154 min; make release not run; CI .ci/run on 48bd4a8 with empty HOME passed in 23 min 21 s
57_release_16,2026-12-24,48bd4a8,release,46.3,0.0,8.2,,0,87754,14860,make release SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=7 on run 56 build: SIGNOFF PASS with the release bars at 1.25 GHz (30 passed) and 1.1 GHz (31 passed; 3 faults caught); figures as run 56; 109 min
58_setting_mutants,2026-12-24,17a0b86,bench,,,,,,,,52 mutants planted in the line period setting logic with the simulator in two states: 35 caught (setting_cut and setting_extremes added for 11 of them); 15 accepted with reasons read from the RTL (not proved formally); reset_period and due_equal open; make mutants-setting fails on them; no new line or branch unreached in coverage
59_integration_16,2026-12-24,e7d8140,views,46.3,,8.2,,,87754,14860,views and read-back of release 1.6 at both grades: 198 of 198 group slacks within 0.9 ps; video outputs: flow stricter than sign-off by 28.2 to 46.1 ps; bus tables with the setting's rows; scan trace follows CKINVDC and finds 22178 flops in 16 chains; shift passes
60_setting_mutants_2,2026-12-24,bca66d4,bench,,,,,,,,52 mutants of the line period setting with the simulator in two states: 37 caught (longest_period catches reset_period and setting_early catches due_equal with the bench's new early-frame judgement); 15 accepted as in run 58; none open; make mutants-setting passes in 4 min 41 s; rtl/ loses the first row of a frame that starts 90 or more cycles early; make ci passes in 22 min; repeated on c058b44
61_review_cases,2026-12-24,a9bfa5c,bench,,,,,,,,cases of review V4 V5 and V7 with the simulator in four states and from five two-state starts on the RTL of release 1.6: setting_late_window; setting_cut_window (21 fillers); setting_fifo_limit (16 FIFO entries across a change to a smaller D); setting_fifo_over (row 3 line start discarded); 1080p59.94 rasters at both clocks and their short forms; all pass; four-state-setting-fifo-bad fails the limit case on a 15-entry FIFO as it should; make ci not run as a whole
62_video_outputs_trace,2026-12-24,7d5b637,views,46.3,,8.2,,,87754,14860,video outputs of release 1.6 in the flow and in sessions like sign-off's (runs 54 and 55) split into terms: sign-off counts the budgets from the reference register's late arrival for setup and early for hold; the flow's timer the other way with pessimism removal only to clkbuf_3_0_0_clk (18.3 ps SS); flow stricter by 44.0/46.1 ps SS and 28.2/28.6 ps FF at both grades; growth from release 1.5 mostly pessimism removal lost (about 40 to 18 ps; worked out from run 51); no script fault; constraints and layout unchanged
63_raster_power,2026-12-24,7eff7f2,power,,,,,,,,sign-off power check alone on raster and steady-line windows of release 1.6's layout: standard cells 41.51 mW (1.25 GHz) and 36.58 mW (1.1 GHz) in the workload's steady lines and 36.66 / 35.52 mW on 1080p60 raster lines against goals of 28.0 / 24.6 mW met only as the whole five-row workload's average; total at most 113.87 mW (limit 120); whole raster cases 83.42 / 73.67 mW
64_line_end_early_cases,2026-12-25,76aa8cd,bench,,,,,,,,nine cases of two faults of release 1.6's RTL with the simulator in four states and two: frames 100 300 3000 10000 and 20000 cycles earlier than a fall of D allows (W = 100 and 1920) lose the first row after its line start; rows without vin_line_end (W = 500 and a 1926-beat row) gain vout_line_end in two states and lose their pixels in four; all nine fail and stand in SETTING_MISSES; bench kind 4 for free pixel values with bench-free-bad; make ci not run as a whole
65_layout_17,2026-12-25,01cdb00,gds,36.9,0.0,8.7,0,0,90242,14980,release 1.7 RTL: rows whose line start waits behind a larger D keep their pixels (two at most) and a due event waits behind the coded pixels before it; part word written at a tick; each beat's own line end; FIFO head kind registered after the first placement missed by 82.3 ps; 64900 synthesized cells; placed -25.9 ps (plane bus) and registers +68.6 ps; DEF 87c1da8b...; the nine cases of run 64 and setting_early_far pass; setting_early_wait_three and setting_early_full_25000 fail and are listed misses
66_record_17,2026-12-25,d46942f,signoff,37.0,0.0,8.7,,0,90242,14980,--record with bench size placement routing power slack constrained exceptions goals at both grades: every check passed; 97.63 / 86.31 mW; cells 26.48 / 23.35 mW; setup +36.95 / +57.95 ps (plane bus); hold +8.73 ps; steady lines 40.14 / 35.37 mW cells (goals 28.0 / 24.6) and 112.50 / 99.40 mW total
67_clean_signoff_17,2026-12-25,eae2ee2,signoff,37.0,0.0,8.7,,0,90242,14980,make signoff SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=7 in a clean clone of eae2ee2 outside the project folder: DEF 87c1da8b... rebuilt byte for byte; SIGNOFF PASS at 1.25 GHz (29) and 1.1 GHz (30; 3 faults) with frozen and record compared and lock N/A; layout-checks pass; grade-checks stopped on 3 unplaced bus groups u_config to u_census; after the rule of 76aa8cd grade-checks pass at both grades (views 198 of 198 within 0.9 ps; SLVT 11.7%; drop 1.19 / 1.04%); 126 min to the stop
68_signoff_lock_17,2026-12-25,ad78c18,signoff,37.0,0.0,8.7,,0,90242,14980,both sign-off runs again in the project folder on the working build: SIGNOFF PASS at 1.25 GHz (30) and 1.1 GHz (31; 3 faults) with the lock the frozen table and the record compared; figures equal to run 67
69_early_frame_cases,2026-12-25,06a106f,bench,,,,,,,,five cases of release 1.7's RTL with the simulator in four states and two: frames 21577 to 45000 cycles earlier than falls of D from 81432 to 98601 allow (W = 69 to 1920) lose most beats and in setting_early_later both frames after the early frame send their line starts alone with vout_data 0 (1587 beats missing); all five fail and stand in SETTING_MISSES with setting_early_wait_three and setting_early_full_25000 (make setting-misses 24 s); 2.7 to 4.3 s a case on rtl/; make ci not run
70_early_frame_stress,2026-12-25,15102e8,bench,,,,,,,,four early-frame stress cases on two RTL copies with the simulator in four states and two: setting_early_long (22 rows of 1920 pixels 45000 cycles early after a fall from 98601) sees 129 of 46182 beats on release 1.7 and setting_early_events (40000 early; timestamped pixels and a packet inside a row) 319 of 1104; setting_early_events_27044 (30000 early after 81432) leaves its beats one place off order; all three pass on the RTL under change and join SETTING_MISSES; setting_early_twice (two early frames after two falls) passes on both and joins CI; 3.4 to 13.5 s a case; four-state-setting passes (4 min 33 s); make ci not run
71_layout_18,2026-12-25,8f3de30,gds,39.0,0.0,8.4,0,0,86895,14829,release 1.8 RTL: up to four waiting rows claimed by row number; a due event waits for the pixels of the row before it; fillers of rows cut off while others are due added without codes and marked; code-less pixels 7 cycles apart and no earlier than 9 cycles a pixel after the row's last event; 65994 synthesized cells (u_output 3009 to 4063); placed -25.9 ps (plane bus) and registers +16.3 ps; DEF a1e12ba2...; the ten listed misses and all early-frame cases pass; make ci passed; 8 of 17 new mutants caught
72_record_18,2026-12-25,8f3de30,signoff,39.0,0.0,8.4,,0,86895,14829,--record with bench size placement routing power slack constrained exceptions goals at both grades: every check passed; 97.45 / 86.15 mW; cells 26.30 / 23.19 mW; setup +39.0 / +60.0 ps; hold +8.4 ps
74_early_frame_mutants,2026-12-25,81543da,bench,,,,,,,,three early-frame cases on rtl/ with the simulator in four states and two: setting_early_bound (one 1920-pixel row 200 cycles early with a pixel event after a 215-cycle gap in its code-less part) catches bound_lost bound_step bound_event and timed_always; setting_early_codes (four 20-pixel rows 32210 early) catches timed_count; setting_early_pending (40000 early) catches pending_lost; claim_oldest coded_exact and pending_off still survive without a reason; all three pass on rtl/ and join CI; make ci not run
75_early_frame_claim,2026-12-25,d97ab09,bench,,,,,,,,setting_early_claim (three 20-pixel rows 40000 cycles early after a fall from 98601; 13 packets after row 0 fill the FIFO so row 1 line start is discarded and row 2 line start is kept) passes on rtl/ in four states and two and catches claim_oldest; make mutants-setting catches 52 of 69 and leaves coded_exact and pending_off open; make ci not run
76_signoff_survivors,2026-12-25,e0b0033,bench,,,,,,,,three survivors of the sign-off draw on release 1.8 added to the mutant list: flush_data_inverted (write_now inverted in the line store flush flag) caught by line_end_missing; path_minimum_bit6 and input_count_reset accepted as equivalent by reading (M(x) never exceeds 16 and a monitor on 20 runs saw at most 16; the reset count differs for four cycles that no unit reads); no case added; make mutants-setting catches 53 of 72 and accepts 17 and still leaves coded_exact and pending_off open; make ci not run
73_clean_signoff_18,2026-12-25,9d590ee,signoff,39.0,0.0,8.4,,0,86895,14829,make signoff SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=6 in a clean clone of 9d590ee in the project folder: DEF a1e12ba2... rebuilt byte for byte; SIGNOFF PASS at 1.25 GHz (30) and 1.1 GHz (31; 3 faults) with the lock the frozen table and the record compared; layout-checks pass; grade-checks stopped on 3 unplaced bus groups u_config to u_pass_schedule and u_pass_schedule to u_census; after the rules of 9975ce2 grade-checks pass at both grades (views 198 of 198 within 0.8 ps; SLVT 12.5%; drop 1.28 / 1.13%); sign-off mutants 27 of 30; CI on a clean clone of 2c6349d passed in 1826 s
77_steady_power_18,2026-12-25,9d590ee,signoff,,,,,,86895,14829,make workload-power-steady at both grades on release 1.8's layout: 112.36 / 99.27 mW in the steady lines; standard cells 40.00 / 35.25 mW (goals 28.0 / 24.6)
78_late_tail_and_discard_cases,2026-12-25,a9c06fd,bench,,,,,,,,four cases of two faults of release 1.8 RTL with the simulator in four states and two: late_tail late_tail_300 late_tail_310 (a full-width row whose word 280 300 or 310 ends after 48j + 890 and whose last beat comes 45 40 or 20 cycles before the next line start) fail from row 2 line start at cycle 81811 with 1684 to 1706 beats missing; setting_early_discard (an early frame whose row 2 pixel 50 finds 16 events waiting) misses pixels 1 to 49 of row 2 from cycle 327754; all four in SETTING_MISSES (make setting-misses 15 s); new loose kind 5 for a far-late row and the row before it with make bench-loose-bad (5.7 s) in CI; four-state-setting passes (314 s); make ci not run
79_layout_19,2026-12-25,da6a49f,gds,,,,0,0,88688,14893,release 1.9 RTL: code-less pixels keep the 9-cycle bound only in late mode and a row with a discarded event stops at that event's position kept in the last kept event's FIFO entry; new assertion that no due event waits outside late mode; 66378 synthesized cells (u_output 4063 to 4199); placed -25.9 ps (plane bus) and registers +6.8 ps; DEF cc5fa2d1...; the five cases of run 78 and setting_early_discard_kept pass; make mutants-setting 59 of 78 caught 17 accepted 2 open
80_record_19,2026-12-25,da6a49f,signoff,39.3,0.0,8.6,,0,88688,14893,--record with bench size placement routing power slack constrained exceptions goals at both grades: every check passed; 98.53 / 87.10 mW; cells 27.38 / 24.14 mW (goals 28.0 / 24.6); setup +39.3 / +60.3 ps; hold +8.6 ps
82_steady_power_19,2026-12-25,da6a49f,signoff,,,,,,88688,14893,make workload-power-steady at both grades on release 1.9's layout: 113.32 / 100.11 mW in the steady lines; standard cells 40.96 / 36.09 mW (goals 28.0 / 24.6)
81_clean_signoff_19,2026-12-25,bc201e8,signoff,39.3,0.0,8.6,,0,88688,14893,make signoff SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=6 in a clean clone of bc201e8 in the project folder: DEF cc5fa2d1... rebuilt byte for byte; SIGNOFF PASS at 1.25 GHz (30); the 1.1 GHz run was killed by the kernel out of memory with CI and two power runs beside it and passed when run again alone (31; 3 faults); lock frozen and record compared; views then layout-checks and grade-checks at both grades and the verdict script passed (views 198 of 198 within 1.2 ps; SLVT 13.1%; drop 1.05 / 0.93%); sign-off mutants 26 of 30 with the new survivor due_late caught by late_tail; CI on a clean clone of bc201e8 passed in 1664 s
