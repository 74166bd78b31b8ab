Layouts at the frozen outline
=============================

Run: commit 7ef5b3c with the core width frozen at 687.42 um, built twice with ``make gds THREADS=8``: F with the hold margin of 12 ps before routing, as in every run before, and G with 6 ps, the margin that the routing ECO repairs to on the extracted layout. Each was judged by the size breakdown and the flow's final timing, and G was taken (commit 1442897). G rebuilt from that commit gave the same layout.

================================= ========= ========= =========
                                  Run 18    F (12 ps) G (6 ps)
================================= ========= ========= =========
Die area (um2)                    127,680   127,564   127,564
Hold delay cells                  9,988     8,895     8,198
of them on scan inputs            4,547     not read  4,160
Routed cells                      84,395    82,932    82,238
Cell area (um2)                   14,533    14,456    14,390
Flow setup at SS (ps)             63.8      59.0      60.7
Flow hold at FF (ps)              10.3      10.1      8.4
================================= ========= ========= =========

The hold margin before routing had been set when the flow's estimate read up to 1.7 ps less than sign-off's. Since run 11 the flow extracts the routed layout as sign-off does and reads its slack to 0.1 ps, and the routing ECO repairs hold to 6 ps on that extraction. A margin of 12 ps before routing therefore only put in delay cells that the ECO would not have needed: 697 of them here. G's ECO added 1,530 hold cells after routing (F's: not read).

The full sign-off of G is run 22.
