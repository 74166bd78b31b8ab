Release 1.4 ECO
===============

Release 1.4 guards the row after a short row (Specification, *Video timing and the input window*). The view side now loads that row's disparity groups as zeros, as release 1.3 does for a pass-through row, so its occlusion fill takes no control state from the line store words that the short row left out. Release 1.3's base layers are taken as taped out, so the change is made in metal alone from the spare cells that release 1.3 placed (Specification, *Floorplan*, *Spare cells*). The RTL, constraints and testbench of release 1.3 stay as they are, and ``make`` still rebuilds release 1.3's routed database from them. The RTL change is a patch in ``eco/``, which make applies to a copy in ``build/eco/src``.

The change
----------

The view side (``u_view_disparity``) takes the row tag at the row's start, in the cycle after the line tick (``started``). The register ``late`` holds the tag's ``late`` bit, and ``head`` loads each returned disparity group as zeros while ``late`` is set. The register ``width_last`` holds the row's width less one. Release 1.4 sets ``late`` also when the row follows a short row:

* ``late`` takes ``tag_output.late | follows_short``;
* ``follows_short = (width_last < 1920) & (width_next[10:1] != width_last[10:1])``, with ``width_next = tag_output.width - 1``, read before ``width_last`` takes the new row's width.

A line tick without a row (an internal tick) leaves a tag of width 0, so ``width_last`` then holds 2,047. The first term is therefore false for a row that follows an internal tick, which every first row of a frame does, because a frame starts at least four line periods after the last one. The second term is true when the last indices of the row and of the row before it differ in bits 10 to 1, which they do whenever the two rows have different numbers of words. Bit 0 is left out because two last indices that differ in bit 0 alone give rows of the same number of words (a word is six beats). In a frame that meets the rules of *Video timing and the input window*, every row has the same width, so the guard sets ``late`` only on rows whose pixels are not specified: the row after a short row, a short row itself, and the rows of a frame that breaks the rules. The twelve committed cases give the same expected output with and without the change, and a trace of the thirteen bench runs showed the guard taking rows 2 and 3 of the ``short`` case and no row of the others. In four states, release 1.3's RTL loses the row after the short row of ``short`` and every later row, and the patched RTL passes every beat (run 37). Every tag register of the input unit is reset to 0, and ``started`` follows every line tick whatever the tag's ``valid`` bit, so ``width_last`` holds 2,047 from the first ticks after reset on.

Where the change goes
---------------------

``late`` and the eleven ``width_last`` registers are SDFHx1 scan cells with only a QN output. All twelve take their clock through clock gates enabled by ``started``, so their data pins are free of any hold mux. The data pin of ``width_last[i]`` carries bit i of ``tag_output.width - 1`` at every cycle (``next_i``), and its QN pin carries the stored bit inverted (``last_ni``). Bit i of the two widths is equal when ``next_i`` differs from ``last_ni``, which is one XOR. Bits 1 to 10 are compared. The change is a new function of the data pin of ``late`` alone. No register is added, renamed or moved, and no scan chain changes.

The cone, from the netlist of release 1.3 (commit c54b93f) and the patched RTL:

============================== ===== ====================================================================
Function                       Cells Inputs
============================== ===== ====================================================================
Bit equal, XOR2                5     ``next_i`` and ``last_ni`` of bits 2, 5, 7, 9 and 10
Bit 1 differs, XOR2            1     ``next_1`` and ``last_n1`` through an inverter (1 INVx1)
Bit equal, AO22 as XOR or XNOR 4     bits 3, 4, 6 and 8, each with two inverters (8 INVx1)
Pairs of equal bits, NAND2     4     bits 2-3, 4-5, 6-7, 8-9
Groups of equal bits, NOR2     3     bits 1 to 3, 4 to 7, 1 to 9
Differing bits, NAND2          2     bits 1 to 7, then bits 1 to 10
Width below 1,920, NOR2, NAND2 3     ``last_ni`` of bits 7 to 10
Guard, AO21                    1     differ and below 1,920, or the tag's ``late`` bit
Buffer, BUFx2                  1     the guard, toward the data pin of ``late``
============================== ===== ====================================================================

That is 33 cells: 6 XOR2, 4 AO22, 9 inverters, 7 NAND2, 5 NOR2, an AO21 and a buffer. A spare group holds one XOR2, one AO22 and two inverters, so six groups give the ten XOR functions, and they hold enough NAND2 and NOR2 cells for the tree. Bits 4, 6 and 8 of ``next`` reach their registers through INVxp33 cells. The cone takes those inverters' inputs instead, as an XNOR, because the first trial's extra wire on the INVxp33 of bit 8 took 150 ps (run 38).

Spare groups
------------

The twelve registers lie within 9 by 10 um around (553.7, 29.2) um. The groups are chosen by their distance from that point in the spare table of release 1.3 (``doc/spare_cells.rst`` of c54b93f):

=========== =============== ============= ===== =================================================
Group       Place (um)      Distance (um) Cells Functions
=========== =============== ============= ===== =================================================
reorder_0   (534.0, 49.2)   28.1          5     bit 1, width below 1,920
output_3    (586.5, 59.6)   44.8          5     bits 8 and 9 and their pair
output_0    (597.4, 40.7)   45.2          6     bits 2 and 3, their pair, bits 1 to 3
output_2    (594.5, 54.1)   47.8          5     bits 6 and 7 and their pair
output_1    (600.0, 46.2)   49.3          7     bits 4 and 5, their pair, bits 4 to 7 and 1 to 7
output_4    (597.4, 67.6)   58.2          5     bit 10, bits 1 to 9, bits 1 to 10, the guard, buffer
=========== =============== ============= ===== =================================================

