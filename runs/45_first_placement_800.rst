First synthesis and placement at 800 ps
=======================================

Runs: synthesis and layout at the 1.25 GHz grade's constraints (``constraints/func_1250.sdc``), 8 threads. Layout A is commit 1a1dacf, release 1.4's RTL rolled into ``rtl/``, synthesized and laid out through GDS (``make gds``, 4 minutes 7 seconds). Layout B is commit a565510, the same with the census change of run 44, laid out through GDS. The placed paths were read at SS with the scan flip-flops swapped in, the clock gates, the 5% derates and 30 ps of uncertainty, with an ideal clock and parasitics estimated from the placement, in a timing session of the layout tool on ``3_place.odb`` (``report_checks`` from and to every register, and from the inputs and to the outputs).

Synthesis
---------

The first synthesis at 800 ps gives 63,753 standard cells with 21,980 registers (layout A), which is the planned size of release 1.5 at ``LANES`` = 8. Synthesis counts 63,777 with the 24 SRAM macros. The census change of run 44 takes it to 63,709 standard cells (layout B), with the same registers. By the estimate of synthesis both netlists meet 800 ps with 3 ps to spare::

  [FLOW-040] 63777 cells, 21980 of them registers, area 63602.1; the clock of 800 ps is met with 3 ps to spare
  [FLOW-046] the latest path runs from u_synthesis/entry_phase$_DFFE_PP_/QN to u_synthesis/offset_left_a[15]$_DFFE_PP_/D

Synthesis maps 3.5% of the cells to SLVT (``make vt-share``), on the paths that its estimate finds short of the period.

Worst placed paths
------------------

============================================== ===================================== ========== ==========
Endpoint                                       From                                  Layout A   Layout B
============================================== ===================================== ========== ==========
``gfx_plane_out[57]`` (plane bus, pin to pin)  ``gfx_plane_in[57]``                  -25.9      -25.9
``u_output.drop_count[11]``                    ``u_output.read_pointer[2]``          +1.6       over +37
``u_synthesis.product_outer_first_f[2][14]``   ``u_synthesis.outer_first_e[2][1]``   over +42   +1.0
``u_synthesis.product_inner_second_f[1][17]``  stage e taps                          +28.8      +10.8
``u_synthesis.sample_g[0][0]``                 stage f products                      +22.4      over +37
``u_forward.s0_neighbour[9][7]``               stage 0 of the forward path           +37.0      +21.5
============================================== ===================================== ========== ==========

Slacks in ps. "Over" means that the path is not among the 30 worst register endpoints of that layout. The placed worst slack is the plane bus in both layouts, at -25.9 ps against the limit of -40 ps (5% of the period, ``make check-placed-timing``). It is a pin-to-pin path with an ideal clock, and the layout's plane bus step gives it its budget from the mean clock arrival once the tree is built (Plane bus). No register path misses 800 ps after the placement repair. The longest, from output timing's read pointer through its 16-entry multiplexer and three sums into ``drop_count`` (27 cells), and the stage f tap products (a 9 by 8 product and its sum), trade places between the layouts because placement is not repeatable across netlists.

No RTL change was made for timing. Every register path met the period before the clock tree, and the routed layouts below keep more than the 45 ps margin of the repair on them. The paths above are where a faster grade would need pipelining first.

Clock tree, routing and hold
----------------------------

===================================================== ================= =================
Figure                                                Layout A          Layout B
===================================================== ================= =================
Setup after the tree and its repair (worst end)       +43.4 ps          +48.5 ps
Setup at global route                                 +45.0 ps          +43.8 ps
Global route overflow after its repair passes         none left         none left
Routed setup at SS (final report, plane bus)          +41.1 ps, bit 7   +38.4 ps, bit 4
Routed hold at FF                                     +10.3 ps          +10.2 ps
Hold delay cells, tree stage / routing ECO            4,367 / not read  4,419 / 2,511
SLVT share, placed / routed                           12.1% / 12.9%     8.1% / 16.3%
===================================================== ================= =================

Every edge over its adjusted capacity after global routing still had free tracks, and the detailed router and the routing ECO's DRC round left no violation. The routed worst path is the plane bus in both layouts, at the grade's 160 ps inside the block. At 1.1 GHz the plane bus has 21 ps more, and every register path 109 ps more. Layout B is the layout that both grades sign off (run 46).

Not run on layout A: sign-off (a trial run on it was stopped when its build folder was laid out again for layout B, and its results are not used).
