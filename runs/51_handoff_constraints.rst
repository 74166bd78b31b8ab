Hand-off constraints and video output timing on release 1.5's build
====================================================================

Run: branch ``flow16`` at commit 4d79254, ``build/`` linked to an empty folder, with release 1.5's routed layout and sign-off runs 46 (1.25 GHz) and 47 (1.1 GHz) read in place from release 1.5's complete build (the run folders linked, not copied). ``make views GRADE=1250`` and ``GRADE=1100`` ran with ``VIEWS_LAYOUT`` set to that build's routed results, then ``make views-check``, ``views-check-sdc-bad`` and ``views-check-bad`` at both grades, ``make video-outputs`` at both grades and ``video-outputs-bad`` at 1.25 GHz, each with ``VIDEO_OUTPUTS_LAYOUT`` set to that build's layout folder, and ``make signoff-runs-bad``. No full sign-off run was started.

Hand-off constraints
--------------------

The views folder held copies of ``constraints/func_1250.sdc`` (or ``func.sdc``) and ``constraints/scan_shift.sdc``, which source the sign-off command's ``sdc.tcl`` to find the register that the port budgets count from. A top-level session has neither that file nor the register. ``make views`` now writes one file for each model with ``scripts/handoff_sdc.tcl``, with every budget moved to the clock edge at the block's pin by the reference register's arrival in the grade's sign-off run. The reference arrivals were measured again from runs 46 and 47 and equal those of the build (SS, both grades)::

  # Reference: u_reverse.cost_current[191]$_DFFE_PP_/CLK early 379.579 late 440.256
  set_input_delay -clock clk -max 760.256 [get_ports {vin_valid vin_data[*] ... scan_in[*]}]
  set_output_delay -clock clk -max -80.256 [get_ports {vout_valid vout_data[*] ... scan_out[*]}]

At both grades the six models written from the routed layout, the abstract and the netlist are byte for byte those of the build. The read-back now reads the hand-off files with ``read_sdc`` as they stand:

=========================================== ====================================== ======================================
Read-back                                   1.25 GHz (run 46)                      1.1 GHz (run 47)
=========================================== ====================================== ======================================
Committed constraints, budgets moved inside 198 of 198 within 5 ps, largest 0.9 ps 198 of 198 within 5 ps, largest 0.9 ps
the check (the build's own read-back)
Hand-off constraints, ``make views-check``  198 of 198 within 5 ps, largest 0.9 ps 198 of 198 within 5 ps, largest 0.9 ps
                                            (``scan_out`` setup, ``func`` at SS)   (``scan_out`` setup, ``func`` at SS)
``make views-check-sdc-bad``                fails, 7 groups off by 19.1 to 19.5 ps fails, 7 groups off by 19.1 to 19.5 ps
``make views-check-bad``                    fails, 6 groups off by 16.5 to 20.5 ps fails, 6 groups off by 16.5 to 20.5 ps
=========================================== ====================================== ======================================

The port slack files of all six sessions are byte for byte those of the build's own read-back at each grade. The scan shift hand-off files of the two grades differ only in the line that names the run. A scratch session in OpenSTA 3.1.0 (``sta``, no LEF), with the driver library, the slow model, the read-back's top and ``stereo_rerender_func_slow.sdc`` at 1.25 GHz, gave ``vout_data[20]`` +142.92 ps and ``gfx_plane_out[4]`` +38.12 ps of setup, against +142.9 and +38.1 ps in the read-back and +143.5 and +38.4 ps in sign-off. That session was not kept.

Video outputs
-------------

Run 10 found at 909 ps that the flow times the video outputs up to 58.6 ps more strictly than sign-off, and release 1.5 had not measured it again at 800 ps. ``make video-outputs`` repeats the flow's final report session in the layout tool and stops unless it gives the report's worst slacks (38.363 and 10.242 ps against the report's 38.4 and 10.2 ps). ``video-outputs-bad`` stopped it on a report moved by 10 ps, as it should. Worst ``vout_*`` slack in ps, sign-off's figure being the worst of the ``vout_*`` groups:

====== ===== ========================== ================ =============== ======================= ======================
Corner Check Flow (800 ps)              Run 46, 1.25 GHz Run 47, 1.1 GHz Flow stricter, 1.25 GHz Flow stricter, 1.1 GHz
====== ===== ========================== ================ =============== ======================= ======================
SS     setup +129.0 (``vout_data[20]``) +143.5           +203.5          14.5                    14.5
SS     hold  +97.2 (``vout_data[1]``)   +124.7           +124.7          27.5                    27.5
FF     setup +245.4 (``vout_data[6]``)  +256.7           +316.7          11.3                    11.3
FF     hold  +58.3 (``vout_data[1]``)   +71.5            +71.5           13.2                    13.2
====== ===== ========================== ================ =============== ======================= ======================

At 1.1 GHz sign-off's setup slack holds another 60.0 ps (109 ps of period less 49 ps of output budget), which the target takes off before the last column. The flow is still the stricter side at every corner, by 11.3 to 27.5 ps, which errs on the safe side. The flow's reference register is ``u_cost_store.g_station[3].u_station.read_data[99]`` (385.4 and 444.1 ps early and late at SS, 263.8 and 301.9 ps at FF), not sign-off's ``u_reverse.cost_current[191]``, and its early and late arrivals lie 58.7 ps apart at SS. How the difference divides between the reference register and the two timers' handling of the reference's clock path was not traced.

Sign-off runs one after the other
---------------------------------

``make signoff`` and ``make release`` now run the two configurations one after the other with ``SIGNOFF_JOBS`` (8) each, and ``SIGNOFF_SIDE_BY_SIDE=1`` keeps the staggered mode. Each call writes ``build/signoff_GRADE.DATE-TIME.log`` and stops before starting anything while another call holds the same folders. ``make -n signoff``, ``make -n release`` and both with ``SIGNOFF_SIDE_BY_SIDE=1`` gave the expected command lines. Two lock-only calls into a scratch folder (``signoff run ... --only lock``), one after the other and then side by side 15 s apart, each wrote one log per configuration with PASS on the lock. ``make signoff-runs-bad`` started a second call while the first waited between its runs, and the second stopped with ``Another sign-off run is using build/signoff_runs_bad/signoff_1250; nothing started`` and no log.

Not run
-------

- a full ``make signoff`` or ``make release`` with the new order, so neither the run time of two runs one after the other nor their memory was measured; ``make signoff`` now writes the views after the runs, and that order was run only step by step as above
- the hand-off constraints in a top-level tool other than OpenROAD and OpenSTA