The next nearest groups (``station_13`` at 54.1 um, ``schedule_3`` at 57.5 um) lie west of the registers, away from the other five, so ``output_4`` takes the last stage. The view map's group (``map_0``, at (640.5, 2.4) um) lies 90.9 um away. The ECO takes the only reorder group and five of the six output timing groups, but none of their flip-flops, OA21 cells or second buffers. Those two regions keep 8 and 50 free cells, and ``output_5`` is untouched (``doc/spare_cells.rst``). The cone's logic depth is nine cells from the data pins to ``late``. The Manhattan wire from the registers to the groups and between them comes to about 1.8 mm. Routed, the new nets have 0.32 mm and the existing nets that gained a pin 1.27 mm more than before (run 38, trial 3). The ECO leaves 721 spare cells free, besides the 58 tie cells (``doc/spare_cells.rst``).

Nets rerouted
-------------

The ECO routes again every net whose pins change:

=============================================================================== =====
Nets                                                                            Count
=============================================================================== =====
New, one for each used spare's output                                           33
``next_i`` of bits 1 to 10, or the inverter's input for bits 4, 6 and 8         10
``last_ni`` of bits 1 to 10                                                     10
The tag's ``late`` bit, which moves from the data pin of ``late`` to the AO21   1
Tie nets of the six groups, which lose pins                                     6
Total                                                                           60
=============================================================================== =====

The router may move the wires of a few neighbours as it fits the new wires in. The bound allows a third as many again, the same allowance as release 1.2's bound of 357 for 268 nets, whose ECO then moved 32 neighbours (12%). The sign-off goal ``nets_rerouted`` is therefore at most 80. The first trial of run 38, with 65 nets, moved one neighbour (sign-off counted 66), and the third moved none.

Layout procedure
----------------

``eco/short_row.tcl`` runs on release 1.3's ``6_final.odb`` after ``make`` has checked that its routed DEF hashes to run 33's (``make eco-layout``):

1. It reads both corners, the functional constraints and release 1.3's extraction, and times ``late``, ``width_last`` and the design.
2. It finds the registers by name and the cone's nets by query: the data and QN nets of each register, and the input of the inverter that drives bits 4, 6 and 8.
3. It takes each used spare off its group's tie net, joins its inputs and output to the cone's nets, and moves the data pin of ``late`` to the buffer's output. The spares keep ``dont_touch``, and no cell is placed, moved or resized.
4. It destroys the wires of the 60 nets and routes them again, globally over those nets alone and then in detail. A net that the router leaves with a violation would be routed again, up to three rounds.
5. It extracts the routed DEF in OpenROAD, as sign-off does, and times it again. It stops if ``late`` has less than 45 ps of setup or 8 ps of hold, or if the design's setup or hold falls by more than 1 ps.

The final report and the GDS merge then run through the ORFS makefile in its flow variant ``eco``, and the hand-off views come from that layout. The stage writes ``eco_changes.txt`` in its report folder, with every used spare and the net it drives and every rerouted net. ``make check-spares`` reads that list, and ``make eco-spare-table`` and ``make eco-spare-map`` mark the used spares in the spare table and map.

Timing
------

Run 38 made three trials on release 1.3's database. The first two compared all eleven bits, with 36 cells. The first took bits 4, 6 and 8 from the data pins and put the guard in ``reorder_0``, so the long wire between ``output_4`` and ``reorder_0`` hung on a NAND2xp5. The second took those bits from the inverters' inputs and moved the guard and a buffer into ``output_4``. The third is the release: bits 1 to 10, with 33 cells.

================================== =============== =============== =============== ===============
Path                               Release 1.3     Trial 1         Trial 2         Trial 3
================================== =============== =============== =============== ===============
Into ``late``, setup at SS         +669.0 ps       +57.3 ps        +180.6 ps       +200.5 ps
Into ``late``, hold at FF          +51.1 ps        +69.0 ps        +92.8 ps        +92.3 ps
Into ``width_last``, setup at SS   +439.5 ps                       +408.6 ps       +406.5 ps
Design, setup at SS                +59.8 ps        +57.3 ps        +59.8 ps        +59.8 ps
Design, hold at FF                 +10.4 ps        +10.4 ps        +10.4 ps        +10.4 ps
Nets routed again                                  65              65              60
================================== =============== =============== =============== ===============

The shortest new path is from the tag's ``late`` bit through the AO21 and the buffer, which holds by 92.3 ps at FF, so no spare buffer is needed for hold. The stage times only the ``late`` and ``width_last`` registers and the design's worst paths. Every other path through the changed nets, both modes at every corner, and the slew, capacitance and fanout limits on the registers' QN outputs and the spares are left to sign-off's slack and electrical checks.

Equivalence
-----------

Sign-off's ``equiv`` check proves the ECO's final netlist equal to the patched RTL as synthesis maps it (``files.synth`` of ``signoff/stereo_rerender_eco.toml``), register by register, and its ``rtl`` check compares the netlist with the patched RTL itself. Both passed on trial 3 (run 38), as did ``frozen``, which compares every cell and its place with release 1.3's routed DEF.
