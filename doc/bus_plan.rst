Bus plan
========

The block is a strip 687 um long, so several buses cross a large part of it. Every bus that runs over the specification's 150 um is listed here with its width, the layers that carry it, its pipeline stations and repeaters, and the worst setup slack at the slow corner and hold slack at the fast corner of each segment, all measured on the routed layout.

The cost store buses run east-west over the macro rows, from the core to one station in the channel of each bank group, and from the station into its banks. Each segment is one cycle, so the read takes exactly 4 cycles for every bank: address to the station, station to the bank, bank data to the station, station data to the reverse path.

The census, the two schedule copies (core and east end) and the events cross the strip through two register stages each (``SCHEDULE_STAGES`` and ``EVENT_STAGES``). The line store read path to view synthesis crosses it through a bridge with two register stages each way, and the request then waits in a hold register for the line store's view slot.

The reset tree registers ``rst_n`` at the west edge, branches to the three regions of the strip, and ends in one leaf register for each unit. The leaves of the east units sit at the east end, so their branches cross most of the strip in one cycle.

The plane bus has no register and no repeater between its two edge buffers, so its repeaters are those buffers, two for each bit. A routing rule holds its crossings to M7. Its port budgets are set on the ideal clock edge (``flow/plane_bus_budget.tcl``), as sign-off times them, so its setup slack is what remains of the 151 ps that the budgets leave (Specification, Plane bus).

Figures
-------

You regenerate the tables with ``make bus-tables``. It runs ``make bus-figures`` on the layout in ``build/``, or on the one that ``CHECK_DB`` and ``CHECK_SPEF`` name, and writes ``doc/bus_tables.rst``, which is included below and names the layout by the SHA-256 of its DEF (``BUS_DEF``, the DEF beside the database unless you name another). The tables below are of release 1.9's routed layout at 1.1 GHz, the one that run 81 signed off, and ``doc/bus_tables_1250.rst`` holds the same tables at 1.25 GHz. Both were written by ``make bus-tables`` after the make call of run 81.

