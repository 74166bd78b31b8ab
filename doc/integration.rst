Integration notes
=================

``stereo_rerender`` is delivered as one hardened block for the chip top. It sits between the HDR tone mapper (north) and the graphics blender (south), takes video on its west edge and gives video out on its east edge, and carries the graphics engine's plane bus across from north to south.

Views
-----

``make views`` writes the hand-off set into ``build/views/``:

=========================== ===========================================================
View                        Content
=========================== ===========================================================
``stereo_rerender.gds``     routed layout, cells and macros as instances
``stereo_rerender.lef``     abstract with pins and obstructions, supply pins on M7
``stereo_rerender_*.lib``   timing model for each corner (slow, typical, fast)
``stereo_rerender.v``       routed netlist
``stereo_rerender_*.spef``  parasitics for each corner
``stereo_rerender.sdc``     constraints of mode ``func``
``pin_order.txt``           pins by edge, in order
=========================== ===========================================================

The timing models are written one corner per session, from constraints without the driving cells, because a session with several corners loaded gives the fast model the slow clock-to-output and hides hold misses at the top.

Clock and reset
---------------

``clk`` enters at the west edge and drives every register and all 24 SRAMs. Port budgets count from the mean clock arrival at the port registers, so the top can treat the block's ports as registered at that arrival, within the window that the sign-off holds them to (5% of the period or 30 ps). ``rst_n`` is synchronous and registered at the west edge. The block has no other clock or reset.

In ``scan_shift`` mode the clock runs at 100 MHz, ``scan_en`` is high, and the 16 chains run from ``scan_in[i]`` to ``scan_out[i]``, all on the west edge. SDFH scan flops have only an inverted output, so a chain can invert its data; ``make check-scan`` traces the chains in the layout and writes each one's length and parity to ``build/checks/scan/chains.txt``.

Plane bus
---------

``gfx_plane_in[i]`` on the north edge lies directly above ``gfx_plane_out[i]`` on the south edge, in the east third of the block at about x = 600 um. The crossing has 151 ps at the slow corner, after the specification's 364 ps on each side and 30 ps of uncertainty. Route the top's wires to these pins straight from the north and south neighbours.

Power
-----

VDD and VSS leave the block as vertical M7 straps. The block's own static drop is designed for 1.5% of the supply at its pins, with the macros at the specification's power (3.0 mW per 256x256, 1.6 mW per 256x128, 0.8 mW per 256x64). The chip grid's own drop adds to it, and the two together must stay within the specification's 2%. The measured figure and its feed points are in the README's results table.
