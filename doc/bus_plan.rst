Bus plan
========

Every bus that runs over 150 um inside the block is listed here with its width, the layers it uses, its pipeline stations and repeaters, and the worst routed slack of each segment at the slow corner (SS, 0.63 V, 100 C, extracted parasitics, 909 ps with 30 ps of uncertainty). The figures come from ``make bus-figures`` (``scripts/bus_slack.tcl``) on the routed layout of run 05 (``runs/runs.csv``).

The cost store buses run east-west on M6 over the macro rows, from the core to one station in the channel of each bank group, and from the station into the banks on M4 at their pins. Each segment is one cycle, so the read takes exactly 4 cycles for every bank: address to the station, station to the bank, bank data to the station, station data to the reverse path. The line store read path to view synthesis crosses the strip through a bridge with two register stages each way. Routed layers are the union over the segment's nets; every segment also uses M1 to M4 near its pins.

Cost store
----------

======== ============== ================ ====== =========== ======== ========= ==========
Group    Bus            Segment          Width  Length (um) Stations Repeaters Slack (ps)
======== ============== ================ ====== =========== ======== ========= ==========
0        address        core to station  8      251         1        32        268
0        address        station to bank  8      187         1        23        347
0        write data     core to station  256    315         1        808       296
0        write data     station to bank  256    193         1        897       295
0        read data      bank to station  256    184         1        0         455
0        read data      station to core  256    288         1        759       235
1        address        core to station  8      171         1        30        283
1        address        station to bank  8      197         1        24        387
1        write data     core to station  256    244         1        758       362
1        write data     station to bank  256    203         1        812       240
1        read data      bank to station  256    178         1        0         449
1        read data      station to core  256    189         1        493       275
2        address        core to station  8      106         1        20        348
2        address        station to bank  8      105         1        26        338
2        write data     core to station  256    173         1        607       373
2        write data     station to bank  256    197         1        1,132     232
2        read data      bank to station  256    195         1        0         417
2        read data      station to core  256    223         1        347       341
3        address        core to station  8      179         1        20        319
3        address        station to bank  8      98          1        20        479
3        write data     core to station  256    230         1        705       317
3        write data     station to bank  256    124         1        667       494
3        read data      bank to station  256    188         1        6         473
3        read data      station to core  256    293         1        729       310
======== ============== ================ ====== =========== ======== ========= ==========

Group 2's address segments are under 150 um and are listed for completeness. Lengths are the half-perimeter of each segment's nets, summed over the bus and divided by its width, so they include the spread across the channel.

Other buses
-----------

======================== ====================== ====== =========== ======== ========= ==========
Bus                      Segment                Width  Length (um) Stations Repeaters Slack (ps)
======================== ====================== ====== =========== ======== ========= ==========
Line store to synthesis  line store to bridge   252    323         2        745       340
Line store to synthesis  within the bridge      485    379         2        1,060     225
Line store to synthesis  bridge to synthesis    254    150         2        357       231
Check to reorder         check to reorder       11     213         0        32        138
Synthesis to output      synthesis to output    86     101         0        130       63
Plane bus                north to south         64     184         0        128       10.4
======================== ====================== ====== =========== ======== ========= ==========

The plane bus has no register and no repeater between its two edge buffers (the 128 repeaters are those buffers, one at each edge of each bit). Its crossings are held to M7 by a routing rule, and 57 of the 64 stay on M7 alone. The worst bit has 10.4 ps of the 151 ps that the port budgets leave. The flow's own report of the same layout gives 14.7 ps at worst; the difference is the extraction.

The synthesis-to-output path is under 150 um and is listed because it carries the output pixels.
