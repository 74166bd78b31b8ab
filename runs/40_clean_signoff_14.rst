Sign-off of release 1.4 from a clean clone, commit 9aa9213
==========================================================

Run: a clean clone of commit 9aa9213 in the project's folder, ``build/`` linked to an empty folder, ``make signoff SIGNOFF_JOBS=12 THREADS=8``. It synthesized the locked RTL, laid out release 1.3 to GDS (routed DEF SHA-256 0c4f31bc874083269b3f83f3134a263c360dc26813622e844fa6b2b6d826a1d6, the same as run 33), passed ``make eco-start-check``, applied the patch to a copy, ran the ECO stage on release 1.3's database (routed DEF SHA-256 f9130aab6e570372f7b794d30e6d363252951582a8fb0f20b933ba2b8872d6b7, the same as runs 38 and 39), synthesized the patched copy, wrote the views, ran the sign-off command on ``signoff/stereo_rerender_eco.toml`` and then ``make eco-checks``. The make took 51 minutes and ended with status 2, in the size breakdown.

The ECO stage logged the figures of run 38's trial 3::

  ECO: before, into the late register setup 669.0 ps at SS and hold 51.1 ps at FF; design setup 59.8 ps at SS, hold 10.4 ps at FF
  ECO: 33 spare cells in 6 groups drive the late register
  ECO: routing 60 nets again
  ECO: detailed route round 1 leaves violations on 0 nets
  ECO: after routing, into the late register setup 200.5 ps at SS and hold 92.3 ps at FF; design setup 59.8 ps at SS, hold 10.4 ps at FF

Sign-off
--------

SIGNOFF PASS with the lock and the record compared::

  PASS  lock         2 of 2 items passed
  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        13 of 13 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS stereo_rerender_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures are run 39's: setup +59.8 ps at SS in ``func``, hold +10.4 ps at FF, 86.085 mW, standard cells 23.125 mW, 14,389 um2 of cells, 63,706 synthesized cells of the patched RTL, wire 1,545,908 um, a line period of 16,296 cycles and a latency of 49,200 cycles. The record check compared all 17 figures with the ``runs/signoff.csv`` row of run 39. The mutants check left the same two survivors as run 39 (28 of 30).

Project checks
--------------

``make eco-checks`` on the ECO layout ran in order. These passed: scan shift through all 16 chains (21,980 flops) and its broken-chain case, which failed chain 5 as it should; the four-state reset check on the patched RTL and its netlist; the cost store bench (4 cycles on all 15 banks); the bank latency run; the port buffer check (124 ports, the worst ``vout_data[5]`` at 3.80 um) and its moved buffer, which it failed; the spare check with the ECO's change list (33 used and driving their nets, the others tied, 58 flops on the tree) and its three edits and two readings, which it failed.

The size breakdown then failed::

  Size breakdown: 63730 instances in build/eco/synth/stereo_rerender.v
  Size breakdown: FAIL 119 of the DEF's cells fit no row, such as _3543_ (INVx2_ASAP7_75t_SL, 0 rows), ...
  Size breakdown: FAIL the rows hold 343702 cells, the DEF declares 343821

``eco-checks`` gave it the netlist of the patched RTL. Every cell of the ECO layout comes from release 1.3's netlist, and synthesis numbers the unnamed cells of the patched RTL anew (in the top module, release 1.3's ``_3542_`` to ``_3547_`` have no namesakes), so 119 cells of the layout matched neither a synthesized cell of that netlist nor a cause of the layout. The script did what it should: it refused to count cells that it could not put in a row of its table. Run 39's record counts the size breakdown among the checks that passed on the same layout; with the patched netlist it fails for the same reason, so that statement of run 39 does not hold, and the log of that build is not kept.

Commit b8be646 gives the size breakdown release 1.3's netlist and changes nothing else. The remaining checks ran by hand in the same build, with a make include outside the checkout that calls the same targets with the same arguments as ``eco-checks``:

====================================== ===========================================================================
Check                                  Result
====================================== ===========================================================================
size breakdown, release 1.3's netlist  PASS, every cell in one row (84,100 routed cells and 812 spares)
``eco-four-state-short-row``           718 of 718 beats in four states and from five two-state starts
``four-state-short-row-bad``           release 1.3's RTL: 243 of 718 beats in four states, failing as it should
``eco-four-state-limits``              PASS
target check, patched netlist          TARGETS PASS, SLVT 7.6% (6,446 of 84,912 cells)
bus figures                            1,242 groups timed at SS and at FF; 1 path point on a pin without a net
``eco-views-check``                    VIEWS CHECK PASS, 198 group slacks within 5 ps, the largest difference 0.8 ps
====================================== ===========================================================================

Run 41 signs off commit b8be646 from a clean clone, end to end.
