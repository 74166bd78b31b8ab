Bus figures of release 1.3
==========================

Runs: commit bfcfdde with 4 threads, on release 1.3's routed layout in the build of run 34 (routed DEF SHA-256 0c4f31bc87408326..., read in place, not copied) and on release 1.1's (9e70172a178d25d3..., that of run 22)::

  make bus-figures CHECK_DB=.../6_final.odb CHECK_SPEF=.../6_final.spef
  make bus-tables CHECK_DB=.../6_final.odb CHECK_SPEF=.../6_final.spef SIGNOFF_REPORT=.../signoff_full/report.json
  make bus-segment-bad CHECK_DB=.../6_final.odb CHECK_SPEF=.../6_final.spef
  make bus-figures-bad LAYOUT_RESULTS=...   (release 1.3's unplaced netlist)
  make bus-groups-bad CHECK_DB=.../6_final.odb CHECK_SPEF=.../6_final.spef

Each run of the bus figures took 12 to 18 seconds for both corners. The scripts of commit cbfbd8d were run first on both layouts to reproduce the stop of run 34.

Cause
-----

On release 1.3's layout the setup pass at SS finished and the hold pass at FF stopped, as in run 34::

  Bus figures: 28791 endpoints in 1241 groups
  [ERROR STA-2200] get_property was given no object. The call within found nothing.
  Error: bus_slack.tcl, 246 STA-2200

A copy of the script with the per-group loop wrapped in a catch named the group and the pin. The group is ``u_east_schedule -> u_output.drop_count`` (East schedule, stage 2 to east units), and its shortest path at FF to ``drop_count[1]`` passes a full adder from its carry input to its sum through its carry output::

  5.65  366.56 v remap28672/Y (NAND2x1_ASAP7_75t_SL)
                 u_output._1706_ (net)
  8.37  374.93 ^ u_output._3367_/CON (FAx1_ASAP7_75t_L)
  7.29  382.23 v u_output._3367_/SN (FAx1_ASAP7_75t_L)
                 u_output._1940_ (net)

The script took the net of every pin on the path with ``get_nets -quiet -of_objects``. The carry output ``u_output._3367_/CON`` drives nothing, and for such a pin the layout tool returns a null object rather than an empty list, so the test for an empty result passed and the name query of the null net stopped the run. The output is connected in the synthesized netlist and in the placed DEF (to ``u_output._3368_``) and has no net from the clock tree stage on, where the timing repair rebuilt the logic around it. Release 1.3's routed layout has 27 full adder carry outputs and 8 sum outputs that drive nothing (26 and 8 of them in ``u_synthesis``), besides the outputs of the spare cells. Release 1.1's layout has none, so every pin on its paths had a net and the same query found it. At SS no worst path passed one of these pins, and at FF this one path did.

Fix
---

``scripts/bus_slack.tcl`` now takes the nets from the database (the pin's or port's net, NULL when none) and counts a net only where the path crosses it from a driver to a load, that is where two successive points share it. A pin without a net is reported, not timed around::

  Bus figures: 1 path points on pins without a net, such as u_output._3367_/CON
  Bus figures: 1241 groups timed for hold at FF, written to build/checks/buses/fast.jsonl

A group, or a segment of a ``BUS_SEGMENTS`` list, that finds fewer timed paths than it has endpoints is now an error that names it, and a listed pin or port that the layout lacks is an error that names the segment. Before, a group without a path was written with a null slack and failed the tables only if a table listed it. ``make bus-segment-bad`` runs a list of two segments (``tests/cases/buses/missing_segment.txt``) and must see both errors::

  Bus figures: ERROR segment ghost_register names u_output.ghost_count[0]$_DFF_P_/D, which the layout lacks
  Bus figures: ERROR segment plane_to_video_valid finds 0 paths to its 1 endpoints
  Bus figures: 2 errors
  The bus figures failed on both segments by name as they should

``scripts/bus_tables.py`` now names the layout by its file and the full SHA-256 of its DEF, gives the sign-off report and the SPEF by their own names, and drops the database's write time. Without the DEF it refuses to write the tables, which a run with a missing DEF showed::

  Bus tables: FAIL, the DEF of .../6_final.odb is missing (build/trace/missing.def), so the tables cannot name their layout

Results
-------

================================== ===================================== =====================================
Run                                Before the fix (cbfbd8d)              After the fix (bfcfdde)
================================== ===================================== =====================================
release 1.3, SS (setup)            1241 groups, 55,051 nets              1241 groups, 54,999 nets
release 1.3, FF (hold)             stopped, STA-2200                     1241 groups, every endpoint timed
release 1.3, tables                not written                           80 rows, 191 groups over 150 um, 0
                                                                         unplaced
release 1.1, tables                73 rows, as committed                 73 rows, identical to the committed
                                                                         tables row for row
release 1.3 placed (3_place.odb)   not run                               71 rows, 0 unplaced, estimated
                                                                         parasitics
bus-segment-bad                    (new)                                 fails on both segments, as it should
bus-figures-bad, bus-groups-bad    not run                               pass
================================== ===================================== =====================================

The nets counted at SS fell by 52 on release 1.3, because a full adder's carry net is no longer counted on a path that only passes the carry output on its way to the sum. On release 1.1 the change left every figure as it was. The tables of release 1.3 (``doc/bus_tables.rst``) carry the DEF hash 0c4f31bc874083269b3f83f3134a263c360dc26813622e844fa6b2b6d826a1d6, the DEF that release 1.3's sign-off report in that build read (verdict PASS). The plane bus has 59.8 ps of setup slack at SS and 36.8 ps of hold slack at FF, as in sign-off run 33, and the least hold slack in the tables is 10.4 ps (line store registers to macro inputs). The bus plan explains every segment that moved by more than 20 ps against release 1.1 from the worst paths of both releases, which a copy of the script in ``build/`` wrote with their clock latencies and pin-to-pin lengths.

Not checked
-----------

No ECO layout exists yet, so ``make bus-figures`` was not run on one. It ran on release 1.3's placed and routed databases and on release 1.1's routed one, each named only by ``CHECK_DB`` and ``CHECK_SPEF``. The tables' slacks were not compared with sign-off's segment by segment, only on the plane bus. ``make signoff`` was not run again, so its project checks were not run end to end with the fixed script.
