Bus plan
========

The block is a strip 687 um long, so several buses cross a large part of it. Every bus that runs over the specification's 150 um is listed here with its width, the layers that carry it, its pipeline stations and repeaters, and the worst setup slack at the slow corner and hold slack at the fast corner of each segment, all measured on the routed layout.

The cost store buses run east-west over the macro rows, from the core to one station in the channel of each bank group, and from the station into its banks. Each segment is one cycle, so the read takes exactly 4 cycles for every bank: address to the station, station to the bank, bank data to the station, station data to the reverse path.

The census, the two schedule copies (core and east end) and the events cross the strip through two register stages each (``SCHEDULE_STAGES`` and ``EVENT_STAGES``). The line store read path to view synthesis crosses it through a bridge with two register stages each way, and the request then waits in a hold register for the line store's view slot.

The reset tree registers ``rst_n`` at the west edge, branches to the three regions of the strip, and ends in one leaf register for each unit. The leaves of the east units sit at the east end, so their branches cross most of the strip in one cycle.

The plane bus has no register and no repeater between its two edge buffers, so its repeaters are those buffers, two for each bit. A routing rule holds its crossings to M7. Its port budgets are set on the ideal clock edge (``flow/plane_bus_budget.tcl``), as sign-off times them, so its setup slack is what remains of the 151 ps that the budgets leave (Specification, Plane bus).

Figures
-------

You regenerate the tables with ``make bus-tables``. It runs ``make bus-figures`` on the layout in ``build/`` and writes ``doc/bus_tables.rst``, which is included below and names the routed layout that the figures come from. The tables below are of release 1.1's layout, the one that sign-off run 22 signed off.

``make bus-figures`` finds the buses in the routed database itself, with one layout tool session for each corner (``scripts/bus_slack.tcl``). It traces every register data pin, macro input, clock gate enable and output port back to the registers, macros and ports that launch into it, and groups the connections by driving module and receiving bus (a register name without its bit indices, a macro's pin bus or a port bus). ``scripts/bus_tables.py`` then places each group in a row of the tables by its rules. A group with a bit over 150 um that no rule places is printed as ``UNPLACED`` and fails the target, so a new bus cannot go missing from the tables. Groups that stay inside one unit and match no rule go to Inside units. ``make bus-groups-bad`` shows the failure on a made-up group, and ``make bus-figures-bad`` shows that the figures refuse an unplaced netlist.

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
Layers          Share of the routed length of the nets on those paths, read from the database's wires. A net counts
                whole, with any branches to other loads. Layers under 1% are left out.
Setup SS (ps)   Worst setup slack at SS (0.63 V, 100 C), 909 ps with 30 ps of uncertainty.
Hold FF (ps)    Worst hold slack at FF, with 8 ps of uncertainty.
=============== =====================================================================================================

The slack is the project's own timing session (``scripts/timing_setup.tcl``), one corner for each session, on the final extraction of the flow (``flow/extract.tcl``), which equals sign-off's. Sign-off times every path again, and its slack is the one that signs the block off. The tables are not compared with sign-off's slack segment by segment. On the plane bus the two agree to 0.1 ps, with 60.7 ps of setup slack at SS and 37.5 ps of hold slack at FF in both the tables and sign-off run 22. Slack on segments that start or end at an SRAM (bank to station, station to bank, the line store's macros) is an estimate, because the SRAMs have a typical view only.

.. include:: bus_tables.rst
