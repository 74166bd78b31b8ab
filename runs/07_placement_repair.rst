Setup repair at placement, and a routing ECO stage
===================================================

Run: ``make place`` on commit 3cf7381 in a clean checkout (the layout of run 06, rebuilt), then ``make place`` and ``make gds views`` on commits 6020984 and 67ce87f, and a sign-off run ``signoff run signoff/stereo_rerender.toml -j 7 --record --out build/signoff_full`` on the layout of 67ce87f, stopped once it had failed. Each layout stage ran with 8 threads.

Placement
---------

The frozen RTL placed at -274.4 ps (TNS -10,292 ps) on the placement estimate, which had no timing repair: after global placement the flow buffers long wires for slew and capacitance only. The failing endpoints, grouped by the units at both ends of the path:

======================================= ========= ===========
Path                                    Endpoints Worst (ps)
======================================= ========= ===========
u_cost_store to u_reverse (read data)   24        -274
u_cost_store to its banks (write data)  6         -228
u_core_schedule stage to stage          11        -176
u_reverse internal (sums to pairs)      56        -110
u_output (read pointer to drop count)   5         -66
u_synthesis internal                    27        -54
u_input to u_census (clock gate enable) 2         -32
u_line_store internal                   4         -30
Plane bus, port to port                 64        -4.9
======================================= ========= ===========

The worst path is a register hop from a cost store station to the reverse path with no logic worth the name: two inverters and two slew buffers on about 170 um of wire, one of them an ``INVx2`` driving 32 fF with a 307 ps slew (335 ps of delay). These are the hops that the four-cycle cost store read and the per-region schedule copies put into one cycle each; their registers are already in place, so what they lacked was repair, not more stages.

``flow/place_repair.tcl`` now runs a setup repair at the slow corner, with ideal clocks and placement parasitics, on the legalized placement (hook after detailed placement), and detailed placement then legalizes the cells it added:

=============================================== ============ ============ ===================
Placement                                       WNS (ps)     TNS (ps)     Worst endpoint
=============================================== ============ ============ ===================
No timing repair (run 06 flow)                  -274.4       -10,292      reverse path input
Repair ahead of legalization                    -359.9       -41,424      reverse path input
Repair on the legalized placement (kept)        -4.9         -274         ``gfx_plane_out[57]``
=============================================== ============ ============ ===================

Run ahead of legalization (hook after the slew repair), the repair clumped its buffers, and legalizing spread them again: 6.0 um of displacement on average, 200 um at most and 25% more wire length, against 1.3 um and 3% without repair. On the legalized placement, legalizing its cells moved none. The specification's target for placed setup slack is -45 ps; ``make check-placed-timing`` now holds the placed layout to it in CI.

Clock tree and global route
---------------------------

After the tree, timing repair took setup from -420.1 to -65.2 ps on the plane bus outputs (the same as run 06's flow, -62.9 ps) with hold at +12.0 ps. Global routing ended with 4 gcell edges one track over their adjusted capacity, none short of tracks, and -2.1 ps on the plane bus after repair.

Detailed routing and the ECO stage
----------------------------------

Detailed routing left two opens at M1, at the input pins of the output port buffers of ``vout_data[37]`` and ``vout_line_start`` (more nets than tracks), and the flow stopped on unrouted nets. ``flow/route_eco.tcl`` now runs after detailed routing: it moves the cell at each violation to a free place with two sites of room on each side, locks every other cell, and routes the moved cells' nets again through an incremental global route. One round cleared both (moves of 0 and 0.108 um, with new routes): 0 violations. The flow's own extraction then read setup +13.3 ps (plane bus bit 28) and hold -4.7 ps.

Sign-off of that layout
-----------------------

The sign-off run passed every check that had finished when it was stopped (lock, size, bench, structure, design, placement, grid, coverage, crossings, equiv, lvs, parasitics, electrical, corners) except ``slack``::

  FAIL  slack   34 of 36 items passed
        fail hold/func/FF: -0.003308 ns (at least 0), u_line_store.g_field[0].left[10]$_DFF_P_/QN to
             u_line_store.g_macro[3].u_sram.u_macro/wd_in[10]; 2 of 50322 endpoints miss, by 0.003577 ns in all
        fail hold/scan_shift/FF: the same two endpoints

The two endpoints are line store SRAM data inputs, with the macro's 50 ps hold time; the flow's extraction read the worst at -1.6 ps. Hold is repaired before routing on estimated wires, which differ from the routed ones by a few picoseconds at the fast corner. Run 08 adds hold repair on the extracted routed layout to the ECO stage.
