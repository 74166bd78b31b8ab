Read-back of the release 1.1 views
==================================

Run: the build of release 1.1 (commit 68fec21), whose routed ``6_final.def`` has SHA-256 9e70172a178d25d3fc68ae04ac62e99b3374fa7f4e7be827f6df7121069d1a53, with sign-off run 22 in ``build/signoff_full``. With 4 threads: ``make views``, ``make views-check``, ``make views-check-bad``, ``make views-ports`` and ``make views-clock-sinks``. Before each make call the stamps of synthesis and of every layout stage were compared with their inputs by content, and ``make -n`` was read with those stamps held. Only the views were written again, and the DEF kept its SHA-256. ``make views`` wrote six models in 41 s, and the five that run 22 had came out byte for byte the same. ``make views-check`` took 11 minutes 15 seconds, nearly all of it in the six reference sessions, which ran again because their script changed. The other three targets took 10 s, 5 s and 4 minutes 31 seconds.

Three trials ran by hand in scratch sessions: ``report_checks`` from ``vin_line_start`` on sign-off's own files, once with sign-off's constraints and once with the views' constraints and a 40 ps input transition, and a slow model written from ``func.sdc`` with ``set_driving_cell`` kept on the data inputs.

Result
------

``make views-check`` fails, as in run 22, now with 198 group slacks::

  Views check: func at SS budgets count from 374.1 ps (min) and 438.0 ps (max), mean 406.0 ps
  Views check: slow clock tree paths 374.3 to 454.1 ps at 0 ps clock transition, sign-off's registers 393.1 to 447.0 ps
  Views check: scan_shift at TT budgets count from 300.6 ps (min) and 349.3 ps (max), mean 325.0 ps
  Views check: scan_shift_typical clock tree paths 298.6 to 370.3 ps at 0 ps clock transition, sign-off's registers 315.4 to 359.2 ps
  vin_line_start     setup  func        SS         271.0        276.9     -5.9  DIFF
  vin_line_start     hold   func        SS          71.5         66.2      5.3  DIFF
  vin_line_start     setup  scan_shift  TT        5791.9       5797.0     -5.1  DIFF
  VIEWS CHECK FAIL: 8 of 198 group slacks differ from sign-off by more than 5 ps or are missing

The eight are the seven of run 22 and ``vin_line_start`` setup in the new scan shift session at TT. The row in ``signoff/pending`` stays, with the cause below.

Cause of the ``vin_*`` differences
----------------------------------

The model's path from these pins is longer than sign-off's, in setup and in hold alike, because of the wire between the pin and the port buffer. All 63 input buffers sit in one patch at x = 22 to 24 um and y = 89 to 96 um, next to the video input registers, while the pins are spread along the west edge. ``vin_line_start`` enters at y = 176.7 um and drives 109.6 um of wire to ``input1491`` (``HB1xp67``), 86.1 um of it on M7, with 1,483 ohm and 14.2 fF. Its Elmore delay is 14.7 ps at SS. ``input1491`` drives one hold buffer. ``vin_frame_start`` is the same with 106.5 um, 15.8 fF and 15.1 ps.

A Liberty pin carries such a wire as capacitance at the pin and as delay from an ideal source inside the arcs. The top's driver then charges the whole capacitance as if it sat at the pin, and the arcs add the wire's delay and slew degradation behind it. Sign-off drives the network's resistance and capacitance together. The late path of ``vin_line_start`` at SS:

=============================== ============================ ==========================================
Step                            Sign-off                     Top with the slow model
=============================== ============================ ==========================================
Port driver ``BUFx4``           27.4 ps to ``input1491/A``   20.1 ps into the 14.5 fF pin, 40 ps slew
Wire to ``input1491/A``         in the driver, 61 ps slew    11.0 ps, 73 ps slew
``input1491``                   37.5 ps                      39.7 ps
Pin to ``input1491/Y``          64.8 ps                      70.8 ps
=============================== ============================ ==========================================

The 6.0 ps is the check's −5.9 ps. The early path gives 57.5 ps in sign-off and 18.1 + 44.7 = 62.8 ps at the top, which is the +5.3 ps of hold. Neither the model writing nor the read-back is at fault. The slow model written with ``set_driving_cell`` on the data inputs was byte for byte the delivered one, since the model writer replaces an input's drive by its sweep of input slews. The read-back drives every pin with the ``BUFx4`` of the views' own constraints, from the library that sign-off reads.

