Plane bus and global routing
============================

Run: ``make grt`` on commit e3381f8 with the routing hooks, then ``make route final`` on commit 4d6db47. The plane bus crossings are held to M7 by a per-net layer rule in the global and detailed routing hooks.

Plane bus slack
---------------

At global route the plane bus missed by 23 ps (``gfx_plane_in[52]`` to ``gfx_plane_out[52]``). The data path inside the block took 96 ps of its 151 ps. The rest went to on-chip variation on the clock path to the reference register of the port budgets. The input delay counts from the late arrival at that register (572 ps) and the output delay from its early arrival (494 ps), and no reconvergence credit is given between them, so each picosecond of clock latency costs the bus about 0.15 ps::

  gfx_plane_in[52] (in)                       940.1
  _4243_/Y (BUFx12f_ASAP7_75t_L)         26.5  967.1
  gfx_plane_south_buffer_52/A            27.8  994.8
  gfx_plane_south_buffer_52/Y            36.7 1031.5
  data required time                          1009.1   slack -23.3

The tree was rebuilt from SLVT buffers (``BUFx12_ASAP7_75t_SL``, ``BUFx12f_ASAP7_75t_SL``, root ``BUFx16f_ASAP7_75t_SL``), which took the latency from 483 to 496 ps down to 409 to 424 ps, and the 128 edge buffers of the bus were made SLVT. The miss at global route fell to 0.9 ps, and the routed and extracted bus passes with 14.7 ps at the slow corner.

Global routing overflow
-----------------------

The first global route ended with 202 gcell edges over their adjusted capacity, 174 of them on M6, in the gaps between the north and south macros where the cost store buses cross. Every such edge still had free tracks. The M6 adjustment was lowered from 0.25 to 0.10, which left seven M2 to M4 edges one track over in the same gaps, and then the M2 to M4 adjustment to 0.15.

=========================== ============== =================== =============
Global route                Overflow edges Plane bus slack     Clock latency
=========================== ============== =================== =============
LVT tree, stock adjustment  202 (M6: 174)  -23.3 ps            483 to 496 ps
SLVT tree, M6 at 0.10       7              -0.9 ps             409 to 424 ps
M2 to M4 at 0.15            0 (1 after     -1.0 ps             409 to 424 ps
                            repair)
=========================== ============== =================== =============

The incremental routes after timing repair leave one edge one track over its adjusted capacity, with free tracks. Detailed routing converged to 0 violations in five iterations.

Routed bus
----------

Seven of the 64 crossings leave M7 for 0.13 to 1.34 um at their via stacks (``report_net_routing``); the other 57 are on M7 alone. The routed slack of every bit at the slow corner is in ``6_plane_bus.rpt`` of the final report: 14.7 ps at worst (bit 4), 19.5 ps on average and 20.5 ps at best. Hold on the bus at the fast corner is about -1 ps in the flow, because the edge buffers are held from repair.
