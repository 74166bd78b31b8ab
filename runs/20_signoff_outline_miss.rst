Sign-off of the run 18 layout
=============================

Run: ``make gds views`` on the layout inputs of run 18 (commit 7ef5b3c) with the sign-off configuration and release 1.0 corrections of commit 56844f0, then ``signoff run signoff/stereo_rerender.toml -j 10 --record --out build/signoff_full`` in a worktree outside the project folder, so that the lock was not compared. It took about 45 minutes.

Result
------

SIGNOFF FAIL, with 26 checks passed and one failed::

  FAIL  goals        4 of 5 items passed, 0 s
          fail die_area_um2: 1.2768e+05 (at most 1.276e+05)

Every other check passed, among them equivalence of the routed netlist with its ``ICGx4`` SRAM gates, the electrical limits on the SRAM clock pins, DRC, LVS, the benches on the netlist, rtl and mutants. Figures: setup +63.8 ps, hold +10.3 ps at FF, power 85.9 mW, cell area 14,533 um2, IR drop 0.80%, coverage 99.1% of lines and 98.7% of branches, mutants 28 of 30 and 20 of 20 in control logic.

Cause and fix
-------------

The floorplan derived the core width from 52% utilization of the netlist at hand. Release 1.1's netlist has 60 um2 more cells than release 1.0's, so the core grew from 687.42 to 688.07 um and the die to 127,680 um2, over the outline goal. The goal fixes the outline at RTL freeze, so the width is now a setting frozen at 687.42 um (``CORE_WIDTH``), and the floorplan reports the utilization that it gives (52.0%). The layout had to be built again (run 21), and the figures of this run, written to ``runs/signoff.csv`` by ``--record``, were discarded.
