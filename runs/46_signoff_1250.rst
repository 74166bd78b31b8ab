Sign-off at 1.25 GHz
====================

Run: ``signoff run signoff/stereo_rerender_1250.toml -j 12 --record --out build/signoff_1250`` in the working build of commit f16b09b, on layout B of run 45 (routed DEF SHA-256 5eb650594e54d971...), started at 03:45 UTC. It ended in 48 minutes with SIGNOFF PASS::

  PASS  lock         3 of 3 items passed
  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        6 of 6 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stereo_rerender_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The configuration includes the grade's locked limits (800 ps in ``func``, 10 ns in ``scan_shift``, 320 ps and 360 ps at the video ports, 320 ps each way on the plane bus, the grade's macro power), the grade's design file at 0.8 ns and ``constraints/func_1250.sdc``. The frozen table found 0 changes in ports, pins, pin order and outline against release 1.1's routed DEF. The 1.1 GHz sign-off of the same layout is run 47.

Closure by class
----------------

=============================================== ============ ==========================================================
Class (worst path)                              Slack        Where
=============================================== ============ ==========================================================
Plane bus, pin to pin, setup at SS              +38.4 ps     ``gfx_plane_in[4]`` to ``gfx_plane_out[4]``
Register to register, setup at SS               +64.7 ps     stage f product to ``u_synthesis.sample_g[3][1]``
Video input, setup at TT and FF                 +244.3 ps    ``vin_data[39]`` to its port register (TT)
Hold at FF, SRAM data input                     +9.7 ps      station 3 write data to bank 12 ``wd_in[59]``
Hold at SS, scan link                           +23.0 ps     ``u_reverse.stage_on[7]`` to ``backward[504]`` scan input
Plane bus hold at FF                            +36.7 ps     ``gfx_plane_in[26]`` to ``gfx_plane_out[26]``
Scan shift setup at SS                          +1,878.4 ps  plane bus at 10 ns
Port skew in ``func`` at SS                     16.9 ps      of 40 ps, ``u_input.port_data[15]``
=============================================== ============ ==========================================================

The plane bus sets the grade's margin, as the specification's grade section derives (+38.8 ps estimated from release 1.3's routing, +38.4 ps here). Every register path keeps more than 60 ps at SS. Hold is closest at the SRAMs' data inputs, which need 50 ps in their views. Paths that touch the SRAMs are estimates, because their views are typical only.

Figures
-------

=================================== ============================== ============================
Figure                              Run 46                         Limit or goal
=================================== ============================== ============================
Power on the workload at TT         97.28 mW                       at most 120 mW
Macro power (limits and views)      71.15 mW                       none
Standard cell power                 26.12 mW                       at most 28.0 mW
Standard cell area with spares      14,508.7 um2                   at most 15,300 um2
Static drop, VDD and VSS            0.75% and 0.83% (5.84 mV)      at most 2%
Line period, latency                16,296 and 49,200 cycles       16,296 and 65,184 at most
Coverage                            99.6% lines, 99.4% branches    at least 90%
Mutants                             28 of 30, 20 of 20 in control  at least 85% and 70%
Equivalence                         22,004 registers, 109 outputs  all
Clock insertion, mean at SS         409.9 ps                       none
DRC, router violations, LVS         0, 0, pass                     none
=================================== ============================== ============================

The two surviving mutants are those of every earlier release (Verification, Coverage and mutants). Power splits into 10.70 mW of clock, 9.00 mW sequential, 6.42 mW combinational, 3.47 mW of leakage and 71.15 mW of macros, the specification's 66.6 mW for the drop included. The power and drop figures rest on the SRAMs' typical-only views and are estimates. The project's checks of the grade (``make grade-checks GRADE=1250``) are in run 47's record with those of the 1.1 GHz grade.
