Sign-off of the release 1.2 ECO
===============================

Runs: ``signoff run signoff/stereo_rerender_eco.toml -j 10 --out build/signoff_eco`` on the ECO layout of run 27 in the working build, then the same with ``--record -j 11 --out build/signoff_eco_record`` to write the configuration's rows into ``runs/signoff.csv``. After the first run, ``make eco-views``, ``make eco-views-check`` and the project's checks of ``make eco-checks`` ran on the same layout, one target at a time.

The first run passed 29 checks and failed one::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for stereo_rerender_eco: run once with --record, and commit it
  SIGNOFF FAIL stereo_rerender_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The ECO's configuration is new, so the record had nothing to compare with. The second run wrote the rows and gave the same figures::

  PASS  goals        11 of 11 items passed, 0 s
  SIGNOFF PASS stereo_rerender_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The routed DEF of the ECO has the SHA-256 2a3a73e9b97ef44b4a54e94a2c31f5d8a3140712fd36e08dcd57d8d620977ccd, and its start DEF that of run 22, 9e70172a178d25d3fc68ae04ac62e99b3374fa7f4e7be827f6df7121069d1a53.

Lines of the first run's report::

  pass slack    setup/func/SS: 0.007521 ns (at least 0), u_synthesis.sample_g[3][4]$_DFFE_PP_/QN to u_synthesis.chroma_distance_h[7]$_DFFE_PP_/D
  pass slack    hold/func/FF: 0.007565 ns (at least 0), u_cost_store.g_station[2].u_station.bank_write_data[155]$_DFF_P_/QN to u_cost_store.g_bank[8].u_sram.u_macro/wd_in[155]
  pass frozen   placement: 0 changes
  pass goals    cells_added: 168 (at most 168)
  pass goals    nets_rerouted: 300 (at most 357)
  pass goals    cell_power_mw: 22.763 (at most 23.5)
  pass equiv    registers: 22003 of 22003 registers' next states proved equal to the synthesised netlist
  pass gatesim  final/test=limits,cases=cases: passes from seed1, seed2, seed3, ones
  pass mutants  all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  pass routing  opens: 0 of 89205 signal nets open

Release 1.1 against release 1.2
-------------------------------

=============================== ====================== ======================
Figure                          Release 1.1 (run 22)   Release 1.2 (run 28)
=============================== ====================== ======================
Setup at SS, func               +60.7 ps (plane bus)   +7.5 ps (stage h)
Stage h out of ``sample_g``     +137.2 ps              +7.5 ps
Stage g into ``sample_g``       +91.1 ps               +90.4 ps (stage log)
Hold at FF                      +7.6 ps                +7.6 ps
Hold at SS                      +24.8 ps               +24.8 ps
Scan shift setup at SS          +1,879.7 ps            +1,879.7 ps
Cells, routed                   82,238                 82,406
Cell area                       14,390 um2             14,406 um2
Power on the workload at TT     85.7 mW                85.7 mW
Standard cell power             22.7 mW                22.8 mW
Static drop, VDD                1.13% (7.9 mV)         1.13% (7.9 mV)
Coverage, lines and branches    99.1%, 98.7%           99.1%, 98.7%
Mutants                         28 of 30, 20 of 20     28 of 30, 20 of 20
Frozen                          not applicable         0 changes in ports, pins, pin order, outline,
                                                       clock tree, placement
=============================== ====================== ======================

The worst path of release 1.2 is the one of run 26: from ``sample_g[3][4]`` through the limit into bit 0 and the carry chain of the chroma difference.

Project checks on the ECO layout
--------------------------------

================================= ===================================================================
Check                             Result
================================= ===================================================================
Scan shift, 16 chains             ``SCAN SHIFT PASS``, 21,979 flops; the broken chain 5 is rejected
Four-state reset check            patched RTL and its netlist, ``BENCH PASS``
Cost store bench                  ``BENCH PASS``, 4 cycles on all 15 banks
Bank latency run                  ``BANK LATENCY PASS`` on the patched RTL and cases
Target check                      ``TARGETS PASS``: SLVT 6.6% (5,461 of 82,406), cell power 22.76 mW
Bus figures                       154 groups over 150 um placed, 0 unplaced
Read-back of the views            ``VIEWS CHECK PASS: 198 group slacks within 5 ps of sign-off``;
                                  the largest difference is 0.6 ps (``vout_frame_start`` setup at SS),
                                  every input group within 0.2 ps
================================= ===================================================================

The read-back of release 1.1's views missed on ``vin_line_start`` and ``vin_frame_start`` by up to 5.9 ps (run 25). With a buffer at each of their pins, the same inputs read 0.1 ps of setup and 0.1 to 0.2 ps of hold off sign-off:

============================= ============== =============
Group, func at SS             Run 25 (1.1)   Run 28 (1.2)
============================= ============== =============
``vin_line_start`` setup      −5.9 ps        +0.1 ps
``vin_frame_start`` setup     −5.5 ps        +0.1 ps
``vin_config`` setup          −4.4 ps        +0.1 ps
``vin_frame_start`` hold      +4.9 ps        −0.1 ps
``vin_config`` hold           +3.9 ps        −0.1 ps
============================= ============== =============

Not checked here: the clean clone (runs 29 and 30).