``make bus-figures`` finds the buses in the routed database itself, with one layout tool session for each corner (``scripts/bus_slack.tcl``). It traces every register data pin, macro input, clock gate enable and output port back to the registers, macros and ports that launch into it, and groups the connections by driving module and receiving bus (a register name without its bit indices, a macro's pin bus or a port bus). ``scripts/bus_tables.py`` then places each group in a row of the tables by its rules. A group with a bit over 150 um that no rule places is printed as ``UNPLACED`` and fails the target, so a new bus cannot go missing from the tables. Groups that stay inside one unit and match no rule go to Inside units. Every group must find a timed path to each of its endpoints, or the run fails and names the group. ``make bus-groups-bad`` shows the failure on a made-up group, and ``make bus-figures-bad`` shows that the figures refuse an unplaced netlist.

To time a few segments by name, for example after a metal-only change, give ``BUS_SEGMENTS`` a file with one segment a line: its name, a list of startpoints and a list of endpoints (pins or ports). A name that the layout lacks, or a segment without a path, fails the run and names the segment, as ``make bus-segment-bad`` shows.

A bus is listed once one of its segments is over 150 um, and then with all of its segments. The cost store is listed whole. Inside units lists only the connections that have a bit over 150 um, and their figures cover every bit of the receiving register bus.

=============== =====================================================================================================
Column          Meaning
=============== =====================================================================================================
Width           Bits of the segment, the lesser of the launching and the capturing bits, so a station register that
                feeds four banks counts once. Clock gate enables count only in a segment that has no other endpoint.
Over 150 um     Capturing bits (Inside units only) with a connection over 150 um.
Length (um)     The longest bit, from the launching pin to the capturing pin, in Manhattan distance.
Stations        Registers between the first and last segment of the bus.
Repeaters       Buffers, inverters and hold delay cells on the worst setup path to each capturing bit.
Layers          Share of the routed length of the nets that those paths cross from a driver to a load, read from the
                database's wires. A net counts whole, with any branches to other loads. Layers under 1% are left out.
Setup SS (ps)   Worst setup slack at SS (0.63 V, 100 C), 909 ps with 30 ps of uncertainty.
Hold FF (ps)    Worst hold slack at FF, with 8 ps of uncertainty.
=============== =====================================================================================================

The slack is the project's own timing session (``scripts/timing_setup.tcl``), one corner for each session, on the final extraction of the flow (``flow/extract.tcl``), which equals sign-off's. Sign-off times every path again, and its slack is the one that signs the block off. The tables are not compared with sign-off's slack segment by segment. On the plane bus the two agree to 0.1 ps, with 59.8 ps of setup slack at SS and 36.8 ps of hold slack at FF in both the tables (run 36) and sign-off run 33. On release 1.9's layout they agree to 0.1 ps as well, with 60.3 ps of setup at 1.1 GHz, 39.3 ps at 1.25 GHz and 36.9 ps of hold in the tables against sign-off's 60.34, 39.34 and 36.92 ps (run 81). On release 1.8's layout the setup was 60.0 and 39.0 ps (run 73). Slack on segments that start or end at an SRAM (bank to station, station to bank, the line store's macros) is an estimate, because the SRAMs have a typical view only.

.. include:: bus_tables.rst

Release 1.3 against release 1.1
-------------------------------

Run 36 measured release 1.3's routed layout and, with the same scripts, release 1.1's, whose figures came out exactly as in release 1.1's tables. Every bus of release 1.1's tables is found on release 1.3's layout, with the same width. Two single-segment buses leave the tables because their longest bit is now under 150 um: Reverse path to check (98 um, setup 203.3 ps, hold 15.8 ps) and Map ready (144 um, 250.0 ps and 89.6 ps). Nine connections inside units join Inside units because a bit of theirs now runs over 150 um: the clock gate enables of cost store banks 0, 2, 6, 8, 10, 12 and 14 and of line store macro 5, and the census clock gate. The repeater counts and layers of run 36's tables were those of release 1.3's routing.

The table below lists every segment whose setup or hold slack moved by more than 20 ps. The skew is the change of the capture clock's latency less the launch clock's, and the data is the change of the data path's delay, both on the worst path of each release. Setup slack moves by about the skew less the data, and hold slack by about the data less the skew. The remainder is the register's setup or hold time and the common clock path. The path is the worst path's length from pin to pin. In most segments another bit is the worst one in release 1.3, so the two releases' worst paths are different paths.

==================================================== ============== ============== =====================================================================================================================
Segment                                              Setup SS (ps)  Hold FF (ps)   Skew and data path change (ps) and path length of the worst path
==================================================== ============== ============== =====================================================================================================================
Group 0 read data, bank to station                   402.5 to 434.6 200.6 to 183.5 setup: skew +23, data -17, path 129 to 123 um, another bit
Group 0 request, core to station                     162.6 to 187.5 78.4 to 152.8  setup: skew +64, data +75, path 333 to 761 um, another bit; hold: skew -28, data +48, path 242 to 481 um, another bit
Group 0 request, station to bank                     469.7 to 336.1 23.3 to 15.9   setup: skew +32, data +147, path 132 to 348 um, another bit
Group 0 write data, core to station                  259.6 to 169.4 24.6 to 49.6   setup: skew +2, data +88, path 244 to 281 um, another bit; hold: skew -21, data +4, path 202 to 211 um, another bit
Group 0 write data, station to bank                  370.7 to 350.5 11.5 to 11.0   setup: skew -44, data -42, path 109 to 264 um, another bit
Group 1 read data, station to core                   267.0 to 239.5 43.8 to 49.1   setup: skew +40, data +55, path 233 to 242 um, another bit
Group 1 request, core to station                     136.7 to 206.8 84.2 to 139.5  setup: skew +3, data -71, path 256 to 601 um, same bit; hold: skew -3, data +52, path 178 to 394 um, another bit
Group 1 request, station to bank                     383.7 to 314.6 19.9 to 18.5   setup: skew +37, data +109, path 285 to 269 um, another bit
Group 1 write data, core to station                  252.5 to 210.6 26.2 to 30.2   setup: skew +38, data +73, path 166 to 196 um, another bit
Group 2 read data, bank to station                   357.1 to 466.9 184.1 to 157.7 setup: skew +67, data -22, path 131 to 135 um, another bit; hold: skew +28, data +0, path 10 to 5 um, another bit
Group 2 read data, station to core                   262.2 to 212.8 68.5 to 76.2   setup: skew +3, data +56, path 312 to 180 um, another bit
Group 2 request, core to station                     223.1 to 263.9 72.6 to 58.3   setup: skew +2, data -71, path 128 to 429 um, same bit
Group 2 request, station to bank                     306.7 to 184.2 28.7 to 25.7   setup: skew -87, data +31, path 223 to 213 um, another bit
Group 2 write data, core to station                  384.5 to 340.6 32.0 to 36.8   setup: skew +2, data +24, path 220 to 214 um, another bit
Group 2 write data, station to bank                  139.9 to 273.5 8.4 to 27.8    setup: skew -115, data -254, path 213 to 300 um, another bit
Group 3 read data, bank to station                   420.1 to 462.4 161.4 to 169.1 setup: skew -6, data -82, path 183 to 89 um, another bit
Group 3 read data, station to core                   244.3 to 186.2 79.7 to 102.4  setup: skew -1, data +56, path 278 to 287 um, another bit; hold: skew -17, data +4, path 242 to 242 um, another bit
Group 3 request, core to station                     236.6 to 355.8 72.7 to 42.9   setup: skew +4, data -115, path 172 to 326 um, same bit; hold: skew -1, data -29, path 151 to 153 um, another bit
Group 3 request, station to bank                     502.8 to 448.8 22.3 to 22.5   setup: skew +20, data +74, path 162 to 191 um, another bit
Group 3 write data, core to station                  326.3 to 305.5 24.2 to 35.2   setup: skew -30, data -9, path 222 to 191 um, another bit
Group 3 write data, station to bank                  444.5 to 387.8 16.4 to 15.9   setup: skew +32, data +101, path 202 to 258 um, another bit
Census, census to stage 1                            437.8 to 370.7 24.2 to 17.2   setup: skew -72, data -15, path 269 to 244 um, another bit
Census, stage 1 to stage 2                           468.9 to 322.0 36.5 to 23.7   setup: skew +19, data +148, path 262 to 341 um, another bit
Check to reorder, check to reorder                   133.4 to 177.5 75.2 to 69.2   setup: skew +7, data -47, path 243 to 226 um, same bit
Core schedule, input to stage 1                      246.9 to 201.6 26.2 to 26.7   setup: skew -13, data +24, path 242 to 439 um, another bit
Core schedule, stage 1 to stage 2                    358.6 to 284.1 48.4 to 58.4   setup: skew +23, data +105, path 366 to 359 um, another bit
Core schedule, stage 2 to core units                 112.9 to 147.2 23.0 to 17.3   setup: skew +13, data -19, path 222 to 160 um, another bit
East schedule, input to stage 1                      231.1 to 341.3 26.9 to 44.7   setup: skew +21, data -90, path 252 to 312 um, another bit
East schedule, stage 2 to east units                 149.9 to 189.5 37.0 to 40.7   setup: skew -6, data -25, path 84 to 139 um, another bit
Events, input to stage 1                             227.5 to 249.8 93.6 to 83.4   setup: skew +13, data -10, path 284 to 309 um, another bit
Events, stage 1 to stage 2                           199.8 to 177.5 68.9 to 57.3   setup: skew -7, data +17, path 300 to 296 um, another bit
Input to census, input to census                     201.4 to 175.5 57.4 to 38.0   setup: skew -40, data -14, path 124 to 202 um, another bit
Line store read request, hold register to line store 590.3 to 570.2 22.2 to 23.3   setup: skew +7, data +19, path 92 to 73 um, another bit
Line store read request, stage 1 to stage 2          141.8 to 269.2 90.6 to 100.2  setup: skew +8, data -130, path 501 to 404 um, another bit
Line store read request, stage 2 to hold register    430.4 to 331.2 38.7 to 51.7   setup: skew +102, data +221, path 171 to 383 um, another bit
Line store read request, synthesis to stage 1        270.9 to 227.5 51.6 to 60.9   setup: skew +60, data +115, path 175 to 211 um, another bit
Line store read return, stage 1 to stage 2           230.6 to 150.1 51.8 to 42.8   setup: skew -2, data +94, path 411 to 371 um, another bit
check_rst_n, branch to leaf                          461.5 to 290.7 135.9 to 224.4 setup: skew +36, data +205, path 393 to 469 um, same bit; hold: skew +13, data +101, path 393 to 469 um, same bit
cost_store_rst_n, branch to leaf                     471.1 to 295.0 133.6 to 226.9 setup: skew +31, data +203, path 427 to 473 um, same bit; hold: skew +12, data +99, path 427 to 473 um, same bit
cost_store_rst_n, leaf to its units                  194.1 to 260.4 58.2 to 28.9   setup: skew +123, data +89, path 238 to 742 um, another bit; hold: skew +4, data -25, path 89 to 62 um, another bit
forward_rst_n, branch to leaf                        463.2 to 290.0 137.3 to 224.4 setup: skew +31, data +203, path 429 to 472 um, same bit; hold: skew +12, data +99, path 429 to 472 um, same bit
forward_rst_n, leaf to its units                     339.4 to 314.9 53.9 to 59.4   setup: skew -8, data +25, path 192 to 176 um, same bit
output_rst_n, branch to leaf                         219.2 to 295.0 261.7 to 221.7 setup: skew -9, data -80, path 589 to 597 um, same bit; hold: skew +1, data -38, path 589 to 597 um, same bit
output_rst_n, leaf to its units                      185.8 to 267.0 39.2 to 44.8   setup: skew +8, data -79, path 392 to 349 um, same bit
reorder_rst_n, branch to leaf                        229.3 to 305.1 253.1 to 212.9 setup: skew -8, data -82, path 566 to 566 um, same bit; hold: skew +1, data -39, path 566 to 566 um, same bit
reorder_rst_n, leaf to its units                     573.9 to 615.1 72.6 to 51.5   setup: skew +7, data -45, path 96 to 61 um, another bit; hold: skew +4, data -10, path 58 to 43 um, another bit
reverse_rst_n, branch to leaf                        458.7 to 290.6 137.8 to 224.5 setup: skew +36, data +203, path 407 to 468 um, same bit; hold: skew +14, data +100, path 407 to 468 um, same bit
reverse_rst_n, leaf to its units                     497.6 to 519.9 51.0 to 20.9   setup: skew -153, data -219, path 58 to 48 um, another bit; hold: skew +5, data -6, path 19 to 16 um, another bit
synthesis_rst_n, branch to leaf                      220.5 to 294.5 260.5 to 221.2 setup: skew -12, data -82, path 566 to 583 um, same bit; hold: skew -2, data -40, path 566 to 583 um, same bit
synthesis_rst_n, leaf to its units                   213.5 to 230.9 33.7 to 77.1   hold: skew -1, data +43, path 6 to 33 um, another bit
view_rst_n, branch to leaf                           217.9 to 284.4 261.8 to 228.6 setup: skew -15, data -78, path 617 to 624 um, same bit; hold: skew -4, data -36, path 617 to 624 um, same bit
view_rst_n, leaf to its units                        560.1 to 485.2 38.6 to 43.9   setup: skew +94, data +212, path 107 to 33 um, another bit
u_census, to clockgate                               351.0 to 319.8 91.0 to 87.6   setup: skew -26, data -10, path 69 to 95 um, another bit
u_cost_store, to g_bank[0].u_sram.u_gate.u_icg       515.1 to 392.6 131.6 to 193.9 setup: skew -6, data +109, path 100 to 278 um, same bit; hold: skew -13, data +62, path 100 to 278 um, same bit
u_cost_store, to g_bank[10].u_sram.u_gate.u_icg      452.3 to 421.0 125.8 to 207.5 setup: skew -12, data +57, path 148 to 232 um, same bit; hold: skew -40, data +33, path 148 to 232 um, same bit
u_cost_store, to g_bank[12].u_sram.u_gate.u_icg      533.7 to 449.9 128.6 to 155.6 setup: skew -16, data +57, path 152 to 176 um, same bit; hold: skew +5, data +27, path 152 to 176 um, same bit
u_cost_store, to g_bank[14].u_sram.u_gate.u_icg      522.0 to 498.4 133.9 to 134.6 setup: skew -4, data +13, path 141 to 167 um, same bit
u_cost_store, to g_bank[2].u_sram.u_gate.u_icg       518.1 to 486.9 127.8 to 153.2 setup: skew +55, data +81, path 130 to 205 um, same bit; hold: skew +8, data +47, path 130 to 205 um, same bit
u_cost_store, to g_bank[4].u_sram.u_gate.u_icg       555.1 to 481.3 112.6 to 165.9 setup: skew -18, data +68, path 185 to 182 um, same bit; hold: skew -26, data +33, path 185 to 182 um, same bit
u_cost_store, to g_bank[6].u_sram.u_gate.u_icg       413.2 to 506.6 170.2 to 154.2 setup: skew -17, data -95, path 165 to 165 um, same bit
u_cost_store, to g_bank[8].u_sram.u_gate.u_icg       339.2 to 424.7 230.3 to 202.9 setup: skew -31, data -98, path 368 to 203 um, same bit; hold: skew -39, data -61, path 368 to 203 um, same bit
u_line_store, registers to macro inputs              347.1 to 316.0 10.7 to 10.4   setup: skew +2, data +26, path 147 to 166 um, another bit
u_line_store, to g_macro[4].u_sram.u_gate.u_icg      415.2 to 501.3 188.8 to 142.6 setup: skew +11, data -75, path 160 to 159 um, same bit; hold: skew +12, data -32, path 160 to 159 um, same bit
u_line_store, to g_macro[6].u_sram.u_gate.u_icg      436.0 to 417.2 148.3 to 177.6 hold: skew -25, data +7, path 189 to 190 um, same bit
u_line_store, to g_macro[7].u_sram.u_gate.u_icg      349.5 to 416.4 192.9 to 178.5 setup: skew -29, data -81, path 202 to 208 um, same bit
==================================================== ============== ============== =====================================================================================================================

No segment in the table starts or ends at a pin, so none of them passes a port buffer. The segments that reach a pin moved by less than 20 ps: the plane bus by -0.9 ps (setup) and -0.7 ps (hold), the video outputs by +13.6 ps and -3.6 ps. The spare cells' inputs are tied and their outputs drive nothing, so no path runs through one. They take 72.7 um2 among the units and change the placement only as any other cell does.

The moves therefore come from the new layout. Release 1.3 was synthesized, placed, given a clock tree, repaired (setup to a 45 ps margin, hold to 8 ps) and routed anew, and every slack above stays positive. The largest moves have these causes:

- The cost store stations' address registers moved from the channel between the bank rows (at a height of 75 to 150 um in release 1.1) to the south edge (3 to 8 um for the worst bits of stations 0, 2 and 3, 45 um for station 1), so the paths to the north banks are up to 348 um long. The request, station to bank lost 54 to 134 ps of setup, and the write data, station to bank of groups 0 and 3 lost 20 and 57 ps. Group 2 write data, station to bank gained 134 ps, because release 1.1's worst path passed 38 buffers and delay cells and release 1.3's passes 8.
- The reset branches from ``core_rst_n`` to the leaves of the check, cost store, forward and reverse units are 200 ps slower at SS on the same bit, over paths 43 to 76 um longer with 14 buffers in place of 10, so they lost 168 to 176 ps of setup and gained 87 to 93 ps of hold. The branches from ``east_rst_n`` to the east leaves are about 80 ps faster, so they gained 66 to 76 ps of setup and lost 33 to 40 ps of hold. Every branch keeps more than 280 ps of setup and 210 ps of hold.
- In Census, census to stage 1 the worst endpoint is now the stage's clock gate enable, and in Input to census the census window gate's enable, whose clocks arrive 72 ps and 40 ps earlier against their launch clocks. The other moves in the table follow the new places of the units' registers and the longer or shorter paths between them.
