First full sign-off
===================

Run: ``make final gds views`` on commit 4d6db47 with the clock tree and routing hooks, then ``signoff run signoff/stereo_rerender.toml -j 4 --out build/signoff_full`` on the routed layout (86 minutes).

Result
------

The verdict is SIGNOFF FAIL with 27 checks passed and two failed:

::

  FAIL  rtl          5 of 6 items passed
        fail registers: 356 of 20973 registers' next states differ from the RTL: u_forward.s0_outside[0], ...
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for stereo_rerender: run once with --record, and commit it

Every layout, timing and deck check passed: slack (36 items, setup 27.7 ps and hold 0.3 ps at worst), clocks, electrical, placement, routing, grid, power, ir, drc, lvs and equivalence. The bench, gate simulation, coverage and mutants passed too.

======================== ================= =================
Figure                   Flow (final)      Sign-off
======================== ================= =================
Setup WNS                14.7 ps           27.7 ps
Hold WNS                 -4.5 ps           0.3 ps
Plane bus, worst bit     14.7 ps (bit 4)   in setup above
Router violations        0                 routing passed
Cell area                14,531 um2        14,531 um2
Power                    not run           159.3 mW
======================== ================= =================

Open items
----------

The rtl miss is in the synthesized netlist, not the layout: the equivalence check proves the routed netlist equal to the RTL, while the register check finds next-state functions that differ, mostly in ``u_forward``. The cause was not diagnosed in this run. The record miss needs a full run with ``--record`` after the rtl miss is cleared. Both stand in ``signoff/pending``.
