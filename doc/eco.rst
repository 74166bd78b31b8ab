Release 1.2 ECO
===============

Release 1.2 limits every interpolated sample to the display link's video codes, 4 to 1,019 (Specification, *View synthesis*). Release 1.1 limited them to 0 to 1,023, and the link reads the codes 0 to 3 and 1,020 to 1,023 as timing references. Release 1.2 also puts a buffer at the pin of each input whose port buffer lies far from it, so that the hand-off timing models match sign-off on those inputs (Input buffers at the pins, below). Release 1.1's layout has been handed to chip integration, so the change is made as an ECO on its routed database. The RTL, constraints and testbench of release 1.1 stay as they are, and ``make`` still rebuilds release 1.1's database byte for byte. The ECO's RTL and test changes are patches in ``eco/``, which ``make eco-src`` applies to a copy in ``build/eco/src``.

Where the new limit goes
------------------------

The samples are rounded, shifted and limited in stage g of ``u_synthesis`` and held in the 40 registers ``sample_g[0..3][9:0]`` (luma and chroma of the left and right eye). Stage h takes them into the eye differences, the eye distances of the threshold test and the pipeline registers of both eyes. Release 1.1's sign-off extraction (run 22) gives these slacks, read by the ECO stage on the start database:

===================================== ============== =============
Paths                                 Setup at SS    Hold at FF
===================================== ============== =============
Into the sample registers (stage g)   +91.1 ps       +41.1 ps
Out of them (stage h)                 +137.2 ps      +12.1 ps
===================================== ============== =============

The hold figure out of the registers is the scan path to the next flop of the chain. The functional paths of stage h hold by more than 40 ps.

A limit in stage g sits behind the four-term sum and the old limit, at the end of stage g's longest paths. The first trial put it there (run 26). The limit logic and the extra load on the weak drivers of the data pins took stage g to -21.8 ps at SS, because those drivers are AOI21xp33 cells that had driven the data pin alone. The limit is therefore placed between the sample registers and stage h, in the RTL patch as in the layout. The registers keep release 1.1's limit to 0 to 1,023 in stage g, and stage h takes ``limited_g``, the new limit of their outputs, into the eye differences, the eye distances and its pipeline registers. Because 4 to 1,019 lies inside 0 to 1,023, limiting the limited value gives the same result as limiting the sum, so the block gives exactly the specified function. The sample registers keep their next-state function, and stage h's registers get the new one in the patched RTL and in the ECO layout alike, so sign-off's equivalence check can pair them by name. No flip-flop is added.

Logic
-----

Only bits 2 to 0 of a limited sample differ from its input. A value of 0 to 3 has bits 9 to 2 all 0 and becomes 4 (bits 2 to 0 = 100), and a value of 1,020 to 1,023 has bits 9 to 2 all 1 and becomes 1,019 (bits 2 to 0 = 011). Bits 9 to 3 are unchanged in both cases. For each sample s, with q the register value:

* low = (q[9:2] = 0), high = (q[9:2] = 255);
* q'[2] = (q[2] and not high) or low;
* q'[1] = (q[1] and not low) or high, and the same for q'[0].

The registers are SDFHx1 cells with only a QN output. Synthesis keeps every register in the polarity of the RTL, so QN carries the inverted value and the logic takes and gives the inverted sample. The logic is also correct in the true polarity, because the complement maps 4 to 1,019 onto itself, but not for a sample whose bits differ in polarity. Sign-off's equivalence check of the stage h registers against the patched RTL covers this. Per sample the logic has four levels, all SLVT cells:

========================= ======= =========================================================
Level                     Cells   Function
========================= ======= =========================================================
Output buffer             8       BUFx2 on QN of bits 9 to 2, so that the pair gates do not
                                  load the register's own output net, which is already long
Pairs of bits             8       NAND2 and NOR2 of bits (9, 8), (7, 6), (5, 4), (3, 2)
Halves                    8       NOR2, OR2, AND2, NAND2 of the pairs of bits 9 to 6 and 5 to 2
Changed bits              3       OA222 for each of bits 2, 1 and 0
========================= ======= =========================================================

That is 27 cells per sample and 108 in all. No cell of the old limit is removed: its output is the input of the new one, and every cell of stage g still serves. The cells are not copied from the synthesized netlist of the patched RTL, whose stage g and h logic synthesis has laid out afresh under other names. That netlist is the reference against which sign-off's equivalence check proves the ECO layout, register by register. The functional loads of QN of bits 2 to 0 (the stage h cells that read them, 20 pins) move to the OA222 outputs. The scan path stays on QN, so the chains still shift the registers' own bits. A load counts as scan path when it is a scan input, or a buffer or delay cell that feeds only scan inputs, through any number of them. The ECO stage stops on a buffer that feeds both scan inputs and logic, and release 1.1 has none on these nets.

The limit sits at the start of stage h's longest paths, the carry chains of the eye differences, whose input is bit 0. It adds four cell levels and the wire to them: about 30 ps for the buffer behind the slow QN net and 90 ps for the rest at SS, which leaves stage h 7.5 ps of its 137 ps in sign-off (run 28; 8.2 ps in the first sign-off of the limit alone, run 27). In the trials of run 26 the layout tool read 4.7 ps without the buffers, where the pair gates slow the long QN nets, and 7.7 ps with them.

