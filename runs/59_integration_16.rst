Hand-off views and integration figures of release 1.6
=====================================================

Run: branch ``integ16`` from commit 220057c, with ``build/`` linked to an empty folder of its own. Release 1.6's routed layout (DEF SHA-256 e381f9a3b673..., GDS fad5b25c77cf...) and sign-off runs 54 (1.25 GHz) and 55 (1.1 GHz) were read in place from the build of runs 53 to 55: ``build/flow/layout``, ``build/signoff_1250`` and ``build/signoff_1100`` are links to that build's folders, and every view, check and table was written into this build. ``make views`` ran at both grades with ``VIEWS_LAYOUT`` set to the linked build's routed results, so that make did not look at the layout stages' stamps in the linked folder. No sign-off run was started and no layout stage was run again.

These targets ran, in this order: ``make port-timing`` and ``make power-table`` at both grades, ``make views GRADE=1250``, ``make views-check GRADE=1250``, ``make video-outputs GRADE=1250``, ``make bus-tables`` at both grades (failed, see below), ``make views GRADE=1100``, ``make views-check GRADE=1100``, ``make video-outputs GRADE=1100``, ``make views-clock-sinks`` (1.25 GHz), ``make scan-chains`` (failed, see below), ``make check-port-buffers`` and ``make check-spares`` (both with ``-o`` on the routed database, so that make did not look at the layout's stamps), after the fix ``make bus-tables`` at both grades and ``make bus-groups-bad``, then ``make views-check-bad`` and ``views-check-sdc-bad`` at both grades, ``make power-table-bad``, and after the second fix ``make check-scan`` and ``make check-scan-bad``. Every call used at most 4 threads, one after the other.

Views and read-back
-------------------

Each grade's reference register and its arrivals, measured from the grade's run by ``scripts/signoff_reference.tcl``, are the same at both grades (the period does not enter them):

====== ================================ ============ ============
Corner Reference register               Early (ps)   Late (ps)
====== ================================ ============ ============
SS     ``u_reverse.forward_3[5]``       396.603      459.465
TT     ``u_forward.s2_match[7][3]``     319.205      367.632
FF     ``u_forward.s0_centre[3][3]``    278.214      319.508
====== ================================ ============ ============

The abstract is release 1.5's file (SHA-256 9cc0f91d715d...), and the pin list is byte for byte that of release 1.5's views. The views' SPEF equals sign-off's extraction of runs 54 and 55 except for its date line.

``make views-check`` passed at both grades, with the hand-off constraints read as they stand::

  VIEWS CHECK PASS: 198 group slacks within 5 ps of sign-off

============== ====== ================================ ================================ =====================
Mode           Corner 1.25 GHz (run 54)                1.1 GHz (run 55)                 Largest at
============== ====== ================================ ================================ =====================
``func``       SS     32 of 32 within 5 ps, −0.9 ps    32 of 32 within 5 ps, −0.9 ps    ``scan_out`` setup
``func``       TT     32 of 32 within 5 ps, −0.8 ps    32 of 32 within 5 ps, −0.8 ps    three ``vout_*`` setup
``func``       FF     32 of 32 within 5 ps, −0.6 ps    32 of 32 within 5 ps, −0.6 ps    two ``vout_*`` setup
``scan_shift`` SS     34 of 34 within 5 ps, −0.9 ps    34 of 34 within 5 ps, −0.9 ps    ``scan_out`` setup
``scan_shift`` TT     34 of 34 within 5 ps, −0.8 ps    34 of 34 within 5 ps, −0.8 ps    three ``vout_*`` setup
``scan_shift`` FF     34 of 34 within 5 ps, −0.6 ps    34 of 34 within 5 ps, −0.6 ps    two ``vout_*`` setup
============== ====== ================================ ================================ =====================

Every difference is the same at both grades, and release 1.5's views gave the same largest difference, 0.9 ps (run 51). The two views folders differ only in the hand-off constraints, ``views.sdc``, the stamp and the sessions' logs, and the scan shift hand-off files only in the line that names the run. The models give ``clk`` a minimum period of 737.5 ps at SS, 2.5 ps more than 800 ps less run 54's worst register-to-register setup slack (+65.0 ps). In release 1.5 the two agreed (735.3 ps against +64.7 ps in run 46), and the difference was not traced.

Video outputs
-------------

``make video-outputs`` repeated the flow's final report session on release 1.6's layout and gave the report's worst slacks (46.257 and 9.010 ps against the report's 46.3 and 9.0 ps). The flow times at 800 ps at both grades, so its column is the same in both calls. Worst ``vout_*`` slack in ps:

====== ===== ============================ ================ ================ ======================= ======================
Corner Check Flow (800 ps)                Run 54, 1.25 GHz Run 55, 1.1 GHz  Flow stricter, 1.25 GHz Flow stricter, 1.1 GHz
====== ===== ============================ ================ ================ ======================= ======================
SS     setup +181.0 (``vout_data[34]``)   +225.0           +285.0           44.0                    44.0
SS     hold  +56.1 (``vout_data[13]``)    +102.2           +102.2           46.1                    46.1
FF     setup +274.7 (``vout_data[27]``)   +302.9           +362.9           28.2                    28.2
FF     hold  +30.4 (``vout_data[13]``)    +59.0            +59.0            28.6                    28.6
====== ===== ============================ ================ ================ ======================= ======================

