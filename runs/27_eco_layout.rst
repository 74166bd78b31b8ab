Release 1.2 ECO layout
======================

Run: ``make eco-gds THREADS=8`` on release 1.1's routed database (``base/6_final.def`` SHA-256 9e70172a178d25d3fc68ae04ac62e99b3374fa7f4e7be827f6df7121069d1a53, the DEF of run 22, rebuilt byte for byte from the committed layout inputs). The stage (``eco/release12.tcl``) makes the sample limit of trial 6 (run 26) and the 60 input buffers at the pins, then the flow's final report and GDS merge run in the variant ``eco``. A first sign-off of trial 6 alone, without the input buffers, ran ``--only frozen,placement,routing,slack,electrical,clocks`` and passed all six groups, with frozen placement at 0 changes although 150 fill cells had made room. The full sign-off of this layout is run 28.

The stage's own log::

  ECO: before, into the sample registers setup 91.1 ps at SS and hold 41.1 ps at FF, out of them 137.2 and 12.1 ps; design setup 60.7 ps at SS, hold 0.6 ps at FF
  ECO: sample limit of 108 cells, 20 loads moved to it
  ECO: 60 input buffers at their pins
  ECO: added 168 cells and took out 210 fill cells
  ECO: routing 268 nets again
  ECO: detailed route round 1 leaves violations on 4 nets
  ECO: detailed route round 2 leaves violations on 0 nets
  ECO: timing repair added or resized 0 cells
  ECO: after repair, into the sample registers setup 90.4 ps at SS and hold 40.7 ps at FF, out of them 7.0 and 12.5 ps; design setup 7.0 ps at SS, hold 0.8 ps at FF
  ECO: 168 cells added, 210 fill cells taken out, 272 nets routed again

The design hold of 0.8 ps in the stage is ``scan_out[10]`` in ``func``, which the layout tool's session times against the reference register; sign-off gives that path more than 7 ps, as in release 1.1.

The cone
--------

============================================ ==========================================================
Change                                       Cells and nets
============================================ ==========================================================
Cells added, sample limit                    108: per sample 8 BUFx2, 4 NAND2 and 4 NOR2 on pairs of
                                             bits, NOR2, OR2, AND2, NAND2 on each half, 3 OA222 (SLVT)
Cells added, input buffers                   60 BUFx4 (LVT), at x = 2.27 um beside each pin
Cells removed, moved or resized              none of the start cells; 210 fill and decap cells gave
                                             their sites and ``ECO_FILLER_*`` cells fill the gaps
Loads moved                                  20 stage h pins from QN of bits 2 to 0 to the OA222 outputs;
                                             every load of each buffered port behind its buffer
Nets routed again by the stage               272: 40 register outputs, 108 limit nets, 60 port nets and
                                             60 nets behind the buffers, and ``vout_data[16]``,
                                             ``[18]`` and ``[22]``, whose pins the first route left open
============================================ ==========================================================

``build/flow/layout/reports/asap7/stereo_rerender/eco/eco_changes.txt`` lists every cell with its place and every net. Sign-off counts 168 cells added and 0 removed, resized or moved (run 28).

Pictures
--------

``make eco-picture`` (release 1.2, commit cbe3fe9) drew ``doc/eco_layout.png`` (the whole ECO layout, M2 to M5), ``doc/eco_sample_limit.png`` (x = 585 to 640 um, y = 85 to 127 um: the four samples' limit cells highlighted among the cells of stage g and h, with the OA222 cells between their registers and the stage h cells they took over) and ``doc/eco_input_buffers.png`` (x = 0 to 30 um along the west edge, the 60 buffers highlighted at the pins). Release 1.3 keeps the three pictures beside this record as ``27_eco_layout.png``, ``27_eco_sample_limit.png`` and ``27_eco_input_buffers.png``.

Not checked here: sign-off as a whole (run 28), and the views (run 28).
