Layouts of release 1.3
======================

Runs: the layout flow from synthesis to GDS with 8 threads on five states of the release 1.3 tree, each judged by the flow's final report (OpenROAD's extraction, which reads sign-off's slack), the project's placed setup check and, for the first two, ``signoff run signoff/stereo_rerender.toml --only frozen,slack,electrical,clocks -j 8``. The first two ran on the flow branch with release 1.2's RTL, the other three on the merged release 1.3 RTL.

===== ============================================ ========== ========= ========= ======== ==========================
Run   Change                                       Placed     Setup SS  Hold FF   Cells    Outcome
===== ============================================ ========== ========= ========= ======== ==========================
A     pin contract, port buffers at the pins,      -4.9 ps    +60.3 ps  +6.9 ps   83,645   hold under release 1.1's
      812 spares; routing ECO hold margin 6 ps                                             7.6 ps (sign-off +6.87)
B     routing ECO hold margin 8 ps                 -4.9 ps    +60.3 ps  +9.9 ps   83,645   sign-off slack, electrical
                                                                                           and clocks passed; frozen
                                                                                           stopped on the contract
C     release 1.3 RTL (one limit in stage g,       not read   +32.0 ps  +9.8 ps            setup under 40 ps; sign-off
      black fillers, the view side's guard)                                                stopped on a name (below)
D     setup repair margin 45 ps                    -65.4 ps   +66.4 ps  +9.2 ps            placed target missed
E     the layout tool's repair goes on with ends   -4.9 ps    +59.8 ps  +10.4 ps  84,912   taken (run 33)
      within reach; tie nets renamed
===== ============================================ ========== ========= ========= ======== ==========================

Setup and hold are the flow's final report in ``func`` (the setup of run A and B was read the same by sign-off, as was run A's hold). The cell counts are sign-off's placed cells, spares included. Run E's routed DEF has the SHA-256 0c4f31bc87408326...

Hold. The routing ECO repairs hold on the extracted layout to its margin, and with 6 ps it left 6.9 ps on a line store SRAM data input (``u_line_store.g_macro[7]``, ``wd_in[5]``), which sign-off read the same. Release 1.3 must hold release 1.1's 7.6 ps, so the margin is 8 ps. It cost 1,230 hold cells in run B.

Setup. On the release 1.3 RTL with no setup margin the layout routed to +32.0 ps, on output timing's ``drop_count`` and stage f's tap products, paths that release 1.3 did not change. Placement is chaotic in these paths: the same flow had given +60.3 ps on release 1.2's RTL. The repair after the tree now aims at 45 ps (``SETUP_SLACK_MARGIN``), and the routed layout keeps 40 ps with some room.

Placed slack. With that margin the placement of run D read -65.4 ps, against the specification's -45 ps. The placement repair (which takes no margin) had started at -453.8 ps on cost store station 1's ``bank_enable`` and stopped at -84.4 ps, with the layout tool's note that it took the target to be out of reach and took fewer steps. Run A had started at -216.4 ps and ended at -4.9 ps. The tool's option to go on with the ends within reach (``tools/repair_options.tcl``) took run E to -4.9 ps, the plane bus at the ideal clock as in release 1.1. Run D repeated exactly with 4 threads, so the figure is not a matter of threads.

Spares. Run C's sign-off stopped in its power, drop and gate-level steps: the netlist reader refused ``spare_census_0_tie``, because the tie cell and its net had the same name. The nets are now ``spare_<region>_<group>_low``. The review's finding P8 moved four of the eleven shared groups to the line store control, the reorder memory and the view read bridge, and every shared unit now gets a fixed count, since the proportional share gave the census none. ``make check-spares`` passed on run E: 812 cells in 58 groups, every input on its group's tie net, outputs open, the 58 flip-flops clocked from the tree and none in a chain. ``make check-port-buffers`` passed: 124 ports, the worst ``vout_data[5]`` 3.80 um from its pin.

Not checked here: sign-off in full (run 33), and run C's and D's layouts in sign-off.
