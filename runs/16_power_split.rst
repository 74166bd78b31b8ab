Power split of release 1.0
==========================

Run: ``make power-table`` (``scripts/power_table.py``) on sign-off run 13, the clean-clone sign-off of release 1.0 (commit 352e44d, the layout of run 11). The script reads the run's ``power/instances.tsv``, its workload activity (``activity/activity.tcl``) and its final netlist, sorts every instance into a class and a unit, traces each flip-flop's clock back to a clock gate or to the clock port, and reads each gate's enable duty and each SRAM's clock and chip enable activity on the workload. ``make power-table-bad`` shows it refusing a power report cut short.

How sign-off composes its figures
---------------------------------

Sign-off's ``power_mw`` is the sum of the instances' own power on the workload at TT, plus the macro power of the limits (``macro_mw``: 3.0, 1.6 and 0.8 mW per 256x256, 256x128 and 256x64 macro, 58.6 mW for the 24), which it adds to each macro for the drop and the total. ``macro_power_mw`` is the SRAM views' own power plus the same 58.6 mW. The standard cells' power is ``power_mw`` less ``macro_power_mw``::

  Sign-off power_mw 159.0 = instances 100.4 + macro power added by the limits 58.6
  Sign-off macro_power_mw 132.8 = SRAM views' own 74.2 + added 58.6
  Standard cells: power_mw less macro_power_mw = 26.17 mW

By class
--------

=========================== ======= ======= ============
Class                       Cells   mW      of it leakage
=========================== ======= ======= ============
SRAM views' own             24      74.19   3.09
Clock tree buffers          2,047   9.37    0.14
Flip-flops                  21,979  9.75    0.07
Buffers and delay cells     17,861  2.94    0.03
Other logic                 23,929  2.13    0.03
Inverters                   19,046  1.39    0.01
Clock gates                 1,226   0.58    0.00
=========================== ======= ======= ============

The clock tree class holds every buffer on the clock network, the 24 SRAM clock buffers among them. Of the SRAMs' 74.2 mW, 71.0 mW is clock-pin power: every macro's clock pin toggled in every cycle, while the chip enables were on in 1.0% to 2.1% of cycles::

  SRAM clock pins: toggles per clock cycle
  u_cost_store.g_bank[0].u_sram.u_macro        1.000   chip enable duty 0.017
  u_line_store.g_macro[0].u_sram.u_macro       1.000   chip enable duty 0.010
  u_reorder.u_sram.u_macro                     1.000   chip enable duty 0.016

Of the tree's 9.37 mW, the 348 buffers of the ungated tree drew 6.2 mW and the 1,699 buffers behind clock gates 3.1 mW.

Clock gating coverage
---------------------

90% of the flip-flops were behind a gate (19,745 of 21,979). The gated ones drew 6.2 mW and the 2,234 ungated ones 3.5 mW, 1.6 uW each against 0.3 uW::

  unit                      flops  gated  share  gates   duty  median    max  on>90%  idle ungated
  u_synthesis                5072   3825    75%    148   0.06    0.01   0.81       0           256
  u_reverse                  4175   4066    97%    258   0.34    0.06   0.55       0            53
  u_line_store                548    264    48%      9   0.01    ...
  u_core_schedule             146      0     0%      0   0.00    ...                            136
  u_east_schedule             108      0     0%      0   0.00    ...                            108
  u_census                   1141   1124    99%     28   0.05    ...                     2      11
  all                       21979  19745    90%

Duty is the enable's share of cycles on the workload, weighted by the registers behind each gate. "Idle ungated" counts ungated flops whose output toggled in under 5% of cycles. The 1,247 ungated flops of ``u_synthesis`` are its pipeline stages a to j, clocked in every cycle although a pixel enters in about 2 of 7, and ``u_line_store`` clocked its 252 read data registers in every cycle. The two census gates whose enable was on in 96% of cycles hold the request registers (``census_rd_word``, ``request_row``). The schedule copies (254 flops) hold tags that change once a line, but they carry the schedule count as well, and gating their tags would need a comparison on the long cross-strip path, so they were left.

Order of the work
-----------------

The split set the order of release 1.1: the SRAM clocks (71 mW), then the ungated flip-flops and the ungated tree that clocks them (3.5 and 6.2 mW), then the hold delay cells on the scan inputs, the largest addition of the layout (size breakdown of run 11: 12,060 hold cells, 9,046 of them on scan inputs). The reverse path's pass gate clocks 2,379 flops in 52% of cycles (2.76 mW in run 18). Those registers are busy in every cycle of a pass, so that gate was left.

Not checked
-----------

The activity comes from sign-off's zero-delay run of the workload, so glitch power is left out, and the SRAM share rests on their typical-only views.
