Layouts tried and not taken
===========================

Two layouts built from run 18's inputs with one or two settings changed were judged at the routed stage with the size breakdown and the flow's final timing, and neither was taken. Both sized the SRAM clock gates to ``ICGx4`` at the floorplan, so that the placed netlist that the equivalence check proves would hold the final gate (review finding G2), in place of the swap after the clock tree.

=================================== ========= ================ ====================
                                    Run 18    C: gate at       D: gate at
                                              floorplan, hold  floorplan, BUFx6f in
                                              margin 6 ps      the tree's list
=================================== ========= ================ ====================
Buffers of timing-driven placement  3,847     5,455            5,398
Slew repair                         1,593     4,388            4,390
Hold delay cells                    9,988     8,400            9,471
Clock tree cells                    2,280     2,277            2,386
Routed cells                        84,395    87,945           89,214
Cell area (um2)                     14,533    14,734           14,816
Flow setup at SS, hold at FF (ps)   63.8, 10.3  53.8, 8.6      28.8, 10.4
=================================== ========= ================ ====================

The swap at the floorplan changed the timing-driven global placement, which then kept 1,600 more buffers and left 2,800 more slew repairs, and both layouts went over release 1.0's cell area of 14,549 um2. The placement count is decided before the tree, so it comes from the swap and not from the hold margin or the tree's buffers. C rebuilt with the same settings gave the same DEF. The lower hold margin of C removed 1,600 hold cells but could not be judged apart from the swap. D's smaller tree buffers lengthened the tree and cost 35 ps of setup.

The swap stays after the tree (run 18). The equivalence of the final netlist, with the ``ICGx4`` gates, to the RTL is shown by the sign-off command's equivalence check on the routed layout, and the SRAM clock pins' slew by its electrical check (run 20).
