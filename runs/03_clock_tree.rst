Clock tree
==========

Run: ``make cts`` on commit e3381f8 with the new clock tree hooks (``flow/clock_tree_prep.tcl``, ``flow/clock_tree_repair.tcl``), then twice more after each fix below. Timing is at the slow corner for setup and the fast corner for hold, on placement estimates after the tree, before and after the repair in the hook.

Regions kept the tree out
-------------------------

The first tree missed every figure that the sign-off clock checks look at:

::

  [INFO CTS-0901]  Latency 518.0 - 854.1 ps, skew 336.1 ps, largest slew at a register 582.0 ps
  [WARNING CTS-0915] 103 clock net(s) may not reach the rails within a pulse ...
    The worst is at clknet_leaf_77_u_synthesis__04813_: slews of 582 and 576 ps

The leaf nets under the synthesis window gate held compact clusters of about 30 registers, but their buffers stood at x = 541 um, up to 130 um away, on the edge of the ``synthesis`` region. The tree builder keeps every cell that joins no region out of the unit regions, and clock buffers join none. The regions have served placement by then, so the hook now releases them before the tree is built. Sink clustering limits (``-sink_clustering_max_diameter 20``) and ``-no_timing`` were tried first in a scratch session and changed nothing, which pointed at the buffer places rather than the clusters.

SRAM clock pins
---------------

The SRAM clock pins are taken off the clock net before the tree and put back after it. Hung directly on the net above a leaf, each pin added 25 fF and up to 80 um of wire to a tree net, and the SRAMs were clocked 150 ps after their registers instead of ahead of them (latency up to 842 ps, hold -220 ps at ``wd_in`` of the line store). Each SRAM now has its own ``BUFx12f`` beside its clock pin, fed from the net two stages above the nearest ungated leaf buffer, so the pin is clocked about one stage ahead and loads no tree net with its wire.

Freeing ``scan_en`` in the flow, so that the shift paths get hold repair, brought the scan enable paths into setup at 909 ps (-202 ps at the clock gates' ``SE``, TNS -1,066 ns). Those paths are timed in scan shift mode at 10 ns, so the flow now sets a setup false path from ``scan_en`` after freeing it.

Results
-------

============================== ============= ============= ============ ========== ==========
Tree                           Latency (ps)  Skew (ps)     Clock slew   Setup WNS  Hold WNS
============================== ============= ============= ============ ========== ==========
Regions in place               518 to 854    336           582 ps       -543 ps    -257 ps
Regions released, SRAM on net  475 to 493    17.8          39.8 ps      -82 ps     +5.5 ps
SRAM behind its own buffer     483 to 496    13.1          40.0 ps      -86 ps     +12.0 ps
============================== ============= ============= ============ ========== ==========

Setup and hold are after the repair in the hook, with a hold margin of 12 ps. In the last two rows every failing setup endpoint is a plane bus output (64 endpoints, TNS -5.4 ns), which ``04_plane_bus_and_routing.rst`` takes up. How far each SRAM is clocked ahead of its registers was not measured separately; hold at its inputs is judged by the sign-off run.