Input buffers at the pins
-------------------------

In release 1.1 the flow placed the port buffers of the west edge's inputs beside the input registers, at x = 22 to 24 um, so an input such as ``vin_line_start`` drives 107 um of wire, 79 to 86 um of it on M7, before its first cell. A timing model can carry that wire only as pin capacitance and delay from an ideal source, and the read-back of release 1.1's views missed its 5 ps tolerance on ``vin_line_start`` and ``vin_frame_start`` (run 25). The ECO adds a BUFx4 at the pin of every input whose nearest load lies more than 20 um away. The new buffer drives the wire from inside the block, so the model's pin is the buffer's input. That gives 60 buffers: 40 on ``vin_data``, the four sideband inputs and ``vin_valid``, ``rst_n``, ``scan_en`` and 13 of the 16 ``scan_in``. The old port buffers stay where they are, since moving them would move start cells. Each input path gains one buffer, about 15 ps at SS, against the input budgets' slack (*Integration notes*, *Port and plane bus margins*).

Layout procedure
----------------

``eco/sample_limit.tcl`` runs on release 1.1's ``6_final.odb`` (``make eco-layout``):

1. It reads both corners, the functional constraints and release 1.1's extraction, and times the paths above.
2. It finds the 40 sample registers by name and the nets at their outputs.
3. It locks every cell of the start database.
4. It adds the 108 cells of the limit and moves the loads, then the 60 input buffers, each with the loads of its port behind it. Each cell goes into the run of fill cells nearest to the registers it serves, and only those fill cells are taken out. The buffers and OA222 cells go beside their register, and the pair and half gates at the middle of their bits' registers. No start cell moves.
5. It fills the gaps that the new cells left, with the platform's filler and decap cells named ``ECO_FILLER_*``, and connects the supplies.
6. It takes the wires off the touched nets and reroutes them incrementally: the 40 register output nets, whose loads changed, the 108 new nets of the limit, and the 60 port nets with the 60 new nets behind their buffers, 268 in all. A net that the router leaves with a violation loses its wires and is routed again, up to three rounds.
7. It extracts the routed DEF as sign-off does and times both corners.
8. It repairs setup at SS and hold at FF, with the routing ECO's 6 ps hold margin, on the new cells alone. Every start cell and start net is held by ``set_dont_touch``. Cells that the repair adds or resizes go into fill sites like the others, and the stage then fills, routes, extracts and times again, whether or not the repair changed anything.

The stage writes ``results/.../eco/5_route.odb`` and a list of the changes (``eco_changes.txt``). ``make eco-gds`` then runs the flow's final report and GDS merge on it, in the flow variant ``eco``, and ``make eco-views`` writes the hand-off views from it. The stage stamps go by content, so a change to the script or its inputs reruns it.

Sign-off
--------

``signoff/stereo_rerender_eco.toml`` includes the same locked limits as release 1.1. Its design file is the patched copy's (``build/eco/design.json``, written by ``scripts/eco_design.py``), whose bench runs read the copy's cases. ``files.synth`` is the synthesized netlist of the patched RTL (``make eco-synth``), so the equivalence check compares the ECO layout with the new function. Its ``[frozen]`` table starts from release 1.1's routed DEF and keeps its ports, pins, pin order, outline, clock tree and placement. Logic and netlist cannot be kept, because the ECO adds logic cells and moves the loads of 12 register outputs.

Sign-off's frozen placement item compares the cells of the start database with the final one and leaves fill and decap cells out, so the 210 fill cells that the new cells replace and the ``ECO_FILLER_*`` cells that refill the gaps need no entry under ``except`` (run 27).

The goals of the ECO configuration are derived from the cone:

* no start cell moved, removed or resized (``cells_moved``, ``cells_removed``, ``cells_resized`` at most 0);
* ``cells_added`` at most 168, the 108 cells of the limit and the 60 input buffers, so a cell that the repair adds fails the goal and must be planned;
* ``nets_rerouted`` at most 357: the 268 touched nets and up to a third as many again that the router moves to make way or routes again after a violation;
* release 1.1's goals: power on the workload at most 120 mW, standard cell power (power less macro power) at most 23.5 mW, and cell area at most 14,549 um2.

Scan patterns of release 1.1 do not hold for release 1.2: the chains and their order are unchanged, but a captured value of stage h now follows the new limit. Generate the patterns again from the release 1.2 netlist.

Tests
-----

The model limits its samples to 4 to 1,019, and limits the pass-through of the row before a late row in the same way. All twelve bench cases are written again by the patched model. The new case ``limits`` has sharp luma and chroma edges between 4 and 1,019 at fractional disparities, so that the cubic interpolator overshoots both limits in both views and in blends. Its row before a late row carries every code from 0 to 5 and 1,018 to 1,023, so the pass-through passes them limited. Small edges put interpolated samples on 1 to 3 and 1,020 to 1,022 before the limit, and pixels whose eye difference exceeds the threshold only before the limit must blend (*Verification*, *Release 1.2 cases*). ``make eco-limits-bad`` runs it on release 1.1's RTL and must fail, and ``make eco-model-test`` runs the patched model's self-test with two more planted faults. Sign-off's bench, netlist simulation, coverage and mutants run on the patched copy, and ``make eco-checks`` runs the scan shift through all chains of the ECO netlist.
