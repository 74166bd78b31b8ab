Cross-die paths at first placement
==================================

Run: ``make place`` on commit 782c251, then on dfd14f6. Placement-stage timing at the slow corner with estimated parasitics and an ideal clock, before any timing repair.

Before
------

WNS -465.4 ps, TNS -130,795 ps. The failing endpoints grouped by the units at both ends of the path:

======================================= ========= ===========
Path                                    Endpoints Worst (ps)
======================================= ========= ===========
u_input to u_reverse (row tags)         234       -465
u_forward to u_cost_store (write data)  48        -360
u_cost_store to u_reverse (read data)   60        -252
u_input to u_reorder                    16        -251
u_census to u_forward                   10        -202
u_input to u_check                      15        -176
u_input to u_output (events, tags)      168       -159
u_line_store to u_synthesis             340       -147
======================================= ========= ===========

The worst path ran from a row tag register in the input unit, about 300 um along the strip, into the reverse path's row limits::

  u_input.tag_reverse[16]/QN           83.1
  ... 15 buffers and inverters        903.0
  u_reverse ... limit_11[39]/D       1320.1   slack -465.4

Cause and fix
-------------

The tick, the schedule count and the row tags left the input unit once and fanned out across the whole strip in one cycle, and the events and the line store reads crossed it the same way. Each region now gets its own two-stage copy of the schedule and tags, the census and the events cross in two stages, the line store read port crosses through a bridge with two stages each way, and every unit has its own reset leaf. The core and east units now run two cycles behind the input unit, and output timing counts the event stages into D. All ten bench runs still match the model.

After
-----

WNS -440.2 ps, TNS -22,111 ps (a sixth of before).

======================================= ========= ===========
Path                                    Endpoints Worst (ps)
======================================= ========= ===========
u_forward to u_cost_store (write data)  54        -440
u_reset to u_cost_store                 6         -353
u_cost_store to u_reverse (read data)   32        -296
u_line_store to u_view_read             13        -194
u_reset to u_view_disparity             9         -130
u_reset to u_output                     44        -117
u_input to u_census                     3         -103
======================================= ========= ===========

What is left are the cost store's single-cycle hops between the core and the four stations (about 170 um each way, fixed by the four-cycle read latency), reset leaves with wide fan-out, and register stages that placement did not spread along their path (the event and read-path stages sat near their source). These paths are long wires buffered only for slew at this stage, so the next step is timing repair after the clock tree, and regions that place each register stage along its path.

Stage regions
-------------

Run: ``make place`` on commit c6be43f. Each register stage joins the region about one hop from the stage before it (``flow/stage_regions.tcl``).

=================== ============ ============
Placement           WNS (ps)     TNS (ps)
=================== ============ ============
Before pipelining   -465.4       -130,795
Pipelined           -440.2       -22,111
Stages in regions   -291.6       -5,486
=================== ============ ============

The worst endpoints are now a hop of the core schedule copy (-292 ps, a wire from the station 0 channel into the core that placement buffered for slew only), the cost store's reset leaf to its four stations (-170 ps), a logic path inside output timing (-80 ps, read pointer to drop count), the cost store read data into the reverse path (-78 ps) and the plane bus (-16 ps on the placement estimate). None of these have had timing repair yet.

Reset leaves
------------

Run: ``make place`` on the commit after c6be43f. The reset tree's leaves sat with the input unit at the west edge, so the cost store's leaf reached four stations across 340 um in one cycle (-170 ps). Each leaf now joins its unit's region. A first try also spread the three branch registers along the strip, and global placement then put the cost store's unregioned merge logic far from the stations (WNS -595 ps, 586 read-data endpoints failing), so the branch registers stay at the west edge.

=================== ============ ============
Placement           WNS (ps)     TNS (ps)
=================== ============ ============
Stages in regions   -291.6       -5,486
Leaves and branches -595.2       -119,634
Leaves only         -253.2       -8,304
=================== ============ ============

A try that held the cost store's merge logic in the core region failed too (-624 ps): synthesis names the inverters of the station registers in the cost store's own scope, so the region pulled them into the core, away from the banks that they drive.
