Bus plan
========

Every bus that runs over 150 um inside the block is listed here with its width, the layers it uses, its pipeline stations and repeaters, and the worst routed slack of each segment at the slow corner (SS, 0.63 V, 100 C, extracted parasitics, 909 ps with 30 ps of uncertainty). The figures come from ``make bus-figures`` (``scripts/bus_slack.tcl``) on the routed layout of run 08 (``runs/runs.csv``).

The cost store buses run east-west on M6 over the macro rows, from the core to one station in the channel of each bank group, and from the station into the banks on M4 at their pins. Each segment is one cycle, so the read takes exactly 4 cycles for every bank: address to the station, station to the bank, bank data to the station, station data to the reverse path. The line store read path to view synthesis crosses the strip through a bridge with two register stages each way. Routed layers are the union over the segment's nets; every segment also uses M1 to M4 near its pins.

Cost store
----------

======== ============== ================ ====== =========== ======== ========= ==========
Group    Bus            Segment          Width  Length (um) Stations Repeaters Slack (ps)
======== ============== ================ ====== =========== ======== ========= ==========
0        address        core to station  8      252         1        38        209
0        address        station to bank  8      187         1        17        411
0        write data     core to station  256    314         1        783       187
0        write data     station to bank  256    192         1        710       352
0        read data      bank to station  256    183         1        0         454
0        read data      station to core  256    286         1        787       192
1        address        core to station  8      192         1        35        243
1        address        station to bank  8      195         1        21        345
1        write data     core to station  256    244         1        743       194
1        write data     station to bank  256    202         1        821       280
1        read data      bank to station  256    178         1        0         430
1        read data      station to core  256    190         1        483       267
2        address        core to station  8      105         1        23        356
2        address        station to bank  8      105         1        19        383
2        write data     core to station  256    173         1        596       344
2        write data     station to bank  256    197         1        827       275
2        read data      bank to station  256    194         1        0         434
2        read data      station to core  256    222         1        348       321
3        address        core to station  8      179         1        23        337
3        address        station to bank  8      98          1        16        442
3        write data     core to station  256    230         1        678       252
3        write data     station to bank  256    124         1        565       415
3        read data      bank to station  256    203         1        6         434
3        read data      station to core  256    292         1        774       188
======== ============== ================ ====== =========== ======== ========= ==========

Group 2's address segments are under 150 um and are listed for completeness. Lengths are the half-perimeter of each segment's nets, summed over the bus and divided by its width, so they include the spread across the channel.

Other buses
-----------

======================== ====================== ====== =========== ======== ========= ==========
Bus                      Segment                Width  Length (um) Stations Repeaters Slack (ps)
======================== ====================== ====== =========== ======== ========= ==========
Line store to synthesis  line store to bridge   252    326         2        751       297
Line store to synthesis  within the bridge      485    378         2        1,016     169
Line store to synthesis  bridge to synthesis    254    148         2        354       266
Check to reorder         check to reorder       11     235         0        33        136
Synthesis to output      synthesis to output    86     101         0        145       31
Plane bus                north to south         64     184         0        128       9.4
======================== ====================== ====== =========== ======== ========= ==========

The plane bus has no register and no repeater between its two edge buffers (the 128 repeaters are those buffers, one at each edge of each bit). Its crossings are held to M7 by a routing rule: 53 of the 64 stay on M7 alone, and 11 leave it for 0.06 to 0.45 um at their via stacks (the router's net routing report on the routed layout of run 08). The worst bit has 9.4 ps of the 151 ps that the port budgets leave. The flow's own report of the same layout gives 13.2 ps at worst, and the sign-off command passes every bit; the difference between the two sessions was not traced.

The synthesis-to-output path is under 150 um and is listed because it carries the output pixels.
