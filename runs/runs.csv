run,date,commit,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cells,area um2,note
03_clock_tree,2026-12-22,e3381f8,cts,-543.4,-4688945.6,-256.7,,,,,regions kept clock buffers out of the units: skew 336 ps and register clock slew 582 ps; scan_en setup at 909 ps included
03_clock_tree,2026-12-22,e3381f8,cts,-82.1,-5216.9,5.5,,,,,regions released before the tree: skew 17.8 ps; SRAM clock pins on tree nets clocked up to 150 ps late
03_clock_tree,2026-12-22,e3381f8,cts,-85.6,-5436.1,12.0,,,,,each SRAM behind its own clock buffer; only the 64 plane bus outputs fail setup
04_plane_bus_and_routing,2026-12-22,e3381f8,grt,-23.3,,,202,,,,LVT tree with 483 to 496 ps latency; overflow on M6 in the gaps between macro rows
04_plane_bus_and_routing,2026-12-22,e3381f8,grt,-0.9,,,7,,,,SLVT tree (409 to 424 ps) and SLVT plane bus buffers; M6 adjustment 0.10
04_plane_bus_and_routing,2026-12-22,e3381f8,grt,-1.0,,,1,,,,M2 to M4 adjustment 0.15; no overflow at the first route and one edge after repair
05_first_signoff,2026-12-22,4d6db47,signoff,27.7,0.0,0.3,1,0,86207,68364,sign-off slack at its own extraction (flow: setup 14.7 and hold -4.5); SIGNOFF FAIL on rtl (356 registers) and record only; cells and area without fill and taps