At 1.1 GHz sign-off's setup slack holds another 60.0 ps (109 ps of period less 49 ps of output budget), which ``scripts/video_output_timing.py`` takes off before the last column. The flow's reference register is now ``u_reverse.new_minimum_4[10]`` (397.2 and 461.0 ps early and late at SS, 278.3 and 319.9 ps at FF), whose early and late arrivals lie 63.8 ps apart at SS. The flow is still the stricter side at every corner, by 28.2 to 46.1 ps, against 11.3 to 27.5 ps on release 1.5's layout (run 51). The larger gap was not traced.

Bus tables
----------

``make bus-tables`` failed at both grades on six groups over 150 um that no table took::

  Bus tables: UNPLACED u_config -> u_census.clockgate, 22 endpoints, longest 180.2 um (...)
  Bus tables: UNPLACED u_config -> u_core_schedule.count_stage, 15 endpoints, longest 265.3 um (...)
  Bus tables: UNPLACED u_config -> u_event_stage.data_stage, 16 endpoints, longest 299.4 um (...)
  Bus tables: UNPLACED u_pass_schedule -> u_core_schedule.count_stage, 15 endpoints, longest 233.5 um (...)
  Bus tables: FAIL, 6 problems

These are the new wires of the line period setting, from the active and pending setting in ``u_config`` and from the pass schedule to the schedule stages. ``scripts/bus_tables.py`` now places them in the table between units, as the buses ``Line period setting`` (configuration to core schedule, to events and to the census clock gates) and ``Pass schedule`` (pass schedule to core schedule). After the change both calls placed every group (``Bus tables: 75 rows listed, 169 groups over 150 um placed, 0 unplaced``) and wrote the two tables, and ``make bus-groups-bad`` still refused the stray group. The new rows at 1.25 GHz:

=================== ==================================== ===== =========== ============= ============
Bus                 Segment                              Width Length (um) Setup SS (ps) Hold FF (ps)
=================== ==================================== ===== =========== ============= ============
Line period setting configuration to core schedule       16    265         269.4         85.8
Line period setting configuration to events              16    299         214.1         110.8
Line period setting configuration to census clock gates  18    180         260.9         127.9
Pass schedule       pass schedule to core schedule       16    234         221.7         32.4
=================== ==================================== ===== =========== ============= ============

Runs 54 and 55 read SIGNOFF FAIL because ``frozen`` could not start, and the tables' note said only ``verdict FAIL``. The generator now names the checks behind a verdict other than PASS (``verdict FAIL on frozen``).

Scan chains
-----------

``make scan-chains`` failed on the routed layout::

  Scan chains: ERROR chain 13 after 1350 flops reaches 0 scan inputs or outputs, not one
  Scan chains: ERROR 36 of 22178 scan flops are in no chain
  Scan chains: ERROR the stitch step logged {flops chains shortest longest} = {22178 16 1386 1387}, the layout has {22142 16 1350 1387}

The 1,350th flop of chain 13, ``u_cost_store.g_station[0].u_station.bank_write_data[115]``, drives both the cost store's write data bit 115 and the next flop's scan input. A session of the router on the routed database showed its output net through a hold buffer to a ``CKINVDCx20``, which the repair had placed there, and then through an ``INVx2`` to the scan input of ``u_census.census_left[10]``. The trace followed only cells named ``INV*`` as inverters and stopped at the clock inverter. ``scripts/scan_chains.tcl`` now takes ``CKINVDC*`` as an inverter too, and the trace then found the stitched chains:

=========================== ===================== =====================
Figure                      Before the fix        After the fix
=========================== ===================== =====================
Flops in chains             22,142                22,178
Chain 13                    1,350, no scan pin    1,386, not inverting
Chains 0 and 8              1,387, inverting      1,387, inverting
Other chains                1,386 each            1,386 each
=========================== ===================== =====================

``make check-scan`` then shifted through all 16 chains (``SCAN SHIFT PASS``), and ``make check-scan-bad`` failed on chain 5 as it should. The layout was not changed.

Not run or failed
-----------------

- the bus tables and the scan trace failed as above until their scripts were changed. Both changes are committed with their outputs
- ``make views-clock-sinks`` on run 55. Its reference arrivals equal run 54's at every corner, but its clock sinks were not timed
- ``make check-targets``, ``check-targets-bad``, ``make views-ports`` and the other layout checks of ``make layout-checks``
- scan patterns, flat top-level timing and a top-level power or drop analysis
- the difference of 2.5 ps between the slow model's minimum period and run 54's register-to-register slack, and the larger gap between the flow's and sign-off's video output timing, were not traced
