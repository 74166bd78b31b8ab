Verification
============

The engine is verified against a bit-exact reference model (``model/sre_model.py``) by one self-checking testbench (``tb/stereo_rerender_tb.sv``), written from the specification and the interface document. The model writes each run's stimulus and expected output into ``tests/cases/NAME/``, and the bench compares every output beat with it, cycle by cycle.

Test vectors
------------

Both files of a run are read with ``$readmemh``, one 128-bit word per line, after a comment line that names the generator. Cycle c is the c-th rising edge after the bench releases its initial reset, and a value is at cycle c when the design samples it (inputs) or the bench samples it (outputs) at that edge.

``stimulus.hex`` has one entry per line in ascending cycle:

========== ==================================================================
Bits       Field
========== ==================================================================
[95:64]    cycle
[63:60]    kind: 1 beat, 2 reset (``rst_n`` low for data[31:0] cycles), 15 end
[47:44]    ``vin_config``, ``vin_line_end``, ``vin_line_start``, ``vin_frame_start``
[39:0]     ``vin_data``, or the reset length
========== ==================================================================

``expected.hex`` has one entry per output beat in ascending output cycle:

========== ==================================================================
Bits       Field
========== ==================================================================
[127:96]   cycle of the input beat that this beat replaces
[95:64]    output cycle
[63:60]    kind: 1 beat, 3 beat whose data is not specified, 15 end marker
[47:44]    ``vout_config``, ``vout_line_end``, ``vout_line_start``, ``vout_frame_start``
[39:0]     ``vout_data``
========== ==================================================================

All other bits are 0. Between beats the bench drives ``vin_valid`` and the other inputs to 0. The bench fails on a missing, extra or late beat, on a flag or data mismatch, on any ``vout_*`` bit other than ``vout_valid`` that is 1 without a beat, on an output cycle that is not the input cycle plus D, and on ``gfx_plane_out`` differing from ``gfx_plane_in``.

Runs
----

============== ================================================================================
Run            Purpose
============== ================================================================================
``workload``   sustained 1080p60 cadence, full rows, measured line period and latency
``frames``     short frames at baseline codes 0, 64 and 128, foreground bar, frame ends after
               both line periods
``spacing``    all-7, all-8 and mixed beat spacing, a 9-cycle and a long gap
``overflow``   timestamp FIFO overflow and configuration beats in blanking
``config``     out-of-range penalties, a packet in mid-frame, a packet before the first frame
``reset``      reset in mid-traffic, a frame start in the first cycle after reset
``occlusion``  occlusions at the left border, runs over 64 pixels, a foreground edge
``subpixel``   small disparities at even and odd pixels
``late``       a late row, and a slowest row followed three rows later by a fastest one
``edges``      the smallest width, one-row and two-row frames
============== ================================================================================

The workload run prints ``FIGURE line_cycles N``, the shortest line period of its stimulus when every beat matched, and ``FIGURE latency_cycles N``, the latency measured on every beat.

Coverage and mutants
--------------------

The sign-off command measures coverage and draws mutants over all ten runs. In run 08 the runs reach 99.1% of the RTL's lines and 98.6% of its branches, and catch 28 of 30 drawn mutants and 20 of 20 in control logic. Two mutants survive, and no test can catch either, for these reasons:

* ``u_forward.path_minimum[6]`` stuck at 0 (``forward_path.sv``, the subtraction of M(x-1)). M(x) never exceeds 16: at the disparity that gave M(x-1), A(x,d) - M(x-1) is 0, so L(x,d) = C(x,d) <= 16. Bits 5 to 7 of the minimum are therefore always 0.
* Bit 2 of the reset value of the input unit's schedule count (``video_input.sv``). The count saturates at 16,383 after reset and nothing reads it until the first line tick reloads it, so a reset value of 16,379 only shortens the climb to saturation.

The sign-off command's own proof did not decide either within its time limit, so they stand as survivors.

Other benches
-------------

``tests/cost_store_tb.sv`` writes every bank through the stations and reads it back, and prints the read latency of each of the 15 banks (4 cycles for each). ``tests/reset_xcheck_tb.sv`` runs the design from unknown state in a four-state simulator, applies a reset in mid-run, and checks that no control output is unknown afterwards, on the RTL and on the synthesized netlist. ``tests/scan_shift_tb.sv`` shifts a pattern through all 16 chains of the stitched netlist. ``tests/model_selftest.py`` checks the model against worked values and fails on each of six planted faults.
