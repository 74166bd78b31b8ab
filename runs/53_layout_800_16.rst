Release 1.6: synthesis and layout at 800 ps
===========================================

Runs: synthesis and layout of release 1.6's RTL at the 1.25 GHz grade's constraints (``constraints/func_1250.sdc``) through GDS with ``make gds``. Layout A is commit 53edcd2, the first RTL with the line period setting. Layout B is commit 00a2e1b, the same with the pass delay limited to L - 16,300 (review V6). Layout B was built twice, with 8 threads and with the default 4, and both gave the same routed DEF (SHA-256 e381f9a3b673...), in 5 minutes 39 seconds and 6 minutes 36 seconds. The placed paths were read at SS with the scan flip-flops, the clock gates, the 5% derates and 30 ps of uncertainty, an ideal clock and parasitics estimated from the placement, with ``scripts/placed_paths.tcl`` in a timing session of the layout tool on ``3_place.odb``.

Synthesis
---------

The first synthesis of the new RTL at 800 ps gives 64,313 standard cells with 22,178 registers, which is release 1.6's planned size at ``LANES`` = 8 (64,337 with the 24 SRAM macros). Layout B's RTL synthesizes to the same count. The setting adds 604 cells to release 1.5's 63,709, by unit from ``make size-breakdown``:

======================= ============ ============ ===============================================================
Unit                    Release 1.5  Release 1.6  Cause
======================= ============ ============ ===============================================================
``u_config``            194          537          pending and active settings, the limits of L and E, 3L + 300
``u_output``            2,750        2,856        18-bit timestamps, the due test by difference
``u_pass_schedule``     (none)       86           the pass tick and its count
``u_event_stage``       154          222          16 more bits of each event (its own D)
``u_input``             628          640          the line timer against the active L
top's own cells         727          764
Total                   63,709       64,313
======================= ============ ============ ===============================================================

Release 1.5's column is commit bcecaf1 synthesized again in this session, with the same script.

The synthesis estimate meets 800 ps with 0 ps to spare on layout B's netlist (5 ps on layout A's)::

  [FLOW-040] 64337 cells, 22178 of them registers, area 63704.0; the clock of 800 ps is met with 0 ps to spare
  [FLOW-046] the latest path runs from u_output/read_pointer[2]$_DFF_P_/QN to u_output/drop_count[10]$_DFF_P_/D

That path is release 1.5's (run 45), from the FIFO's read pointer through its 16-entry multiplexer into ``drop_count``. The new due test reads the same multiplexer and does not appear among the worst paths.

Worst placed paths
------------------

=================================================== ============================= ========== ==========
Endpoint                                            From                          Layout A   Layout B
=================================================== ============================= ========== ==========
``gfx_plane_out[57]`` (plane bus, pin to pin)       ``gfx_plane_in[57]``          -25.9      -25.9
``u_output.drop_count[8]``                          ``u_output.read_pointer[0]``  +11.8      over +30
``u_synthesis.sample_g[0][0]``                      stage f products              +22.8      over +30
``u_synthesis.product_inner_second_f[2][17]``       stage e taps                  over +25   +19.2
``u_reverse.new_minimum_16[33]``                    the 64-way minimum            over +25   +19.9
=================================================== ============================= ========== ==========

Slacks in ps; "over" means that the path is not among the 12 worst register endpoints of that layout. The placed worst slack is the plane bus, -25.9 ps (TNS -1,615.7 ps) against the limit of -40 ps (``make check-placed-timing``), as in release 1.5. Every register path meets 800 ps before the tree, so no RTL change was made for timing. No path of the new logic is among the worst.

Clock tree, routing and hold
----------------------------

===================================================== ================= =================
Figure                                                Layout A          Layout B
===================================================== ================= =================
Routed setup at SS (final report, plane bus)          +45.7 ps          +46.3 ps
Routed hold at FF                                     +8.0 ps           +9.0 ps
Global route overflow after its repair passes         (not read)        38 tracks on 38 edges, 0 short
Detailed route and routing ECO violations             0                 0
Routed cells with the spares                          85,378            87,754
SLVT share, placed / routed                           8.4% / 12.5%      8.4% / 15.2%
===================================================== ================= =================

Layout B adds 5,099 hold delay cells at the tree, 2,233 at global routing and 2,918 in the routing ECO (10,269 in all, 774 um2), and its routed standard cell area with the spares is 14,860.3 um2, against 14,508.7 um2 in release 1.5 and the goal of 15,300 um2. Every edge over its adjusted capacity after global routing still had free tracks. Layout B is the layout that both grades sign off (runs 54 and 55).

The flow's placed and tree reports give the same setup figure because the tree stage reports before its own repair (as in release 1.5). Layout A's register paths and figures were read before its build folder was laid out again for layout B. Its global route log was not kept.
