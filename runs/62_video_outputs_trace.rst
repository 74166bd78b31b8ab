Video outputs in the flow and in sign-off on release 1.6
========================================================

Run: branch ``trace17`` from b6134fc, scripts at commit 7d5b637, with ``build/`` linked to an empty folder of its own. Release 1.6's routed layout and sign-off runs 54 (1.25 GHz) and 55 (1.1 GHz) were read in place from release 1.6's build, and nothing was written there. ``make video-outputs-terms`` ran at both grades with ``VIDEO_OUTPUTS_LAYOUT`` and ``SIGNOFF_DIR`` set to that build's layout and run folders, then ``make video-outputs-terms-bad`` and ``make video-outputs-bad`` at 1.25 GHz. The new target repeats the flow's final report session (``scripts/flow_port_slack.tcl``, which now writes each worst path in full), times the same ports in an OpenROAD session set up as sign-off's (``scripts/signoff_port_paths.tcl``), one corner at a time, and splits both paths into their terms (``scripts/video_output_timing.py``). Each session used 4 threads, one after the other. The trace was first made in scratch sessions with the same commands, which gave the same figures and were not kept.

Both sessions reproduce their own side. The flow's gives the final report's worst slacks (46.257 and 9.010 ps against 46.3 and 9.0 ps), and the sign-off sessions give each run's worst ``vout_*`` slack to 0.05 ps at SS and FF. The worst port is the same on both sides at every corner and check.

Cause
-----