``make views-ports`` lists all 63 inputs with their wires and differences. The difference follows the Elmore delay of the pin's wire, and the short wires match:

==================== ======== ======= ====== ========== ========== ==========
Input                Wire     Ohm     fF     Elmore     Setup/hold Setup/hold
                                                        SS         FF
==================== ======== ======= ====== ========== ========== ==========
``vin_frame_start``  106.5 um 1,494   15.8   15.06 ps   −5.5/+4.9  −4.3/+3.8
``vin_line_start``   109.6 um 1,483   14.2   14.69 ps   −5.9/+5.3  −4.4/+3.8
``vin_data[30]``     86.8 um  1,816   11.0   12.58 ps   −4.6/+3.8  −3.5/+3.0
``vin_config``       112.0 um 1,554   13.1   12.39 ps   −4.4/+3.9  −3.4/+3.0
``vin_line_end``     108.5 um 1,480   13.3   12.37 ps   −4.5/+4.0  −3.5/+3.1
``scan_in[1]``       98.3 um  1,343   10.7   8.59 ps    −3.8/+3.0  −3.4/+2.9
``vin_valid``        28.2 um  598     3.5    1.19 ps    −0.3/+0.2  −0.2/+0.2
``rst_n``            23.0 um  468     2.8    0.88 ps    −0.3/+0.1  −0.1/+0.1
``scan_in[12]``      16.9 um  397     1.4    0.26 ps    −0.1/0.0   −0.1/0.0
==================== ======== ======= ====== ========== ========== ==========

``vin_config`` is not a matching input: it has the same long wire and misses the tolerance by only 0.6 ps. In release 1.0 (the layout of runs 11 and 13) the port buffers sat in the same patch. There ``vin_line_start`` had 2.7 fF of coupling, 11.6 fF in all and an Elmore delay of 9.4 ps, and ``vin_frame_start`` 0.1 fF, 10.2 fF and 7.1 ps. In release 1.1 their M7 runs lie beside those of ``vin_data[39]`` and ``scan_in[1]`` (3.8 and 3.4 fF) and of ``vin_data[23]`` (5.6 fF), which gives 8.4 and 8.9 fF of coupling.

The cause lies in the layout, which release 1.1 keeps. The release 1.2 change should place each input's port buffer at its pin, with a drive strong enough for the wire, so that the pin sees a few fF and the long wire lies behind a cell inside the model. Until then the views keep the listed miss, and the integration notes give the top the hold figures of the affected inputs.

Reference sessions
------------------

``scripts/signoff_reference.tcl`` took sign-off's libraries and constraints from the paths that sign-off's own session script names, which point into the run folder and the checkout where run 22 ran. That checkout is gone, so the sessions could not run again. ``scripts/signoff_session.tcl`` now moves paths under the recorded run folder to the given run and paths under the recorded checkout to the current one, and stops on any file that is then missing. The five reference logs of run 22 came out with the same pins and arrivals.

Clock tree paths
----------------

Both ends of the models' tree paths are SRAM clock pins. The latest is ``u_cost_store.g_bank[8].u_sram.u_macro/clk`` (bank 10 within 0.2 ps), whose gate ``u_cost_store.g_bank[8].u_sram.u_gate.u_icg`` (``ICGx4``) hangs from the leaf buffer ``clkbuf_leaf_52_clk``. The earliest is bank 5's. ``make views-clock-sinks`` times every clock pin as the models count it, with the views' constraints, an ideal clock source and nominal delays, and its ends equal the models' arcs within 0.1 ps::

  Clock sinks: register 21979, earliest 377.4 ps (u_synthesis.right_window[59][12]$_DFF_P_/CLK), latest 449.3 ps (u_census.census_right[6]$_DFFE_PP_/CLK)
  Clock sinks: macro 24, earliest 374.2 ps (u_cost_store.g_bank[5].u_sram.u_macro/clk), latest 454.1 ps (u_cost_store.g_bank[8].u_sram.u_macro/clk)

