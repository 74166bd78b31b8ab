Plane bus in the flow and in sign-off
=====================================

On the run 08 layout the flow's final report read the plane bus at +13.2 ps of setup at SS and -0.8 ps of hold at FF on 64 outputs, and the project's target check read +9.4 ps. Sign-off passed every bit. The crossing was timed again on the same routed database in the layout tool's timer and in the sign-off command's own timer (OpenROAD, the commands of its ``timing/func/SS/sta.tcl``), with each one's parasitics swapped in turn. Scratch scripts, not kept. The fix is in commit 948f0fa, and its layout was signed off in full (below).

Cause
-----

The port budgets count from the mean clock arrival, which the constraints give as a reference register (``at_mean_arrival``). Both ends of a crossing count from that register, so its arrival should cancel. The layout tool's timer takes the reference's late arrival at the launching end and its early arrival at the capturing end, with no pessimism removal between them. Sign-off's timer takes the same arrival at both ends. At SS the reference register's clock arrives at 366.8 ps early and 425.4 ps late, so the flow lost 58.6 ps of setup and of hold on every bit (39.5 ps at FF). Bit 48, hold at SS, in the layout tool's timer with sign-off's parasitics::

  366.8018 ^ u_forward.window[54][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0000  366.8018 ^ input external delay
  425.3793 ^ u_forward.window[54][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0000  433.3793   output external delay
           -5.7875   slack (VIOLATED)

Sign-off's timer on the same path starts and ends at 366.6 ps and reads +52.8 ps.

The rest, up to 8 ps of setup, is extraction. Both extractions give the same totals on a crossing net (bit 3: 2,435 and 2,441 ohm, 21.3 and 21.9 fF), but sign-off's puts more of the capacitance behind the resistance: the Elmore delay from the edge buffer to the far buffer is 26.0 ps in the flow's extraction and 34.0 ps in sign-off's, and the far buffer's stage reads 55.8 and 64.5 ps at SS. The flow's extraction is therefore a few ps optimistic on long wires. This part was left for run 11, which found the same gap on the clock tree.

Worst plane bus bit, in ps, on the run 08 layout:

============================================ ============ ============ ============ ============
Session                                      Setup SS     Hold SS      Setup FF     Hold FF
============================================ ============ ============ ============ ============
Flow timer, flow extraction                  +9.4         -8.6         +50.4        -2.8
Flow timer, sign-off extraction              +3.2         -5.8         +42.4        -2.6
Flow timer, sign-off extraction, fix         +61.8        +52.8        +81.9        +36.9
Flow timer, flow extraction, fix             +69.7        +51.7        +89.5        +36.3
Sign-off (run 08)                            +61.8        +52.8        +81.9        +36.9
============================================ ============ ============ ============ ============

Fix
---

``flow/plane_bus_budget.tcl`` runs after the constraints are read again behind the clock tree. It takes the plane bus budgets from the functional constraints and sets them on the ideal clock edge, where the reference's arrival is absent at both ends, which is the same timing as sign-off's. The constraints written after the tree carry it into global routing, detailed routing, the routing ECO and the final report. The project's own timing session (``scripts/timing_setup.tcl``) sources it too. It stops with an error if the constraints no longer hold the budgets in the form it reads; a copy with one budget mangled was seen to stop it.

Effect on the flow, same synthesis and placement (placed DEF identical to run 08's):

============================================ ============ ============
Flow figure                                  Run 08       With fix
============================================ ============ ============
Routed setup, final report                   +13.2        +37.5
Routed hold at FF, final report              -4.8         +8.6
Plane bus worst bit, final report, SS        +13.2        +69.4
Hold endpoints before the routing ECO        73           14          
Delay cells added by the routing ECO         881          974
============================================ ============ ============

Not fixed: the video output ports meet the same reference split at their capture end, so the flow times them up to 58.6 ps more strictly than sign-off does. That errs on the safe side and was left as it is.

Sign-off
--------

``signoff run signoff/stereo_rerender.toml -j 8 --record --out build/signoff_full`` on this layout (45 minutes, in a checkout outside the project's folder, so lock was not applicable): SIGNOFF PASS, 27 checks passed. Setup +41.1 ps at SS and the plane bus +62.8 ps, but hold at FF fell from +7.4 to +4.1 ps, although the routing ECO had repaired hold to 6 ps on its own extraction. Run 11 traces that to the extraction.