The port budgets count from a reference register's clock arrival, and the two timers take that arrival from opposite sides of the derates. Sign-off's timer takes the reference's late arrival for setup and its early arrival for hold, the same side as the launching register, and so removes no pessimism. The flow's timer takes the early arrival for setup and the late one for hold, and gives back the pessimism only of the clock path that the reference shares with the launching register. The worst setup path at SS, flow first, then sign-off::

     1.544 1197.194 ^ u_reverse.new_minimum_4[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -30.000 1167.194   clock uncertainty
    18.258 1185.452   clock reconvergence pessimism
  -360.000  825.452   output external delay
            825.452   data required time
  -----------------------------------------------------------
            825.452   data required time
           -644.469   data arrival time
  -----------------------------------------------------------
            180.983   slack (MET)

     1.196 1259.465 ^ u_reverse.forward_3[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -30.000 1229.465   clock uncertainty
     0.000 1229.465   clock reconvergence pessimism
  -360.000  869.465   output external delay
            869.465   data required time
  -----------------------------------------------------------
            869.465   data required time
           -644.508   data arrival time
  -----------------------------------------------------------
            224.957   slack (MET)

On release 1.6 the flow's reference register sits behind the reverse path's clock gate (``u_reverse.u_gate.u_icg``), and its clock path leaves that of every output register after ``clkbuf_3_0_0_clk``, the third buffer of the tree. In the flow's setup path above, the launch clock (late) and the reference's clock (early) part there::

    24.124  150.557 ^ clkbuf_3_0_0_clk/Y (BUFx12f_ASAP7_75t_SL)
    16.987  167.543 ^ clkbuf_4_0_0_clk/A (BUFx12_ASAP7_75t_SL)

    21.530  932.299 ^ clkbuf_3_0_0_clk/Y (BUFx12f_ASAP7_75t_SL)
     2.019  934.318 ^ clkbuf_4_1_0_clk/A (BUFx12_ASAP7_75t_SL)

Only the spread up to that buffer is given back, 150.557 less 132.299 ps (18.3 ps at SS, 13.0 ps at FF). The rest of the reference's clock path, 310.5 ps late against 264.9 ps early at SS, stays in the flow's slack as 45.6 ps of pessimism (28.6 ps at FF). The two sides also count from different registers, because the flow's constraints choose one register for both corners of its session and sign-off's choose one per corner. That term is 1.5 ps or less.

The constraints' budgets, period, uncertainty, derates (5%, 10% on the SRAMs), port load (5 fF) and clock port driver are the same on both sides, and both propagate the clock from a source latency of 0. The flow's extraction equals sign-off's except for its date line. The launch register's clock arrival and the data path differ by 0.06 ps or less.

Terms at 1.25 GHz
-----------------

Each share is what the term adds to sign-off's slack over the flow's. The shares add up to the slack difference, which ``video-outputs-terms`` checks on every path. All figures are in ps.

============================= ===================== ===================== ===================== =====================
Term (flow / sign-off)        SS setup              SS hold               FF setup              FF hold
                              ``vout_data[34]``     ``vout_data[13]``     ``vout_data[27]``     ``vout_data[13]``
============================= ===================== ===================== ===================== =====================
Capture edge                  800 / 800             0 / 0                 800 / 800             0 / 0
Uncertainty                   −30 / −30             +8 / +8               −30 / −30             +8 / +8
Launch clock arrival          447.976 / 447.995     384.976 / 384.987     314.024 / 313.969     273.716 / 273.715
Data path, cells              173.592 / 173.607     110.077 / 110.060     91.110 / 91.124       60.146 / 60.125
Data path, wires              22.902 / 22.905       11.792 / 11.791       21.510 / 21.516       11.356 / 11.370
Reference arrival             397.194 / 459.465     461.009 / 396.603     278.271 / 319.508     319.881 / 278.214
Side taken                    early / late          late / early          early / late          late / early
Pessimism removal             +18.258 / 0           −18.258 / 0           +13.031 / 0           −13.031 / 0
Output delay                  −360 / −360           0 / 0                 −360 / −360           0 / 0
Slack                         180.983 / 224.957     56.093 / 102.234      274.660 / 302.898     30.367 / 58.994
Share: the other side         +63.815               +63.815               +41.610               +41.610
Share: the other register     −1.544                +0.591                −0.373                +0.057
Share: pessimism removal      −18.258               −18.258               −13.031               −13.031
Share: launch and data path   −0.037                −0.007                +0.035                −0.008
Flow stricter by              43.974                46.141                28.238                28.627
============================= ===================== ===================== ===================== =====================

The flow's reference is ``u_reverse.new_minimum_4[10]`` at both corners. Sign-off's is ``u_reverse.forward_3[5]`` at SS and ``u_forward.s0_centre[3][3]`` at FF. At 1.1 GHz (run 55) every term is the same except the capture edge (909 ps) and sign-off's output delay (409 ps), so sign-off's setup slack holds 60.0 ps more. Less those 60.0 ps, the flow is stricter by the same figures to 0.001 ps. The flow times at 800 ps only, so no flow figure belongs to the 909 ps period.

Growth from release 1.5
-----------------------

Release 1.5's layout is no longer on the machine, so its terms were worked out from the figures of run 51 and not measured. Run 51 gave the flow's reference ``u_cost_store.g_station[3].u_station.read_data[99]`` (385.4 and 444.1 ps early and late at SS) and sign-off's ``u_reverse.cost_current[191]`` (379.579 and 440.256 ps). With the launch and data path terms taken as zero, as they are on release 1.6, the flow's pessimism removal must have been 40.4 ps on the worst setup path and 37.0 ps on the worst hold path at SS. The reference's clock path therefore shared about twice as much of the tree with the output registers as it does now. At SS:

=========================== ====================== ====================== ======================
Share (ps)                  Release 1.5 (run 51)   Release 1.6 (run 62)   Change
=========================== ====================== ====================== ======================
Other side, setup and hold  +58.7                  +63.8                  +5.1
Other register, setup       −3.8                   −1.5                   +2.3
Other register, hold        +5.8                   +0.6                   −5.2
Pessimism removal, setup    −40.4 (worked out)     −18.3                  +22.1
Pessimism removal, hold     −37.0 (worked out)     −18.3                  +18.7
Flow stricter, setup        14.5                   44.0                   +29.5
Flow stricter, hold         27.5                   46.1                   +18.6
=========================== ====================== ====================== ======================

Most of the growth is the pessimism that the flow no longer gives back, since its reference register moved to a branch of the tree behind the reverse path's clock gate that leaves the output registers' branch near the root. The reference's wider spread of early and late arrival adds 5.1 ps. Because the launch and data path terms of release 1.5 were taken as zero, any change in them (an output buffer moved, a longer tree to the output registers) is counted in the worked-out pessimism removal. On release 1.6 they come to 0.04 ps or less at SS. At FF run 51 did not record sign-off's reference, so release 1.5's FF figures (11.3 and 13.2 ps) cannot be split.

Finding
-------

No project script was at fault. The flow's session reads the final report's constraints, corners and extraction, and gives the report's slacks. The difference lies in the two timers' reading of an output delay with ``-reference_pin``, together with the register that the constraints choose. The flow stays the stricter side, by 28.2 to 46.1 ps. Its worst video output slacks (+181.0 ps setup at SS, +30.4 ps hold at FF) leave the repair nothing to do on these ports, so the release was left as it is. In a later layout the change would be made in the flow's constraints after the clock tree, as for the plane bus budgets: set the video and scan output budgets on the ideal clock edge, moved by the reference register's late arrival under ``-max`` and its early arrival under ``-min``, as the hand-off constraints do. The flow would then time these ports within the other register's share (1.5 ps or less) of sign-off.

The target's bad cases behaved as they should. ``video-outputs-terms-bad`` gave the flow's report without its pessimism removal lines and stopped with ``Video outputs: FAIL, the terms of setup into vout_data[34] do not add up: required 807.194 against 825.452``. ``video-outputs-bad`` still refused the final report moved by 10 ps.

Not run
-------

- release 1.5's paths, since its layout is gone. Its pessimism removal is worked out from run 51's rounded figures (0.1 ps) and was not measured
- the TT corner, which the flow does not time, and the ``scan_shift`` mode
- ``scan_out`` and the plane bus outputs, which take the same budgets from the same register and were not split here
- the change to the flow's constraints named above, which was neither made nor tried on a layout
- the first call of ``make video-outputs`` was started with 7 GB of memory available, under the 8 GB that a session needs to start. It ran in 7 s without harm. Every later session started with 12 GB or more