=========================================== ================= ================= =================
Figure                                      SS                TT                FF
=========================================== ================= ================= =================
Models' tree paths, run 22                  374.3 to 454.1 ps 298.6 to 370.3 ps 258.8 to 326.3 ps
Models' tree paths, run 25 (both modes)     374.3 to 454.1 ps 298.6 to 370.3 ps 258.8 to 326.3 ps
SRAMs, models' terms                        374.2 to 454.1 ps 298.5 to 370.4 ps 258.8 to 326.4 ps
Registers, models' terms                    377.4 to 449.3 ps 303.9 to 360.0 ps 262.7 to 317.5 ps
Registers, sign-off run 22                  393.1 to 447.0 ps 315.4 to 359.2 ps 272.4 to 314.9 ps
Mean of rising and falling longest path     467.9 ps          384.9 ps          340.3 ps
=========================================== ================= ================= =================

Of the 7.1 ps at SS, 4.8 ps is the SRAM behind bank 8's gate and 2.3 ps the difference in terms, since sign-off's figure counts flip-flops only, with the port driver and the midpoint of the derates. The models are right to include the SRAMs, so they stay as they are. The integration notes now say what the figure is, and that a top must balance the block's clock pin for the origin's mean arrival (406.0 ps at SS) and not for the tree paths. The last row is the insertion delay that OpenROAD's tree builder takes from a macro's model.

Scan shift at TT
----------------

Sign-off times ``scan_shift`` at TT (``timing/scan_shift/TT``), so the new model is read back against sign-off's own figures. Of its 34 group slacks, those of the ``vin_*`` inputs with long wires differ from sign-off's by up to 5.1 ps (``vin_line_start`` setup), and all others by at most 1.0 ps. ``scan_en`` read 1.0 ps worse in setup and 0.3 ps better in hold. Every other group has the hold slack of the ``func`` model at TT, and its setup slack moved by the change of period and budgets.

Group slacks by port
--------------------

Views minus sign-off in ps, setup/hold, for the input groups. The five models of run 22 were written again byte for byte, so their figures are the same in both runs, and the scan shift model at TT is new in run 25. The output groups and the plane bus are within 0.6 ps in every session of both runs.

==================== =========== =========== =========== ========================
Group                func SS     func TT     func FF     scan_shift TT (run 25)
==================== =========== =========== =========== ========================
``rst_n``            −0.3/+0.1   −0.2/+0.1   −0.1/+0.1   −0.2/+0.1
``scan_en``          not timed   not timed   not timed   −1.0/+0.3
``scan_in``          −0.2/0.0    −0.2/0.0    −0.8/0.0    −0.2/0.0
``vin_config``       −4.4/+3.9   −4.0/+3.4   −3.4/+3.0   −4.0/+3.4
``vin_data``         −3.3/+0.9   −3.6/+0.8   −3.5/+0.7   −3.6/+0.8
``vin_frame_start``  −5.5/+4.9   −5.0/+4.4   −4.3/+3.8   −5.0/+4.4
``vin_line_end``     −4.5/+4.0   −4.0/+3.5   −3.5/+3.1   −4.0/+3.5
``vin_line_start``   −5.9/+5.3   −5.1/+4.5   −4.4/+3.8   −5.1/+4.5
``vin_valid``        −0.3/+0.2   −0.3/+0.2   −0.2/+0.2   −0.3/+0.2
==================== =========== =========== =========== ========================

The scan shift sessions at SS and FF read the same as ``func`` on every input group. ``make views-check-bad`` rejected all four edited models::

  gfx_plane          hold   func        SS          36.4         53.5    -17.1  DIFF
  gfx_plane          hold   func        TT          25.9         43.1    -17.2  DIFF
  scan_out           hold   scan_shift  SS          91.2        110.2    -19.0  DIFF
  scan_out           hold   scan_shift  TT          56.2         75.4    -19.2  DIFF
  The read-back rejected all four edited models as it should

What failed or was not checked
------------------------------

The read-back still misses its tolerance on 8 of 198 group slacks, and the layout change that would cure it was not made or tried. The split of the path into driver, wire and first cell was traced for ``vin_line_start`` at SS only. The Elmore delays of ``make views-ports`` count coupling as grounded capacitance, and nothing here looks at crosstalk. No top was built, so neither the hold figures that the integration notes give for these inputs nor the advice on the tree builder were tried at a top. ``make views-ports`` and ``make views-clock-sinks`` report figures and judge nothing. Each stops with an error when its inputs are missing, which was seen by hand on an empty folder. The LEF and the netlist were not compared beyond what the read-back uses.
