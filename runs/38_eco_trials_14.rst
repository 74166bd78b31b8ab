Release 1.4 ECO on the spare cells
==================================

Runs: ``make eco-gds THREADS=8`` on release 1.3's routed database, whose ``base/6_final.def`` hashes to run 33's (SHA-256 0c4f31bc874083269b3f83f3134a263c360dc26813622e844fa6b2b6d826a1d6, checked by ``make eco-start-check``). The stage (``eco/short_row.tcl``) joins spare cells into the guard of the view side's ``late`` register, routes the changed nets, extracts the routed DEF in OpenROAD and times it. The flow's final report and GDS merge then run in the variant ``eco``. Three trials ran, each a full stage on the same start, with the layout tool at 8 threads. Each stage took under 3 minutes and each final report and GDS about 4. The ECO document (*Release 1.4 ECO*) gives the cone and the choice of groups.

Trial 3 is the release. Its stage log::

  ECO: before, into the width registers setup 439.5 ps at SS
  ECO: before, into the late register setup 669.0 ps at SS and hold 51.1 ps at FF; design setup 59.8 ps at SS, hold 10.4 ps at FF
  ECO: 33 spare cells in 6 groups drive the late register
  ECO: routing 60 nets again
  ECO: detailed route round 1 leaves violations on 0 nets
  ECO: after routing, into the width registers setup 406.5 ps at SS
  ECO: after routing, into the late register setup 200.5 ps at SS and hold 92.3 ps at FF; design setup 59.8 ps at SS, hold 10.4 ps at FF
  ECO: 33 spare cells used, 60 nets routed again; list in build/flow/layout/reports/asap7/stereo_rerender/eco/eco_changes.txt

Trials
------

===================================== ================ ================ ================
Figure                                Trial 1          Trial 2          Trial 3
===================================== ================ ================ ================
Width bits compared                   0 to 10          0 to 10          1 to 10
Bits 4, 6, 8 taken from               the data pins    the inverters'   the inverters'
                                                       inputs           inputs
Guard (AO21) in                       ``reorder_0``    ``output_4``,    ``output_4``,
                                                       with a BUFx2     with a BUFx2
Spare cells, groups                   35, 6            36, 6            33, 6
Nets routed again by the stage        64               65               60
Router violations after round 1       0                0                0
Into ``late``, setup at SS            +57.3 ps         +180.6 ps        +200.5 ps
Into ``late``, hold at FF             +69.0 ps         +92.8 ps         +92.3 ps
Into ``width_last``, setup at SS                       +408.6 ps        +406.5 ps
Design setup at SS, hold at FF        +57.3, +10.4 ps  +59.8, +10.4 ps  +59.8, +10.4 ps
===================================== ================ ================ ================

Trial 1's worst path ran from the east schedule's width bits through the decrement to bit 8's INVxp33, which took 150.4 ps with the tap's 8.5 fF of wire, and then through six spare cells. Its last hop, from the NAND2xp5 in ``output_4`` to the AO21 in ``reorder_0``, took 82 ps for 65 um and the AO21 80 ps. It became the design's worst path. Trial 2 took bits 4, 6 and 8 from the inputs of their INVxp33 drivers, as XNORs, and moved the AO21 into ``output_4`` behind one of its BUFx2, which drives the wire to ``late``. Trial 3 is the final RTL patch, which leaves bit 0 out of the comparison: bit 1 then takes ``reorder_0``'s XOR2 and one inverter as its differ signal.

Layout after trial 3
--------------------

Against release 1.3's routed DEF, 27 existing nets have new wires (the 10 ``next`` nets, the 10 ``last_n`` nets, the tag's ``late`` net and six tie nets) and 33 nets are new, so the router moved no neighbour. In trial 1, sign-off's frozen table counted 66 rerouted nets for the stage's 65 (one neighbour, ``net7775``). The new nets hold 0.32 mm of routed wire, and the 27 existing nets went from 0.52 to 1.79 mm. The ECO's DEF hashes to f9130aab6e570372f7b794d30e6d363252951582a8fb0f20b933ba2b8872d6b7.

``doc/eco_spares.png`` (``make eco-picture``) shows x = 495 to 625 um, y = 0 to 95 um of the ECO layout, with the used spares and the rerouted nets highlighted over the cells. The registers sit near (554, 29) um, ``reorder_0`` to their north-west and the five output groups to their east.

A sign-off of trial 1 with ``--only frozen,placement,routing,antenna,slack,electrical,clocks`` (the unpatched design file, since only layout groups ran) passed all six groups, with antenna not applicable: frozen 7 of 7 items (ports, pins, pin order, outline, clock tree, placement, base layers), 0 cells added, removed, moved or resized, 66 nets rerouted, setup +59.8 ps and hold +10.4 ps. On trial 3, ``--only equiv,rtl,frozen,structure`` with the patched copy's synthesis passed all four. The rtl check notes that 152 of 71,373 compare points, the chroma products of stage i, rest on 20,000 random cycles.

Not checked here: the whole sign-off (runs 39 and 40), the bench on the ECO's netlists, power and the views.
