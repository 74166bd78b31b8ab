First synthesis and cell count
==============================

Run: ``make synth`` on commit dfd14f6 (full RTL with the schedule and read-path stages), synthesis at the slow corner with LVT and SLVT, registers kept under their own names, clock gating on.

Result
------

63,314 cells, 21,979 of them registers, 63,512 um2 including the 24 SRAMs (53,833 um2), so about 9,700 um2 of standard cells. Synthesis estimates the clock met with 2 ps to spare.

=================== ======= ========= ============ ===========
Unit                Cells   Registers Inverters x1 Clock gates
=================== ======= ========= ============ ===========
u_synthesis         16,542  5,072     5,347        148
u_reverse           13,279  4,175     3,614        259
u_forward           7,496   2,651     1,988        24
u_cost_store        5,359   2,118     1,342        8
u_check             5,255   2,143     714          387
u_view_disparity    4,761   1,507     393          35
u_output            2,686   1,132     239          155
u_census            2,683   1,141     689          28
u_line_store        1,459   548       297          9
u_view_read         1,046   541       410          78
u_input, u_config   816     364       37           42
register stages     594     332       223          28
top and reset       736     15        474          0
Total               63,314  21,979    15,762       1,227
=================== ======= ========= ============ ===========

Every ASAP7 flip-flop that synthesis may use has only an inverted output, so a register that keeps its polarity costs a flip-flop and an inverter. That accounts for most of the 15,762 small inverters.

Decision
--------

The count at 8 lanes, the lowest value, is above the requirements' estimate of 48,000 and the plan's 57,000, so LANES stays at 8. The specification's size section carries these figures. Nothing was padded or cut to approach the estimate. The placed design adds scan flops in place of the flip-flops, tap cells, buffers from repair and the clock tree.

Not run: synthesis at other LANES values, and area recovery beyond what synthesis does by itself.
