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
[63:60]    kind: 1 beat, 3 beat whose data is not specified, 4 beat whose pixel
           values are free, 5 loose beat, 15 end marker
[47:44]    ``vout_config``, ``vout_line_end``, ``vout_line_start``, ``vout_frame_start``
[39:0]     ``vout_data``
========== ==================================================================

All other bits are 0. Between beats the bench drives ``vin_valid`` and the other inputs to 0. The bench fails on a missing, extra or late beat, on a flag or data mismatch, on any ``vout_*`` bit other than ``vout_valid`` that is 1 without a beat, on an output cycle that is not the input cycle plus D, and on ``gfx_plane_out`` differing from ``gfx_plane_in``.

The bench takes D of each beat from the line period setting, which it decodes itself from the stimulus and not from the expected file (Specification, Line period setting). It walks the stimulus through the input rules of Interface, Input beats, limits each schedule packet's L and E, makes the pending setting active at each taken frame-start beat, and returns both copies to L = 16,300 and E = 0 at each reset. Every expected beat must name a beat that these rules take, its output cycle must be its input cycle plus 3L + 300 of the setting that was active when it was taken, and the beat must leave at that cycle. D must also be below four line periods of the beat's frame, taking the shortest period between two line starts of that frame. The bench prints each packet and each frame start as it decodes them:

.. code-block:: text

   setting: schedule packet at input cycle 72888, L 16400 E 300 taken as L 16400 E 100
   setting: frame 2 starts at input cycle 136368 with L 16400, E 100, D 49500

A run can name several cases, separated by commas (``+test=config,setting_change,setting_limits``). They run one after another, each from a reset of 16 cycles with its cycle count restarted, and the run passes only when every case passed. At the end of each case the bench prints the counts of missing beats, beats with other data or sideband bits, and unexpected beats, with the cycle of the first error:

.. code-block:: text

   beats: 7676 missing, 1713 with other data or sideband bits, 0 unexpected; first error at cycle 72755

Output codes and cut-off rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench also checks the codes of every pixel beat that leaves. Each 10-bit component, luma and chroma of view 0 in ``vout_data[19:0]`` and of view 1 in ``vout_data[39:20]``, must lie within the display link's video codes 4 to 1,019 (Interface, Output beats). The check covers the beats of kind 3 as well, whose data the comparison otherwise checks only for unknown bits. Configuration beats carry forwarded data, so they are compared and not range-checked. An unknown component is left to the comparison and the unknown check, which already fail on it. Every component outside the codes counts as one error, and the first 10 are printed under a report limit of their own, so that they show beside the comparison's errors on the same beats:

.. code-block:: text

   ERROR: cycle 329968: pixel beat of input cycle 280768, view 0 luma 0 outside 4 to 1019

The filler beats of a row that the next tick cuts off are specified, and the model writes them as kind 1 with black in both views, so the comparison checks them beat by beat. The vectors do not mark them, and the bench finds them by the rule of Specification, Cut-off rows. It lists the line ticks from the expected line starts, the timer's ticks 16,300 cycles after the previous tick, and the resets, which stop the timer 3 edges after ``rst_n`` is first sampled low. The fourth tick after a row's own is T, and pixel x of the row is a filler when x is 4 or more and pixel x-4 leaves after edge T+3. A row whose period holds a reset is skipped. A line start that never leaves (timestamp FIFO overflow, reset) is missed, which can only move T later, so an issued pixel is never counted as a filler. The count fails no run.

After its end line each run prints both counts, here those of ``late``:

.. code-block:: text

   range: 17472 pixel beats checked, 3847 of them unspecified, 0 components outside 4 to 1019 (0 in unspecified beats)
   cut-off: 41 filler beats of 2 cut-off rows compared, 41 of them expected black

``signoff run signoff/stereo_rerender.toml --only lock,design,bench -j 4 --out build/signoff/bench`` on commit 0b15e42 passed all twelve runs with 12.1 s of simulation (``rtl_simulation_s``) of the 40 s allowed:

============== ============= =========== ==================== ===============
Run            Pixel beats   Of them     Components outside   Filler beats
               checked       unspecified 4 to 1,019           compared
============== ============= =========== ==================== ===============
``workload``   9,600         0           0                    0
``frames``     576           0           0                    0
``spacing``    480           0           0                    0
``overflow``   603           219         0                    0
``config``     448           0           0                    0
``reset``      410           0           0                    0
``occlusion``  2,304         0           0                    0
``subpixel``   384           0           0                    0
``late``       17,472        3,847       0                    41 in 2 rows, all black
``edges``      94            0           0                    0
``lowbits``    288           0           0                    0
``limits``     6,912         96          0                    0
============== ============= =========== ==================== ===============

On release 1.6's RTL, ``signoff run signoff/stereo_rerender.toml --only lock,design,bench -j 4 --out build/signoff/bench`` passed all twelve runs, with the nine cases of the line period setting among them, in 38.2 s of simulation of the 40 s allowed (37.1 s on commit f0566d2, before ``setting_late``). The longest runs are those with a raster case, 4.2 to 5.2 s each, and ``config,setting_change,setting_limits`` takes 3.7 s. ``make function THREADS=4`` on commit 120e60d, before ``setting_late``, passed with 99.6% of the RTL's lines (1,729 of 1,736) and 99.4% of its branches (715 of 719), and 28 of 30 drawn mutants and 20 of 20 in control logic caught, with the two survivors of Coverage and mutants. It took 6 min 57 s, against 5 min 42 s for release 1.5 (commit bcecaf1) on the same machine, because every mutant repeats the longer runs.

The 41 beats that the bench counts in ``late`` are the model's 41 filler beats, one for one. This was compared once by hand, with a copy of the bench that printed each marked beat, and no target repeats it.

``make function THREADS=4`` passed on the same commit, with 99.6% of the RTL's lines (1,682 of 1,689) and 99.4% of its branches (685 of 689), and 28 of 30 drawn mutants and 20 of 20 in control logic caught. The sign-off command's netlist runs (gatesim) were not made with these checks, because the netlists were not built.

The three faults ``tests/faults/NAME.patch`` show the checks failing. Each patches ``rtl/view_synthesis.sv``, and the sign-off command's faults check plants it in a copy of the project and requires the bench to fail. ``signoff run signoff/stereo_rerender.toml --only lock,design,bench,faults -j 4 --out build/signoff/faults`` on commit 0b15e42 caught all three. The errors of a run count one for each mismatched beat and one for each component out of range:

========================== ================================== ============== ========== ==============================
Fault                      Change                             Failing runs   Errors     Components outside 4 to 1,019
                                                                                        (in unspecified beats)
========================== ================================== ============== ========== ==============================
``filler_zero``            fillers leave as 0, as in          ``late``       205        164 (0)
                           release 1.2
``pass_through_unlimited`` stage g passes the raw input       ``late``,      181, 360   91 (0), 265 (0)
                           codes of the row before a late     ``limits``
                           row
``samples_full_range``     stage g limits the interpolated    all twelve     95 in      59 (28) in ``late``,
                           samples to 0 to 1,023, as in                      ``late``,  11,743 (185) in ``limits``,
                           release 1.1                                       17,508 in  16 (4) in ``overflow``
                                                                             ``limits``
========================== ================================== ============== ========== ==============================

With ``filler_zero``, ``late`` prints ``cut-off: 41 filler beats of 2 cut-off rows compared``, and its 41 mismatched beats are these fillers, each with four components at 0:

.. code-block:: text

   ERROR: cycle 329968: beat of input cycle 280768
     expected config 0 frame_start 0 line_start 0 line_end 0 data 8004080040
     seen     config 0 frame_start 0 line_start 0 line_end 0 data 0000000000
   ERROR: cycle 329968: pixel beat of input cycle 280768, view 0 luma 0 outside 4 to 1019

With ``samples_full_range``, the components out of range in unspecified beats are seen by the range check alone, for example ``ERROR: cycle 315136: unspecified beat of input cycle 265936, view 1 luma 1023 outside 4 to 1019`` in ``late``.

Before release 1.3's function was in the RTL, the range check was run by hand on release 1.2's RTL with a frame of four rows of 1,920 pixels whose row 2 closes its last word 250 cycles late, written into the build folder with the case generator's classes. No committed case cut off a row then. The next tick cut off the last 2 pixels, which the model left unspecified, and the run failed on their 8 components at 0, 2 of 1,920 unspecified beats. The stimulus is not part of the project, because the ``late`` case now holds cut-off rows.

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
``late``       a late row, a slowest row followed three rows later by a fastest one, and two
               full rows that the next tick cuts off, one at a real and one at an internal tick
``edges``      the smallest width, one-row and two-row frames
``lowbits``    a background at 32.5 pixels, so most winners fall on 32 and 33 and the fit reads
               S(x,32), whose forward cost is the lowest byte of cost store word 1
``limits``     the sample limit of release 1.2 (Model and cases, below): sharp edges between 4
               and 1,019, so that samples pass both limits in both views and in blends, a late
               row after a row with reserved codes, samples that land on 1 to 3 and 1,020 to
               1,022, and pixels whose threshold test the limit turns
``late_short`` the ``short`` case, whose first frame after power-up has a short row with left-out
               words that no row has written, then the whole ``late`` case 27 lines later
               (The ``short`` case, below)
============== ================================================================================

Seven of the runs carry cases of the line period setting after their own case, in the same run: ``spacing`` the short 1080p60 raster at 1.1 GHz, ``subpixel`` the short 1080p50 raster at 1.1 GHz, ``edges`` the short 1080p60 raster at 1.25 GHz, ``lowbits`` the short 1080p50 raster at 1.25 GHz, ``config`` ``setting_change`` and ``setting_limits``, and ``reset`` ``setting_reset``. A short raster case (``raster_short_*``) is one frame of two full-width rows of its raster after the schedule packet. The full raster cases, with their 45 blank lines and second frame, ``setting_late``, ``short_internal_later``, ``setting_extremes`` and ``setting_cut`` run with the simulator in ``make four-state-setting`` and ``make mutants-setting`` and in CI, and not in the sign-off bench, because sign-off repeats each of its runs from four starts on two netlists, and the full raster cases took the twelve runs from 3.6 to 9.3 million cycles (run 52). The sign-off design check allows at most twelve runs, and a thirteenth failed it (``bench/runs: 13 runs (at most 12)``). The cases of the setting's review (Cases of the setting's review, below) are not in the sign-off bench either. They run with the simulator only, the six shorter ones in ``make four-state-setting`` and CI, and the full 1080p59.94 rasters in ``make four-state-raster-5994``. The first case of each run is the case that the run had before, from the same reset, so it gives the same beats. ``workload`` stays alone and at the reset setting, because its figures are the sustained line period of 16,296 cycles and D = 49,200.

Both design files run ``late_short`` in place of ``late``, because the sign-off bench takes at most twelve runs and an extra bench does not count at a release. ``late_short`` carries every frame of ``late``, so the twelve runs still reach every beat that release 1.3's reached. In release 1.4 only the patched copy's design file ran ``late_short``, and ``design.json`` kept ``late`` up to release 1.5.

``design.json`` clocks the bench at 0.909 ns for the 1.1 GHz grade. ``designs/stereo_rerender_1250.json`` is the same design with the same twelve runs at 0.8 ns for the 1.25 GHz grade, and the sign-off command hands every run the period of its design file's clock. ``make function`` runs the lock, design, bench, coverage and mutant checks on the 1.1 GHz configuration (``signoff/stereo_rerender.toml``), and ``make function-1250`` runs lock, design and bench on ``signoff/stereo_rerender_1250.toml``. No run record gives their figures on release 1.5's RTL yet, so the figures in this document are those of earlier releases.

The workload run prints ``FIGURE line_cycles N``, the shortest line period of its stimulus when every beat matched, and ``FIGURE latency_cycles N``, the latency measured on every beat.

Coverage and mutants
--------------------

The sign-off command measures coverage and draws mutants over all the runs. In run 22, on the RTL of release 1.1 and with all eleven runs, they reach 99.1% of the RTL's lines and 98.7% of its branches, and catch 28 of 30 drawn mutants and 20 of 20 in control logic. In run 11, on release 1.0's RTL and before ``lowbits`` was added, the figures were 99.1%, 98.6%, 28 of 30 and 20 of 20. Two mutants survive, and no test can catch either, for these reasons:

* ``u_forward.path_minimum[6]`` stuck at 0 (``forward_path.sv``, the subtraction of M(x-1)). M(x) never exceeds 16: at the disparity that gave M(x-1), A(x,d) - M(x-1) is 0, so L(x,d) = C(x,d) <= 16. Bits 5 to 7 of the minimum are therefore always 0.
* Bit 2 of the reset value of the input unit's schedule count (``video_input.sv``). The count saturates at 16,383 after reset (32,767 from release 1.6, whose count has 15 bits), and nothing acts on it until the first line tick reloads it. Its readers (census, pass schedule, forward and reverse paths) compare it with counts below 512 or use its low bits inside passes, and no pass starts before the first tick. This reason was read from the RTL and not proved. A reset value of 16,379 (32,763 in release 1.6) therefore only shortens the climb to saturation. This was read from the RTL again for release 1.6, whose release runs (run 57) report the same two survivors.

The sign-off command's own proof did not decide either within its time limit, so they stand as survivors.

On release 1.8 the sign-off command's draw left three of its 30 mutants alive, and the last section of ``tests/mutants_setting.txt`` lists all three, so every run of ``make mutants-setting`` plants them. ``path_minimum_bit6`` and ``input_count_reset`` are the two survivors above and are accepted with the same reasons, and a monitor of ``path_minimum`` on 20 runs (the twelve sign-off runs among them) never saw it above 16. The third, ``flush_data_inverted``, inverts ``write_now`` in the line store's flush flag and is caught by ``line_end_missing``, because the part word of the row without a line end then takes the pixels and gap code of slot 0 from the next row's first beat, and the output side misses pixels at their output time.

On release 1.9 the draw left four of its 30 mutants alive (run 81, 1.25 GHz run). Three are release 1.8's. The fourth holds bit 3 of ``head_wait`` at 1 where ``output_timing`` sets ``due_late``, so every event that leaves counts as late and late mode follows the first event of any frame. The sign-off bench's runs hold no code-less pixel, so nothing shows it there. ``tests/mutants_setting.txt`` lists it as ``due_late_always``, and ``late_tail`` catches it at row 2's line start, because the far-late row's code-less filler then waits for the 9-cycle bound. The control draw left one of 20 alive, ``rst_n`` of ``u_output`` held high for the waiting rows' numbers, as on release 1.8.

On release 1.2's patched RTL, with its twelve runs, sign-off run 28 measured 99.1% of lines and 98.7% of branches and caught 28 of 30 drawn mutants and 20 of 20 in control logic. The same two mutants survive, for the same reasons. On release 1.3's RTL, with its twelve runs and the bench's range and cut-off checks, sign-off run 33 measured 99.6% of lines (1,682 of 1,689) and 99.4% of branches (685 of 689), and caught 28 of 30 drawn mutants and 20 of 20 in control logic, with the same two survivors.

With ``lowbits`` added, ``signoff run signoff/stereo_rerender.toml --only bench,coverage`` passed all eleven runs at the same 99.1% of lines and 98.6% of branches. ``lowbits`` also passed on the synthesized and the final netlist from the four starts of the sign-off command's netlist check (three random and all ones). These eight runs were made by hand with the netlist benches that the full sign-off run in ``build/signoff_full/gatesim/`` had built, as its ``.cmd`` files give them but with ``+test=lowbits``, and took 20 s each on the synthesized and 74 s each on the final netlist. Run 22 drew the mutants again with ``lowbits`` among the runs.

Other benches
-------------

``tests/cost_store_tb.sv`` writes every bank through the stations and reads it back, and prints the read latency of each of the 15 banks (4 cycles for each). ``tests/reset_xcheck_tb.sv`` runs the design from unknown state in a four-state simulator, applies a reset in mid-run, and checks that no control output is unknown afterwards, on the RTL and on the synthesized netlist. ``tests/scan_shift_tb.sv`` shifts a pattern through all 16 chains of the stitched netlist. ``tests/model_selftest.py`` checks the model against worked values and fails on each of ten planted faults (Model self-test, below).

Bank read latency in the whole design
-------------------------------------

``make bank-latency`` runs the whole RTL under the top bench with its ``frames`` stimulus, inside a wrapper (``tests/bank_latency_tb.sv``) that watches every cost store read. A read starts in the cycle in which the reverse path (``u_reverse``) drives ``rev_rd_valid`` with its bank and address, and ends at the edge at which the reverse path captures ``rev_rd_data`` with ``rev_rd_data_valid``. Captures are paired with reads in launch order. Every read must take 4 cycles (Specification, Cost store read latency), and every captured word must equal the last word that the forward path wrote to that bank and address. The top bench checks every output beat as in its own runs, including the constant latency of 49,200 cycles.

The run prints one line per bank, a line on the bench, and ``BANK LATENCY PASS`` last. It fails with a ``FAIL:`` line, ``BANK LATENCY FAIL`` and a nonzero exit when a bank is never read, a read takes other than 4 cycles, the banks differ, a captured word is wrong, a read is never captured, or the top bench fails. The log is ``build/verify/bank_latency/frames.log``. ``make bank-latency-bad`` runs the same on a copy of the cost store in which the reads of bank 9 pass one more register stage (``tests/bank_latency_slow_bank.sed``), and succeeds only when the run fails with ``FAIL: bank 9 reads take 5 cycles, not 4``.

The wrapper reaches into the design by hierarchical names, so it runs on the RTL only and is kept out of the sign-off command's bench runs, which also run on the netlists. ``make ci`` runs it and its bad case beside the cost store bench. On the RTL of commit c199e6f (unchanged up to a9e786b), the run gave, in about 2 seconds:

.. code-block:: text

   bank  0: latency 4 cycles, 96 reads
   bank  1: latency 4 cycles, 96 reads
   bank  2: latency 4 cycles, 96 reads
   bank  3: latency 4 cycles, 72 reads
   bank  4: latency 4 cycles, 72 reads
   bank  5: latency 4 cycles, 72 reads
   bank  6: latency 4 cycles, 72 reads
   bank  7: latency 4 cycles, 72 reads
   bank  8: latency 4 cycles, 72 reads
   bank  9: latency 4 cycles, 72 reads
   bank 10: latency 4 cycles, 72 reads
   bank 11: latency 4 cycles, 72 reads
   bank 12: latency 4 cycles, 72 reads
   bank 13: latency 4 cycles, 72 reads
   bank 14: latency 4 cycles, 72 reads
   reads: 1152 captured, 1152 compared with the word written, 0 in flight at the end
   end-to-end latency 49200 cycles on all 579 beats, top bench passed
   BANK LATENCY PASS

Banks 0 to 2 get more reads because the rows of the ``frames`` run are 48 pixels wide.

Known weaknesses of this run:

- Only the ``frames`` stimulus runs in a target. The ``reset``, ``spacing``, ``overflow``, ``edges`` and ``workload`` stimuli were run through the wrapper by hand once, and all passed, but no target repeats them.
- The top bench alone passes on ``frames`` with bit 0 of the read data of banks 8 to 11 flipped. The next section covers this fault.
- Reads of never-written locations are counted but not compared (none occurred).

Flipped read bit
----------------

``make bank-latency-flip-bad`` plants a fault in a copy of the cost station (``tests/bank_latency_flip_bit.sed``). The station of banks 8 to 11 flips bit 0 of every word that it registers from its banks. All stations of four banks are the same module, so the copy finds its group in its own instance path, and the faulty station prints ``planted fault: read data bit 0 flipped in`` with that path once. The target stops with a ``FAIL:`` line when the sed finds no read data register in ``rtl/cost_station.sv``. It then runs the ``frames`` stimulus in the wrapper as ``make bank-latency`` does, and succeeds only when exactly one station was planted and the word comparison fails for banks 8, 9, 10 and 11 and no other.

Bit 0 of word 0 is the lowest bit of Lf(x,0), and bit 0 of word 1 that of Lf(x,32) (Specification, Forward path). Pixel p of an even row is read from bank p mod 15 and pixel p of an odd row from bank (W-1-p) mod 15 (Specification, Cost store), so 4 of every 15 pixels are read with the fault. The flip changes S(x,0) and S(x,32) of those pixels. The reverse path rebuilds the matching cost from the words it reads, so the flip also changes the rebuilt cost at those disparities and at the next pixel, whose rebuild reads them, and Lb through the recursion. The fit reads S around the winner exactly, so an output changes when the winner is at 1 or at 31 to 33 and the low bits decide k, or when the flip moves the winner.

``make bank-latency-lowbits-bad`` runs the ``lowbits`` stimulus on the same copy, and succeeds only when the top bench reports a mismatched beat and ``BENCH FAIL``. ``lowbits`` is one frame of three rows of 96 pixels with its background at 32.5 pixels, P1 = 4 and P2 = 24, and takes 0.6 s in the sign-off command's bench (all eleven runs 9.4 s of the 40 s allowed, ``signoff run signoff/stereo_rerender.toml --only bench``). ``make ci`` runs both targets after ``bank-latency-bad``, each in a few seconds.

On the RTL of commit c199e6f (unchanged up to 2e1b2e3), ``make bank-latency-flip-bad`` printed:

.. code-block:: text

   planted fault: read data bit 0 flipped in bank_latency_tb.bench.dut.u_cost_store.g_station[2].u_station
   cycle 379538: end, 579 beats seen of 579, 0 errors
   BENCH PASS
   ...
   reads: 1152 captured, 1152 compared with the word written, 0 in flight at the end
   FAIL: bank 8 captured another word than the one read in 72 of 72 reads
   FAIL: bank 9 captured another word than the one read in 72 of 72 reads
   FAIL: bank 10 captured another word than the one read in 72 of 72 reads
   FAIL: bank 11 captured another word than the one read in 72 of 72 reads
   end-to-end latency 49200 cycles on all 579 beats, top bench passed
   BANK LATENCY FAIL
   The word comparison caught the flipped bit in banks 8 to 11 as it should

and ``make bank-latency-lowbits-bad`` printed:

.. code-block:: text

   planted fault: read data bit 0 flipped in bank_latency_tb.bench.dut.u_cost_store.g_station[2].u_station
   cycle 102856: end, 289 beats seen of 289, 63 errors
   BENCH FAIL
   ...
   FAIL: bank 8 captured another word than the one read in 36 of 36 reads
   FAIL: bank 9 captured another word than the one read in 36 of 36 reads
   FAIL: bank 10 captured another word than the one read in 36 of 36 reads
   FAIL: bank 11 captured another word than the one read in 36 of 36 reads
   FAIL: the top bench did not pass, 63 errors, 289 of 289 beats seen
   BANK LATENCY FAIL
   ERROR: cycle 69622: beat of input cycle 20422
     expected config 0 frame_start 0 line_start 0 line_end 0 data 765c380d5e
     seen     config 0 frame_start 0 line_start 0 line_end 0 data 805cc80d5e
   The top bench rejected the flipped bit at the outputs as it should

On the design, ``lowbits`` passes in the sign-off command's bench, and in the wrapper (``make bank-latency BANK_LATENCY_PLUSARGS='+test=lowbits +period_ns=0.909'`` with ``BANK_LATENCY_DIR`` set to a folder of its own) with all 15 banks at 4 cycles, 576 reads compared and ``BANK LATENCY PASS``.

``make flip-bit-model CASE=NAME`` (``lowbits`` by default) runs ``tests/flip_bit_model.py``, which replays a committed stimulus through the model with the bit flipped where the reverse path reads it, and prints the output beats that change. It keeps the rebuilt cost to 5 bits as the reverse path does, so a rebuilt cost of -1 reads as 31. It does not keep the path terms to 8 bits, which such a cost overflows only with P2 above 224, and it marks those rows as not exact. Every run of the bench was also run through ``make bank-latency-lowbits-bad`` by hand, with ``BANK_LATENCY_LOWBITS_PLUSARGS`` set to the run's plusargs and ``BANK_LATENCY_DIR`` to a folder of its own. The errors that the top bench counted equal the model's changed beats on every run except ``config``, whose first frame has P2 = 239:

============== ======= ================================ ===============================
Run            Beats   Changed beats (model)            Top bench errors (simulator)
============== ======= ================================ ===============================
``workload``   9,601   23                               23
``frames``     579     0                                0, BENCH PASS
``spacing``    481     39                               39
``overflow``   616     13                               13
``config``     452     0 (3 rows not exact)             5
``reset``      411     0                                0, BENCH PASS
``occlusion``  2,306   216                              216
``subpixel``   386     2                                2
``late``       7,874   16                               16
``edges``      97      3                                3
``lowbits``    289     63                               63
============== ======= ================================ ===============================

The top bench therefore catches this fault on nine of its eleven runs. In ``frames`` the flip moves the left disparity of four pixels, all among the first 11 pixels of their rows, where the consistency check marks them occluded and the fill replaces them. No output beat of ``frames`` or ``reset`` changes.

Model and cases
---------------

Release 1.2 limited every interpolated sample, and the pass-through of the row before a late row, to 4 to 1,019 (Specification, sections View synthesis and Video timing and the input window). Its RTL, model and cases were patches on release 1.1, applied to a copy under ``build/eco/``. Release 1.3 holds that function in ``rtl/``, ``model/`` and ``tests/cases/``, and sends black for the pixels of a row that the next tick cuts off (Specification, section Cut-off rows), where release 1.2 sent 0 and left them unspecified. ``make cases-check`` and ``make model-test`` check the checkout's own model and cases.

Release 1.4 changed the RTL alone, to guard the row after a short row (Specification, Video timing and the input window). The change was ``eco/01_rtl_short_row.patch``, which ``make eco-src`` applied to a copy in ``build/eco/src/`` with a design file of its own. That copy, its design file and the ``eco-*`` targets stay in release 1.4's commit b8be646. Release 1.5 holds the guard in ``rtl/view_disparity.sv`` and changes the census (The review Q3 cases, below). The model needed no change for the guard, because it already leaves the row after a short row unspecified. The cases ``short`` and ``late_short`` are committed in ``tests/cases/``, where ``make cases-check`` checks them.

A short row counts as late by the words that it carries. When each of them ends within 250 cycles of its time, the model gives its cut-off pixels black and the row before it the input pair, and otherwise it leaves both rows unspecified. Before run 43 the model left a short row's fillers unspecified and gave the row before it the input pair in every case. Every case committed before ``short_cut`` came out unchanged.

The ``limits`` case
~~~~~~~~~~~~~~~~~~~

The case has four frames at B = 64:

======= ================== ============ ===========================================================
Frame   Rows               Thresholds   Contents
======= ================== ============ ===========================================================
0       2 of 1,920 pixels  32 and 32    runs at 4 and 1,019 with edges at fractional columns, one
                                        plane at 10.25 pixels
1       4 of 96 pixels     32 and 32    the same, with codes 0 to 5 and 1,018 to 1,023 in row 1
                                        and the last word of row 2 250 cycles late
2       3 of 384 pixels    32 and 32    runs of 7 to 10 codes at 4 and 1,019 with one other code
                                        in the middle of each run, one plane at 10 pixels
3       4 of 384 pixels    1 and 1      the same runs with two other codes in each, and other
                                        codes in the right eye, one plane at 10 pixels
======= ================== ============ ===========================================================

Row 1 of frame 1 leaves through the pass-through. Its census reads the late row's last word (ring word 847, running row 9) 173 cycles before the late row writes it, and frame 0 has filled that word. Without frame 0 no row has written it. In release 1.2 a four-state run of that variant lost row 1 and every later row, with 3,062 errors in 3,074 beats, while two-state runs passed from every start (run 31). The unknown word reached the occlusion fill's test for a kept pixel in ``view_disparity``, each ``if`` on it took the ``else`` branch, and the fill stalled on row 1's first group, so no pixel of row 1 reached output timing and the stream never got back into step. Release 1.3 loads a pass-through row's disparity groups as zeros (Specification, Video timing and the input window). ``make four-state-limits`` writes the variant with ``model/make_cases.py --without-first-frame`` into ``build/verify/four_state/`` and requires it to pass with every beat in four states and in two states from all zeros, all ones and three random starts. It failed on release 1.2's RTL before the fix. ``make four-state-limits-bad`` runs it on a copy of ``view_disparity`` without the pass-through guard and sees it fail.

Between 4 and 1,019, every overshoot of the taps is 11 codes or more, so frames 0 and 1 give samples of 0 and 1,023 before the limit but never 1 to 3 or 1,020 to 1,022. Frames 2 and 3 add these. At a disparity of exactly 10 pixels both eyes sample the same point of the scene at the same phase, which is 8 for luma and 4 (view 0) or 12 (view 1) for chroma. The matcher gives 10 pixels to about three pixels in four of these frames, and the quarter-pixel fit moves most of the rest by a quarter pixel, so they sample at other phases.

In frame 2, the code in the middle of each run is an outer tap of the samples on both sides of it, whose other three taps are at the run's level. The generator works it out from the model's coefficient table so that these samples land on 3, 2 and 1 in turn in runs at 4, and on 1,020, 1,021 and 1,022 in runs at 1,019. For luma, 21 beside three codes at 4 gives (-16 x 21 + 272 x 4 + 128) >> 8 = 3. Both eyes carry the same scene, so a normal pixel blends two equal samples, and its output is the limited sample.

Frame 3 turns the threshold test at threshold code 1 (test value 4). Two codes of 24 or 1,003 on the outer taps of two codes at 4 or 1,019 give left-eye samples of 2 and 1,021. The right eye takes 7, 10, 1,014 and 1,016 in place of 4, 24, 1,003 and 1,019 and gives 7 and 1,016. Release 1.1 finds the eyes 5 apart and takes the nearer eye, while release 1.2 finds the limited samples 3 apart and blends. The blend differs from the nearer eye's limited sample (at the top, 1,018 against 1,019 in view 0 and 1,017 against 1,016 in view 1), so an RTL that limits after the choice, or tests the distance of unlimited samples, fails. The right eye's codes keep the order of the left eye's, so both eyes give the same census words. Even rows carry these codes in luma over chroma at 512, and odd rows in chroma over plain luma runs, so that only one component's test turns.

The case generator prints what the case reaches over the rendered rows of all four frames. A sample counts when the output pixel uses it, and a blended component counts when one of its samples was limited. A flip counts when release 1.1's samples fail the threshold test of one component and pass that of the other, the limited samples pass both, and the blend differs from the nearer eye's limited pixel. The figures are those that ``python3 model/make_cases.py`` printed on commit 5def970 with release 1.2's four patches, and they are the same on commit eab219f:

=================================== ========== ==========
Count                               View 0     View 1
=================================== ========== ==========
Pixels rendered                     6,720      6,720
Luma samples raised to 4            2,660      2,613
Luma samples lowered to 1,019       2,661      2,610
Chroma samples raised to 4          2,497      2,509
Chroma samples lowered to 1,019     2,571      2,522
Blended pixels                      4,844      4,745
Blended components at 4             2,358      2,329
Blended components at 1,019         2,415      2,314
Luma flips                          87         87
Chroma flips                        84         83
=================================== ========== ==========

Used samples at 1, 2, 3, 1,020, 1,021 and 1,022 before the limit, in that order:

=============== ========================== ==========================
Samples         View 0                     View 1
=============== ========================== ==========================
Left luma       46/90/63/74/92/42          45/91/63/73/91/42
Left chroma     17/104/53/59/100/19        20/98/52/70/94/19
Right luma      23/70/42/44/49/42          46/48/42/44/48/46
Right chroma    18/61/50/50/66/18          26/67/40/44/62/31
=============== ========================== ==========================

All of them come from frames 2 and 3. The left eye has more samples at 2 and 1,021 because frame 3 adds its own. Of the 384 components of the pass-through row, 124 are raised to 4 and 141 lowered to 1,019. The row carries each of the codes 0 to 5 and 1,018 to 1,023 in luma, in Cb (even columns) and in Cr (odd columns) of both eyes.

The ``short`` case
~~~~~~~~~~~~~~~~~~

The case has two frames of 96-pixel rows at B = 64. Row 2 of frame 0 carries 45 beats, so 8 of the frame's 16 words, and closes with ``vin_line_end``. The running rows of frame 0 are 1 to 5, so row 2 is running row 3, whose left-out words 8 to 15 are ring words 968 to 975, and no row writes them before the end of the run. The census of row 1 reads them as its row below, and that of row 3 as its row above. The model gives each row the outcome of Specification, Video timing and the input window:

======= ====== ======= =================================
Frame   Row    Beats   Outcome
======= ====== ======= =================================
0       0      96      rendered
0       1      96      input pair limited to 4 to 1,019
0       2      45      not specified (the short row)
0       3      96      not specified (after the short row)
0       4      96      rendered
1       0-2    96      rendered
======= ====== ======= =================================

No row is cut off, so the case has no filler beats. It has 718 output beats, 141 of them not specified, and ends at cycle 249,523. The standalone case serves the four-state targets below.

The release 1.4 bench carries the case inside ``late_short``, whose stimulus is that of ``short``, then that of ``late`` with every entry 440,000 cycles later. The late part starts at line 27, a whole cadence period of 27 lines on, so every arrival keeps its place on the 1080p60 cadence, and 14 blank lines separate the parts. The short row stays in the first frame after power-up, so its left-out words are still unwritten when the row after it reads them. No reset goes between the parts, because the model takes a reset as the end of the frame before it and would leave the last row of ``short`` unspecified. The internal ticks that run after the short part's last row stop at the late part's first line start, which restarts the line timer, so they do not reach the late part.

When the generator writes ``late_short``, it runs the model on ``short`` and ``late`` alone and requires each part to give its case's row outcomes, output beats and filler count, with cycles taken from the part's start:

============ =============== ============= ======================================================
Part         Output beats    Filler beats  Row outcomes by frame
============ =============== ============= ======================================================
``short``    718             0             as ``short``, above
``late``     17,475          41            rendered 4; rendered, input, open, rendered; open,
                                           rendered, rendered, input, open
============ =============== ============= ======================================================

The case has 18,193 output beats, 3,988 of them not specified, and ends at cycle 835,385. ``make late-short-bad`` builds it with the late part at line 13, one line after the short part's last row, and sees the comparison fail on both parts' outcomes and on the cadence period.

The bad cases of the short-row checks run on a view side without release 1.4's guard. Each is a copy of ``rtl/view_disparity.sv`` that sed writes into the build folder, in which the ``late`` register takes the late flag of the row's tag alone, as in release 1.3. A target stops when the sed finds no guard to take out.

======================================== ==============================================================
Target                                   Succeeds when
======================================== ==============================================================
``make four-state-short-row``            the case passes with every beat in four states, and in two
                                         states from all zeros, all ones and random starts 1 to 3, on
                                         the RTL that ``RTL`` names (``rtl/`` by default)
``make four-state-short-row-bad``        that target fails on the unguarded view side in four states
                                         alone, with all five two-state runs passing
``make four-state-bench``                every run of ``design.json`` passes in four states on ``rtl/``
``make four-state-bench-bad``            the same runs on the unguarded view side fail in
                                         ``late_short`` alone
======================================== ==============================================================

``make ci`` runs all four and ``make late-short-bad``, and ``make signoff`` runs ``four-state-short-row``. In release 1.4 the same checks ran on the patched copy, and their bad cases on release 1.3's RTL. In run 37, release 1.3's RTL lost the row after the short row and every later row in four states (``short``: 243 of 718 beats seen, 499 errors; ``late_short``: 2,090 of 18,193 seen), while the two-state runs passed. On the patched copy every check passed, and the guard took rows 2 and 3 of frame 0 and no row of the twelve other runs. The sign-off command's lock, design and bench checks on the release 1.4 configuration passed all twelve runs of the patched copy in two states, ``late_short`` with every beat and its 41 filler beats. In run 44, on release 1.5's RTL, the twelve runs passed in four states and ``short`` passed in four states and from every two-state start. The unguarded view side failed ``late_short`` alone and lost ``short`` in four states alone.

The review Q3 cases
~~~~~~~~~~~~~~~~~~~

Review Q3 asked whether release 1.4's guard misses a row that reads unwritten line store words in three kinds of frame. Each has a case of its own, built by the case generator from the first frame after power-up, where no row has written the line store yet, and followed by a frame of three full rows of 96 pixels that must leave correct. They are not among the twelve runs of the sign-off bench.

``short_cut`` has a frame of five rows of 1,920 pixels at B = 64. Row 1 carries 1,914 beats (319 of 320 words), with beat x (x of 1 or more) at 8x + k, late by 249 cycles. The internal tick after row 4 ends its view period, and beat 1,893 leaves one edge after the last edge that issues. A short row counts as late by the words that it carries, so its cut-off pixels are specified as for any row late by at most 250 cycles (Specification, Video timing and the input window). A cut-off short row needs a width of about 1,900, because only then can its last words be late enough and still within the limit.

``short_internal`` has a frame of five rows of 96 pixels, row 2 with 45 beats as in ``short``. Row 3 comes one cadence line late, 16,300 + 16,296 cycles after row 2, so the line timer ticks between them and every tick period stays within 16,296 to 16,300 cycles.

``wide`` has two frames of 96-pixel rows with wider rows: rows 1 and 2 of frame 0 carry 120 beats, and row 2 of frame 1 carries 144. Each wider row reads words of the row above or below it that no row has written.

======================= ========= =========== ====== ==========================================
Case                    Beats     Not         Filler Outcome
                                  specified   beats
======================= ========= =========== ====== ==========================================
``short_cut``           9,883     3,817       17     row 0 input pair, row 1 open except its 17
                                                     fillers, row 2 open, rows 3 and 4 and the
                                                     last frame rendered
``short_internal``      718       429         0      frame 0 open (a line period of 32,596
                                                     cycles), the last frame rendered
``wide``                1,154     864         0      frames 0 and 1 open (rows of 120 and 144
                                                     beats), the last frame rendered
======================= ========= =========== ====== ==========================================

Where a frame breaks the rules, the model leaves all its pixels unspecified. The bench still checks every beat of such a frame for its time (D after its input), its sideband bits and the range of its components, because the output timing holds for these tick periods and beat spacings, and it compares every pixel of the following frame.

==================================== ============================================================
Target                               Succeeds when
==================================== ============================================================
``make four-state-short-cut``,       the case passes with every beat in four states, and in two
``make four-state-short-internal``,  states from all zeros, all ones and random starts 1 to 3, on
``make four-state-wide``             the RTL that ``RTL`` names; each log must name its case and
                                     count all the case's beats
``make four-state-cases``            all three pass; it runs each of them and names those that fail
``make four-state-cases-bad``        ``four-state-short-cut`` fails on a view side without release
                                     1.4's guard in four states alone, with all five two-state runs
                                     passing
==================================== ============================================================

On release 1.4's RTL, ``short_cut`` and ``wide`` passed, and ``short_internal`` passed in two states but lost the row after the internal tick and every later row in four states, the last frame included (run 43). That row's census took the internal tick's ring slot, which no row has written, as its row above, and the guard does not take a row after a tick without a row. Release 1.5 changes the census so that a row after a tick without a row takes itself as its row above, as the first row of a frame does (Specification, Census). In a frame that meets the rules only the first row follows such a tick, so no specified output changes. Run 44 measured the change:

=================================== ============================== ==============================
Case                                Release 1.4's RTL (run 43)     Release 1.5's RTL (run 44)
=================================== ============================== ==============================
``short_internal``, four states     243 of 718 beats seen, 498     718 of 718, BENCH PASS
                                    errors, BENCH FAIL
``short_internal``, two states      BENCH PASS from all 5 starts   BENCH PASS from all 5 starts
``short_cut``, four states          9,883 of 9,883, BENCH PASS     9,883 of 9,883, BENCH PASS
``wide``, four states               1,154 of 1,154, BENCH PASS     1,154 of 1,154, BENCH PASS
``short_cut``, unguarded view side  fails in four states alone     fails in four states alone
=================================== ============================== ==============================

``make ci`` runs ``four-state-cases`` and ``four-state-cases-bad``, and ``make signoff`` runs ``four-state-cases``.

Cut-off rows
~~~~~~~~~~~~

Only a late row can be cut off by the next tick, and only at a width of about 1,900 or more, because its last beats must leave after that tick (Specification, section Cut-off rows). No run did so before release 1.3, so the ``late`` run gains a third frame of five rows of 1,920 pixels at B = 112. Rows 0 and 4 are late, with beat x (x of 1 or more) 8x + k cycles after the line start and every word late by the same amount. The generator chooses k so that beat 1,895 leaves at the boundary of the rule, where T is the tick that ends the row's view period:

===== ========== =================== ================================ =================== ============
Row   Late by    Tick that cuts it   Beat 1,895 leaves                Last pixel issued   Fillers
===== ========== =================== ================================ =================== ============
0     228        real (row 4)        at edge T+3, the last that       1,899               20
                                     issues
4     244        internal            at edge T+4, one after it        1,898               21
===== ========== =================== ================================ =================== ============

Rows 1 and 2 are rendered behind the fillers of row 0, and row 3 leaves as the input pair. The case generator prints the fillers of each case, and only ``late`` has any: 41 filler beats in 2 cut rows, so 41 black pixels in view 0 and 41 in view 1. The other eleven runs cut off no row. Outside the twelve runs, ``short_cut`` has 17 filler beats in its short row. A probe around the top bench counted the view side's filler issues in the simulator and found 41 in ``late`` and none in the other runs, and no other pixel beat left with 0 or black in view 0. With fillers at 0, as in release 1.2, the ``late`` run fails on exactly these 41 beats and passes on every other beat. These runs were made by hand on the RTL of commit eab219f, and with fillers at 0 on that of commit f3244c7, and no target repeats them.

The extension changes the ``late`` run from 7,874 beats (48 unspecified) to 17,475 beats (3,847 unspecified, the late rows' other pixels) and its last cycle from 232,871 to 395,385. The other eleven cases are unchanged.

Line period setting
~~~~~~~~~~~~~~~~~~~

Release 1.6 adds the line period setting (Specification, Line period setting). The model takes a schedule packet (a configuration beat with ``vin_line_end``) into a pending setting, limits L to 16,300 and up and E to min(E, 296, L - 16,300), and makes it active at the next taken frame-start beat. Every beat leaves 3L + 300 cycles after it was taken, with the L active then. The internal timer ticks every L of the active setting, a row is on time when word j ends by 48j + 640 + E, the outcomes of a late row hold to 48j + 890, a frame's line periods must be L - 4 or L - 3, and the next frame may start 5(L - 4) cycles after the last row of the one before. A frame that starts less than 7 cycles of output after the last beat taken at a larger D has unspecified times, and the generator refuses to write such a case. Every case committed before release 1.6 comes out byte for byte as before.

The raster cases run a 1080p source as the engine's clock sees it. Pixel x of line n arrives at floor((2,200n + x) r) cycles, with r = 200/27 at 1.1 GHz and 2,500/297 at 1.25 GHz (2,640 pixel clocks a line for 1080p50). Each case sends the raster's setting in a schedule packet and a configuration packet before the first frame, then two frames of 3 rows of 1,920 pixels, 45 blank lines apart:

======================== ================ ========== ======= ===== ======== =========== =========
Case                     Line periods     Beat gaps  L       E     D        Beats       Cycles
======================== ================ ========== ======= ===== ======== =========== =========
``raster_1080p60_1100``  16,296, 16,297   7, 8       16,300  0     49,200   11,522      898,589
``raster_1080p50_1100``  19,555, 19,556   7, 8       19,559  0     58,977   11,522      1,074,589
``raster_1080p60_1250``  18,518, 18,519   8, 9       18,522  224   55,866   11,522      1,020,527
``raster_1080p50_1250``  22,222, 22,223   8, 9       22,226  224   66,978   11,522      1,220,528
======================== ================ ========== ======= ===== ======== =========== =========

At 1.25 GHz the worst word of each row ends 202 cycles after 48j + 640, within the 224 of E. The other cases test the setting where it meets traffic:

============================== ========= ==================================================================
Case                           Beats     What it checks
============================== ========= ==================================================================
``setting_change``             3,461     a frame at the reset setting with a schedule packet (L = 19,559)
                                         between two beats of row 1, which ends no row, a later packet
                                         (L = 22,226, E = 224) one line period after the last row while its
                                         rows still drain, a frame on 22,222-cycle lines whose rows 1 and 2
                                         end their worst word 224 and 120 cycles after 48j + 640, and a
                                         packet back to the reset setting in its blanking with a frame after
                                         it. D falls by 17,778 cycles there, and the frame starts exactly
                                         17,785 cycles after the last beat before it, so that beat leaves 7
                                         cycles before the frame start.
``setting_reset``              592       a frame at L = 19,559 reset in the middle of row 3, a frame at the
                                         reset setting whose frame-start beat is the first beat that the
                                         port can take after reset, a packet at L = 19,559 in its blanking
                                         and a second reset, then a schedule packet (L = 18,522, E = 224)
                                         at the first edge after that reset and a frame at that setting
``setting_limits``             11,523    L = 1,000 and E = 511, taken as 16,300 and 0, then L = 16,400 and
                                         E = 300 with bit 15 and bits 25 to 39 set, taken as 16,400 and 100,
                                         each before a frame of 3 full rows. A pass delay above its limit
                                         would end the passes of a full row after the next tick. Rows 1
                                         and 2 of the second frame end their worst word exactly at
                                         48j + 740, late for E = 0 and on time at E = 100.
``setting_late``               11,522    a frame of 4 full rows on the 1080p60 raster at 1.25 GHz (L =
                                         18,522, E = 224) whose row 2 ends its worst word at 48j + 890,
                                         26 cycles after its deadline, the most that the late-row outcomes
                                         allow at E = 224. Row 1 leaves as its input pair, row 2 is not
                                         specified, and a frame of 2 rows after the blanking leaves correct.
``short_internal_later``       2,254     a frame of 16 rows of 96 pixels that writes every ring position,
                                         then the ``short_internal`` frame, whose internal tick takes a
                                         position that now holds words of a row of the first frame, then a
                                         frame of full rows. The second frame is not specified, and every
                                         other beat is.
============================== ========= ==================================================================

``model/make_cases.py --without-schedule --out DIR`` writes the raster cases without the schedule packet, the only form that release 1.5 takes, and expects every row rendered at D = 49,200, which is what a user of release 1.5 expects of the raster. Run 50 ran them on release 1.5's RTL: the 1080p60 raster at 1.1 GHz passed, and the other three failed with 9,252 to 9,405 errors, losing rows 0 and 1 of each frame.

On the RTL of release 1.6 (commit 53edcd2 with 00a2e1b), each of the nine cases passed under the bench in the simulator in two states from all zeros, in 0.2 to 1.6 s each. ``make four-state-setting`` runs each of them in four states and in two states from all zeros, all ones and random starts 1 to 3, and requires every beat of every run, as ``make four-state-cases`` does. In four states an unknown control output after reset or across a change of setting shows as a missing or unknown beat. ``make four-state-setting-bad`` runs ``raster_1080p60_1250`` on a copy of ``config_registers`` whose active setting keeps its value in reset. From power-up the configuration beats before the first frame then leave at an unknown D in four states, while the two-state run from all zeros passes, because a setting of zeros gives the reset D. The target succeeds only when the two-state run passes and the four-state run loses beats:

.. code-block:: text

   Two-state run from start 0
   cycle 1020527: end, 11522 beats seen of 11522, 0 errors
   cycle 1020527: end, 0 beats seen of 11522, 1002004 errors
   ERROR: cycle 18524: unexpected beat config x frame_start 0 line_start 0 line_end x data 0000000000, next expected beat at cycle 67718
   FAIL: the four-state run lost beats

``make bench-setting-bad`` shows the bench's checks of D failing on two bad cases that ``model/make_cases.py`` writes into the build folder. ``fixed_latency`` is ``setting_change`` with every beat expected 49,200 cycles after its input. It runs after ``lowbits`` in one run, which passes, and the run fails with ``ERROR: expected beat of input cycle 135368 leaves 49200 cycles later, not D = 66978 of its setting``. ``long_setting`` is a frame at L = 22,226 on 16,296-cycle lines, and fails with ``ERROR: beat of input cycle 20296 has D = 66978, not below four line periods of 16296``.

Cases of the setting's review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Findings V4, V5 and V7 of the setting's review (Design review, Release 1.6) have cases of their own, written by ``model/make_cases.py`` like the others. The 1080p59.94 rasters take 148.35 MHz pixels, so pixel x of line n arrives at floor((2,200n + x) r) cycles with r = 1,001/135 at 1.1 GHz and 5,005/594 at 1.25 GHz. The generator checks every one of the 27 phases of their line start against the word deadline, not only the lines that the case sends. At 1.25 GHz the worst word ends 218 cycles after 48j + 640, which leaves 6 of the 224 cycles of E, and at 1.1 GHz 602 cycles before it.

================================ ========= ========== ==================================================
Case                             Beats     Cycles     What it checks
================================ ========= ========== ==================================================
``raster_1080p5994_1100``        11,522    899,483    1080p59.94 at 1.1 GHz (lines of 16,312 and 16,313
                                                      cycles, beats 7 or 8 apart) at L = 16,316, E = 0,
                                                      D = 49,248, two frames of 3 full rows 45 blank
                                                      lines apart
``raster_1080p5994_1250``        11,522    1,021,545  1080p59.94 at 1.25 GHz (18,537 and 18,538, beats 8
                                                      or 9 apart) at L = 18,541, E = 224, D = 55,923
``raster_short_1080p5994_1100``  3,842     100,166    one frame of two full rows of each raster after
``raster_short_1080p5994_1250``  3,842     113,230    its packet
``setting_late_window``          28,803    428,331    11 full rows on the 1080p60 raster at 1.25 GHz
                                                      (L = 18,522, E = 224). Rows 1, 10 and 4 are late
                                                      by 1, 13 and 26 cycles past 48j + 864 (row 4 at
                                                      the window's edge, 48j + 890) and row 7 by 27,
                                                      one cycle beyond the window. A frame at E = 296,
                                                      where the window is empty, has row 1 late by 1.
``setting_cut_window``           23,042    345,760    10 full rows of 8-cycle beats at L = 16,400 and
                                                      E = 100, the limit L - 16,300, which leaves a
                                                      window of 150 cycles. Rows 1 and 9 are late by 150
                                                      (the edge), row 4 by 75 and row 7 by 151, and every
                                                      other row ends each word at exactly 48j + 740.
``setting_fifo_limit``           15,374    339,045    a frame at L = 22,226 and E = 224, then 12
                                                      configuration beats 7 cycles apart, the last a
                                                      schedule packet for L = 18,522, exactly 11,119
                                                      cycles (D(before) - D(new) + 7) before a frame of 5
                                                      full rows. The 12 beats and the line starts of rows
                                                      0 to 3 fill the 16 entries of the timestamp FIFO.
``setting_fifo_over``            13,455    339,045    the same with 13 configuration beats
================================ ========= ========== ==================================================

The outcomes that the model expects follow Specification, Line period setting. A row late by at most 250 - E cycles past its own deadline leaves every beat D cycles after it arrived, the row before it leaves as its limited input pair, and its own pixels are not specified except for fillers. A row later than 48j + 890 leaves its pixels and those of the row before it not specified, and the model still expects their beats at D and every other row rendered. The rows of each case come out as follows:

=========================== =========================== =========================== ======================
Case and frame              Rendered                    Input pair                  Not specified
=========================== =========================== =========================== ======================
``setting_late_window``, 0  2, 5, 8                     0, 3, 9                     1, 4, 10 (late), 6, 7
                                                                                    (beyond and the row
                                                                                    before it)
``setting_late_window``, 1  2, 3                                                    0, 1
``setting_cut_window``, 0   2, 5                        0, 3, 8                     1, 4, 9 (late), 6, 7
``setting_cut_window``, 1   0, 1
``setting_fifo_over``, 1                                                            0, 1, 2, 4 (row 3
                                                                                    leaves no beat)
=========================== =========================== =========================== ======================

No row can be cut off at L = 18,522. The view side issues pixel x of a row when the beat of pixel x - 4 arrives no later than L - 313 cycles after its line start (L - 297 for the last row of a frame), and a row whose words end by 48j + 890 has its last beat by 16,202 cycles, so a row inside the window is cut off only at L below about 16,500. ``setting_cut_window`` therefore runs at L = 16,400. There row 1 leaves pixels 1,909 to 1,919 as fillers, row 4 pixel 1,919 and the last row, cut off by the fourth internal tick, pixels 1,911 to 1,919, 21 filler beats in all. Row 7, one cycle beyond the window, has no specified fillers, and the bench checks only the times and sideband bits of its beats.

In ``setting_fifo_limit`` the configuration beats are held for the larger D (66,978) and are still in the FIFO when the line start of row 3 arrives, 55,555 cycles after the frame start. Within any 55,866 cycles (the smaller D) at most 15 events arrive, so a rule that counted only the new D would not see the limit. ``setting_fifo_over`` adds one configuration beat, and the line start of row 3 finds 16 entries and is discarded. Row 3 then leaves no beat, the frame's pixels are not specified, and every other beat leaves at its D.

``make four-state-setting`` runs the six shorter cases with the others. Each of them took 4.8 to 11.2 s for its six runs, 51 s together, and the target took 227 s for its seventeen cases while a sign-off run shared the machine (run 61). ``make four-state-raster-5994`` runs the two full 1080p59.94 rasters in four states and from the same five two-state starts, in 36 s, and CI does not run it, so that ``make ci`` grows by about one minute and not by one and a half. ``make four-state-raster-5994-bad`` runs that target on the configuration registers of ``four-state-setting-bad`` and succeeds only when it names both cases as failed. ``make four-state-setting-fifo-bad`` runs ``setting_fifo_limit`` on a copy of ``output_timing`` whose FIFO is full at 15 entries, and succeeds only when the run loses exactly the 1,920 beats of row 3:

.. code-block:: text

   cycle 339045: end, 13454 beats seen of 15374, 1920 errors
   beats: 1920 missing, 0 with other data or sideband bits, 0 unexpected; first error at cycle 293197
   ERROR: cycle 293197: missing beat of input cycle 237331, expected config 0 frame_start 0 line_start 1 line_end 0 data 64a518a604

Checks and results
~~~~~~~~~~~~~~~~~~

=============================================== ======================================================
Check                                           Succeeds when
=============================================== ======================================================
``make cases-check``                            the model writes each of the fifty-five cases exactly
                                                as committed in ``tests/cases/``, and no other
``make model-test``                             the self-test passes, and fails on each of its ten
                                                planted faults
``make function``                               all twelve runs of ``design.json`` pass on the RTL at
                                                0.909 ns, and the coverage and mutant checks pass
``make function-1250``                          the same twelve runs pass at 0.8 ns
=============================================== ======================================================

On commit f2b9126, in release 1.3 with ``late`` among the runs, ``make model-test cases-check`` passed, and the sign-off command's lock, design and bench checks passed all twelve runs with 11.7 s of simulation (``rtl_simulation_s``), ``late`` taking 1.6 s and ``limits`` 1.7 s. The limit allowed for all runs together is 40 s. The sign-off command's coverage and mutant checks over the same twelve runs measured 99.6% of the RTL's lines (1,681 of 1,688) and 99.4% of its branches (683 of 687), against 99.1% and 98.7% in run 28, and caught 28 of 30 drawn mutants and 20 of 20 in control logic. The two survivors are those of Coverage and mutants, above.

Release 1.2 cases
~~~~~~~~~~~~~~~~~

When release 1.2 added the limit, every one of the eleven earlier cases changed, because the scene generator rounds its texture into 0 to 1,023, so each stimulus holds codes 0 and 1,023, and the cubic taps overshoot next to sharp edges. Each changed word has a sample, or a pass-through component, outside 4 to 1,019, and no other word changed. Most changed words held a reserved code in release 1.1, and the rest changed through a blend or a threshold test that a limited sample moved. This was checked once by replaying every stimulus through both models, and no target repeats it. Release 1.1's RTL counts exactly one error per changed word. The eleven earlier cases are the same as before frames 2 and 3 were added. The figures below are from the twelve runs made by hand on release 1.1's RTL, built in Verilator as the sign-off command builds its bench, on commit 5def970 with release 1.2's four patches, before ``late`` gained its third frame:

============== ========= ============== ======================================
Run            Beats     Changed words  Errors on release 1.1's RTL
============== ========= ============== ======================================
``workload``   9,601     73             73
``frames``     579       11             11
``spacing``    481       2              2
``overflow``   616       14             14
``config``     452       14             14
``reset``      411       3              3
``occlusion``  2,306     16             16
``subpixel``   386       6              6
``late``       7,874     9              9 (4 of them in the pass-through row)
``edges``      97        2              2
``lowbits``    289       2              2
``limits``     6,914     5,860          5,860 (95 in the pass-through row),
                                        the same in the simulator
============== ========= ============== ======================================

On the same build the release 1.2 targets of the patched copy passed, among them all twelve runs of the copy's RTL through the sign-off command. Run one after another on the sign-off command's bench build, the twelve runs took 11.9 to 12.3 s, ``limits`` alone 1.74 to 1.87 s, and the previous ``limits`` case without frames 2 and 3 took 0.85 to 0.91 s.

Planted RTL faults
~~~~~~~~~~~~~~~~~~

To see what frames 2 and 3 add, the ``limits`` run was made by hand in Verilator on a copy of the patched ``view_synthesis.sv`` in which a plusarg selects one fault. A second plusarg keeps the right limit on the pass-through row, so that only the interpolated samples can show the fault. The table gives the errors of the previous ``limits`` case and of the present one:

=================================================== ============= ============= ============= =============
Fault                                               Previous      Previous,     Present       Present,
                                                                  interpolated                interpolated
=================================================== ============= ============= ============= =============
Distances of unlimited samples, luma and chroma     6             6             341           341
Distance of unlimited luma samples                  0             0             174           174
Distance of unlimited chroma samples                6             6             167           167
Limit after the choice                              220           220           634           634
Value 1 left unlimited                              29            0             164           135
Value 2 left unlimited                              27            0             414           387
Value 3 left unlimited                              28            0             221           193
Value 1,020 left unlimited                          26            0             251           225
Value 1,021 left unlimited                          25            0             419           394
Value 1,022 left unlimited                          27            0             166           139
Left luma register limits only 0 and 1,023          49            0             659           610
Left chroma register limits only 0 and 1,023        52            0             579           527
Right luma register limits only 0 and 1,023         48            0             414           366
Right chroma register limits only 0 and 1,023       47            0             440           393
=================================================== ============= ============= ============= =============

The previous case caught the values 1 to 3 and 1,020 to 1,022 only in the pass-through row, and a threshold test of unlimited samples only at the six chroma flips that frame 0 happens to hold in view 1. Copies of the model with the same faults, replayed on both stimuli, gave the same counts as the interpolated columns. The faulty copy of the RTL is not part of the project, and no target repeats these runs.

Model self-test
~~~~~~~~~~~~~~~

The self-test checks the model against worked values and a scalar recomputation. Release 1.2's patched copy added the checks of the sample limit, and release 1.3 adds the fillers:

* the scalar view synthesis limits samples to 4 to 1,019;
* worked samples at both limits, among them 30, 4, 4, 4 at phase 1 (3, limited to 4) and 993, 1,019, 1,019, 1,019 at phase 1 (1,020, limited to 1,019);
* the threshold test on limited samples: at threshold code 1, luma 1,021 and 1,016 blend to 1,018, and chroma 3 and 8 to 5, where release 1.1 took the nearer eye;
* a frame of three rows whose last word of row 2 closes 100 cycles late, so that row 1, with codes 0 to 5 and 1,018 to 1,023 in every component, leaves as its input pair limited to 4 to 1,019;
* a one-row frame of 1,920 beats at 8x + 850 cycles, late by 250, which the internal tick 65,200 cycles on cuts off. Beat 1,894 leaves 65,202 cycles after the line start, so pixel 1,898 is the last issued, and pixels 1,899 to 1,919 leave black (luma 64, chroma 512) while the rest stay unspecified. The same row at 8x + 600, on time, leaves no black pixel.
* since run 43, an on-time row of 1,920 beats followed by a short row of 1,914 beats at 8x + 850, which the internal tick cuts off at the same place. Pixels 1,899 to 1,913 leave black and the row before leaves as its input pair. At 8x + 851, late by 251, no pixel of either row is specified.
* from release 1.6, the schedule packet's limits (L = 1,000 and E = 511 taken as 16,300 and 0, E = 300 at L = 16,400 taken as 100, E = 511 at L = 32,767 taken as 296, reserved bits ignored), and a packet, a frame at L = 18,522 and a reset: the packets before the frame and after the reset leave 49,200 cycles later and the frame's beats 55,866, the timer ticks every 18,522 cycles after the frame's last row, and a row whose last word ends 164 cycles after 48j + 640 is on time at E = 224.

``make model-test`` runs the self-test and then each planted fault, and succeeds only when the self-test passes and every fault run exits nonzero. The fault logs are ``build/verify/model_fault_NAME.log``. Release 1.2 ran only the first six faults in ``make model-test``, and ``limit`` and ``pass_through`` only in its patched copy. The figures are from ``make model-test`` on commit f2b9126, except the filler fault's, which are from run 43, and the line setting fault's, from commit b500082:

=============== ============== ==================================================================
Fault           Checks failed  Failing checks
=============== ============== ==================================================================
coefficients    2              the coefficient table
fit             3              worked values of the quarter-pixel fit
rebuild         7              the rebuilt cost and the six scalar cross-checks of the rows
fill            2              worked values of the occlusion fill
view_map        3              worked values of the view disparity map
fifo            1              the timestamp FIFO rule
limit           19             seven worked samples and blends, and 12 of the 24 synthesis
                               cross-checks (samples limited to 0 to 1,023, as in release 1.1)
pass_through    1              the pass-through row (left unlimited)
filler          2              the cut-off row and the cut-off short row (fillers at 0, as in
                               release 1.2)
line_setting    2              the schedule packet's limits and the word deadline at E = 224 (E
                               read as 0)
=============== ============== ==================================================================

Mutants of the line period setting
----------------------------------

The sign-off command draws its mutants over all modules, so few of them fall on the logic of the line period setting. ``tests/mutants_setting.txt`` lists 79 mutants by hand: 52 of that logic, 23 of the early-frame handling and 4 survivors of the sign-off command's draws on releases 1.8 and 1.9, and ``tests/mutants_setting.py`` plants each of them in a copy of its file in the build folder and runs the top bench on the copy in two states from all zeros, as ``run_bench_two_state`` in the verification make include does, with ``+period_ns=0.909``. Each mutant names its bench runs, which are tried in order until one fails. A run fails on ``BENCH FAIL``, an error exit of the simulator or a time-out of 300 s. Before any mutant, every run of the list must pass on ``rtl/``, and a mutant whose copy does not build stops the script.

Each block of the list gives the mutant's name, its file, a text that must occur exactly once in that file, the text that replaces it, its runs and a description. A block may also give a reason under ``equivalent``, and you must write one only where the mutant changes no output. The script fails when a mutant survives without a reason, and also when a mutant with a reason is caught.

============================ ==================================================================
Target                       Succeeds when
============================ ==================================================================
``make mutants-setting``     every run passes without a mutant, and every mutant is caught or
                             survives with a reason
``make mutants-setting-bad`` the script fails on ``tests/mutants_setting_bad.txt``, whose one
                             mutant (L of exactly 16,300 taking the limit's arm) changes no
                             output and has no reason, and reports it as a survivor
============================ ==================================================================

``make mutants-setting`` on release 1.9 took 4 min 58 s with 4 threads. It caught 60 of the 79 mutants and accepted 17 with a reason, and ``coded_exact`` and ``pending_off`` are open, so the target fails (run 81, and Mutants of the early-frame logic below). ``make mutants-setting-bad`` still fails on its list as it should, in 3 s.

============================= ======================================== ============================
Mutant                        Change                                   Result
============================= ======================================== ============================
``config_takes_schedule``     a schedule packet also loads the         caught by ``setting_change``
                              configuration
``schedule_taken_any``        every configuration packet reloads the   caught by ``setting_extremes``
                              pending setting
``period_limit_compare``      L limit compare inverted                 caught by ``setting_limits``
``period_limit_equal``        ``<`` to ``<=`` in the L limit           equivalent
``period_limit_value``        L below the limit taken as 16,301        caught by ``setting_limits``
``delay_room_span``           E may reach L - 16,299                   caught by ``setting_cut``
``delay_limit_compare``       E limit compare inverted                 caught by ``setting_limits``
``delay_limit_equal``         ``<`` to ``<=`` in the E limit           equivalent
``delay_max_value``           E limited to 295                         caught by ``setting_extremes``
``delay_clamp_compare``       E clamp compare inverted                 caught by ``setting_limits``
``delay_clamp_lost``          E not limited                            caught by ``setting_limits``
``period_last_minus``         timer of a packet's setting at L + 1     caught by ``setting_cut``
``extra_double``              D grows by 2L                            caught by
                                                                       ``raster_short_1080p60_1250``
``extra_base``                extra latency one cycle long             caught by ``setting_limits``
``pending_unreset``           pending setting kept in reset            caught by ``setting_reset``
``active_unreset``            active setting kept in reset             caught by ``setting_extremes``
``pending_every_cycle``       pending setting loads in every cycle     caught by ``setting_reset``
``active_on_packet``          packet active at once                    caught by ``setting_change``
``next_active_only``          ``schedule_next`` always the active copy caught by
                                                                       ``raster_short_1080p60_1250``
``next_pending_only``         ``schedule_next`` always the pending     caught by ``setting_change``
                              copy
``pass_direct_always``        passes also start at the tick            equivalent
``pass_delay_late``           passes start at E + 1                    caught by ``setting_cut``
``pass_delay_early``          passes start at E - 1                    caught by ``setting_limits``
``pass_upper_bits``           delayed tick ignores count bits 9 to 14  equivalent
``pass_not_tick``             delayed tick not masked by the tick      equivalent
``pass_real_tick``            delayed tick takes its own cycle's real  equivalent
                              flag
``pass_count_unzeroed``       pass count not 0 at the pass tick        equivalent
``pass_never_armed``          delay never armed                        caught by
                                                                       ``raster_short_1080p60_1250``
``pass_armed_real``           delayed internal tick passes as real     equivalent
``pass_disarm_lost``          delay stays armed after its tick         equivalent
``pass_count_reset_zero``     pass count reset to 0                    equivalent
``pass_count_restart``        pass count restarts at 0                 caught by ``setting_cut``
``pass_count_wraps``          pass count wraps                         equivalent
``timer_fixed_period``        timer compares with 16,299               caught by
                                                                       ``raster_short_1080p50_1100``
``timer_one_late``            timer compares with L                    caught by ``late_short``
``input_count_limit``         input count saturates at 16,383          caught by
                                                                       ``raster_short_1080p50_1100``
``stamp_without_extra``       stamp without the extra latency          caught by
                                                                       ``raster_short_1080p60_1250``
``stamp_extra_narrow``        stamp drops bit 15 of the extra latency  caught by ``setting_extremes``
``due_equal``                 due only at equality, as in release 1.5  caught by ``setting_early``
``due_sign_bit``              due test reads bit 16                    caught by ``setting_extremes``
``due_guard_lost``            ``!event_due`` guard removed             caught by
                                                                       ``raster_short_1080p60_1250``
``line_end_config``           schedule packet leaves without           caught by
                              ``vout_line_end``                        ``raster_short_1080p60_1250``
``stamp_bits``                17-bit stamps                            caught by ``setting_extremes``
``reset_extra``               extra latency 1 at the reset setting     caught by
                                                                       ``raster_short_1080p60_1250``
``reset_period``              reset setting's timer at 16,299          caught by ``longest_period``
``stage_width``               event stage of 59 bits                   caught by ``setting_extremes``
``stage_extra_active``        event stage takes the active copy's      caught by
                              extra latency                            ``raster_short_1080p60_1250``
``core_line_tick``            core schedule copy takes the line tick   equivalent
``census_line_tick``          census takes the line tick               equivalent
``delay_of_active``           pass schedule takes the active copy's E  equivalent
``schedule_flag_lost``        ``config_schedule`` tied to 0            caught by
                                                                       ``raster_short_1080p60_1250``
``timer_of_next``             timer takes ``schedule_next``            equivalent
============================= ======================================== ============================

The six mutants accepted in the first list change no output, for the reasons that the list gives. ``period_limit_equal`` and ``delay_limit_equal`` differ only where both arms give the same value. ``pass_not_tick`` differs only in a tick cycle, where the schedule count is 0 and an armed target is 1 or more. ``pass_upper_bits`` and ``pass_disarm_lost`` each remove one of two conditions that stop a second delayed tick, because the count passes the target once after each tick and then reaches 512 or saturates. ``timer_of_next`` differs only in the cycle of a taken frame start, which is a real tick and masks the timer's compare.

Seven mutants survived every case before ``setting_extremes``, which now catches them. That case sends L = 32,767 with E = 511, taken as E = 296, so D = 98,601 and bit 15 of the extra latency is set. Its schedule and configuration packets leave before the first pixel beat, which then waits its whole D alone in the timestamp FIFO. Rows 1 and 2 end every word at exactly 48j + 936. A reset in the blanking is followed by a configuration packet, which must leave at D = 49,200, and by a frame at the reset setting. A last frame runs at L = 16,596 and E = 296, where both limits of E meet. The case has 11,716 beats (1,920 of them not specified, a row of the first frame that the model does not render) and ends at cycle 543,229.

``setting_cut`` catches four more. It sends a schedule packet with L = 16,316 and E = 17, which is taken as E = 16, the limit L - 16,300, and then a frame of three full rows. Every word of row 1 ends one cycle after its deadline, at 48j + 657, so the census must take the row as late and row 0 must leave as its limited input pair. A pass that starts one cycle late finds the word written and renders row 0, which catches ``delay_room_span`` (E taken as 17), ``pass_delay_late`` and ``pass_count_restart``. The last row is late by 228 cycles, with beat x at 8x + 844, so beat 1,897 arrives one cycle after the latest beat (L - 297 after the line start) whose pixel 1,901 the view side issues before the fourth internal tick. Pixels 1,901 to 1,919 leave as fillers. With the timer at L + 1 (``period_last_minus``) that tick comes 4 cycles later and pixel 1,901 leaves as an issued pixel. A scan of the late offset on ``rtl/`` (48j + E + 640, 641, 642 and 645 to 650) passed at every offset, so the census takes a word as late from the deadline plus one, as the model does.

Nine survivors are accepted with a reason that the list gives and that was worked out by reading the RTL. No formal proof was run for any of them, and the only simulation behind them is that they pass every run of their list.

* ``pass_real_tick`` and ``pass_armed_real`` change ``pass_real``, which reaches only the core's schedule copy. Its ``tick_real`` output is read by no unit.
* ``census_line_tick`` and ``core_line_tick`` give the census or the core the line tick while the count still follows the pass tick. The tick only clears pass state, and the passes of a period end by E + 16,280 cycles after its pass tick, at least 16 cycles before the next line tick. The row tags shift at the line tick, so the forward path loads the same penalties one cycle after either tick.
* ``pass_direct_always`` adds a pass tick at the line tick when E is above 0. The count then reaches at most 295 before the delayed tick clears it again, below the census start (645) and the reverse start (759). The reverse path's locate step at count 2 loads the same width from the same tag again.
* ``pass_count_unzeroed`` changes the count only in a pass tick cycle, where it holds at least 16,000 (or 32,767 after reset), and no unit compares it with 0 or with a value that high.
* ``delay_of_active`` differs only in the period of a frame start's tick. The census, reverse and check tags of that period are invalid, because the frame follows four internal ticks or a reset, so no pass starts.
* ``pass_count_reset_zero`` and ``pass_count_wraps`` change the count only while every tag is invalid: from reset to the first pass tick, and for at most 295 cycles before a frame start with L near 32,767 whose E grows.

The last two survivors are caught by two cases of run 60, and the second of them needs a mode of the bench.

``reset_period`` moves every internal tick of the reset setting one cycle earlier. Run 58 looked only at the cut of a late last row, where the extra fillers fall on pixels whose values are not specified. The timer also decides whether a line start that comes exactly 16,300 cycles after the tick before it is the next tick, and Video timing and the input window fixes the output timing and the latency for every line period from 16,296 to 16,300 cycles. ``longest_period`` sends a frame of six rows of 96 pixels at the reset setting with line periods of 16,298, 16,299, 16,300, 16,296 and 16,300 cycles. Its pixel values are not specified, because the frame breaks the period rule, but every beat must leave D after it arrived. A second frame of three rows starts exactly 5 x 16,300 cycles after the last row, in the cycle of the timer's fifth tick, and must leave correct. On ``rtl/`` the case passes in 1.0 s. With the timer at 16,299 an internal tick comes one cycle before each line start at 16,300, so the row tags shift twice there, and from row 0 on the output side loses the rows: 855 of the 865 beats are missing.

``due_equal`` is release 1.5's due test, which differs only when a head's stamp has passed before it reaches the head of the FIFO. That happens only in a frame that starts earlier than a fall of D allows. Specification, Where the setting meets traffic, gives the outcome of such a frame: its beats leave in the order they were taken, each no earlier than D after it arrived, and their times and pixel values are not specified. The bench now judges such a frame by that rule alone. It takes a frame as early when its frame start's D puts it less than 7 cycles after the latest output of the beats before it, as the model does. From that frame start to the next frame start every beat must leave at or after its D, with its sideband bits (and a configuration beat with its data), in order, and before the next beat whose time is fixed. A beat that has not left by then counts as missing. Every other beat keeps its exact check. The case generator writes such a frame only for the cases that ``EARLY_FRAME_CASES`` names, and refuses it elsewhere.

``setting_early`` sends a frame at L = 22,226 and E = 224 (D = 66,978), goes back to the reset setting, and starts the next frame 20 cycles earlier than the fall of D to 49,200 allows, behind a configuration packet taken at the larger D. A frame that meets every rule follows, with a configuration packet of its own in the blanking. On ``rtl/`` the overtaken frame start leaves right after the configuration packet, the 289 beats from the early frame start to the next frame start (288 pixel beats and the configuration packet in the blanking) leave in order, at most 15 cycles after D, and every other beat leaves exactly at D. With release 1.5's due test the frame start waits until the 18-bit replay counter comes round, 262,144 cycles later, so none of the 289 beats has left when the next frame's first beat is due:

.. code-block:: text

   mutant due_equal: caught by setting_early (BENCH FAIL) in run 1 of 10, 1.5 s
     ERROR: cycle 345748: beat of input cycle 182276, in a frame that starts early, has not left in order
   mutant reset_period: caught by longest_period (BENCH FAIL) in run 1 of 10, 1.5 s
   37 of 52 mutants caught, 15 accepted survivors, 0 other survivors, 280 s

``make bench-early-bad`` shows the early-frame judgement failing. It runs ``setting_early`` in four states on two copies of ``output_timing``: one with release 1.5's due test, which fails with ``has not left in order``, and one whose coded pixels leave one cycle ahead of their gap, where 270 of the early frame's 289 beats leave before D.

``setting_early_far`` is ``setting_early`` with the frame 100 cycles early. Its first line start then leaves after the claim limit of the output side (384 cycles after the tick that hands the row over), and the row must still leave whole. It runs in ``make four-state-setting`` and in CI with the cases of the next section.

``longest_period`` and ``setting_early`` run in ``make four-state-setting`` and in CI, each in about 11 s (one four-state and five two-state runs), and ``make bench-early-bad`` takes 5 s. On the shared machine ``make four-state-setting`` took 2 min 19 s with its thirteen cases (run 60).

Early frames and rows without a line end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two rules of the documents have cases of their own. A frame that starts earlier than a fall of D allows must still send every beat, in the order taken and none before its D (Specification, Where the setting meets traffic). A row whose last beat lacks ``vin_line_end`` is legal input. Every beat of it leaves exactly D after the edge that took it, with its own sideband bits (Interface, Output beats), and only its pixel values depend on the line end (Specification, Video timing and the input window). The input discards beat 1,920 and later of a row, so a row of 1,926 beats leaves 1,920.

The pixel values of these beats are free, which is looser than kind 3. The bench checks a kind 3 beat for unknown bits and its codes against 4 to 1,019, and an early frame's line start with components of 0 fails there. Expected kind 4 marks a beat whose pixel values are free. The bench judges its time (exactly at D, or in order and at or after D in an early frame) and its sideband bits, ``vout_line_end`` among them, and leaves its data alone, unknown bits included. The generator writes kind 4 only in the cases of ``FREE_DATA_CASES``, for every pixel beat of an early frame and of a row without a line end. The other rows of such a frame stay kind 3. At the end of each case with free beats the bench prints their count:

.. code-block:: text

   free: 200 beats with free pixel values, 200 seen, 0 of them missing, off their time or with other sideband bits

The sideband bits of every beat are compared whatever its kind, and an idle port must carry 0 on every ``vout_*`` bit. ``make bench-free-bad`` shows the free beats judged. It writes ``free_early`` (``setting_early_drop`` at 20 cycles early) into the build folder and runs it on ``rtl/``, where it must pass. It then runs it on a copy of ``output_timing`` that sends ``vout_line_end`` with every coded pixel, where the free count must show wrong beats (198 of 200) and the run must fail.

============================= ======= ==========================================================================
Case                          Beats   What it sends
============================= ======= ==========================================================================
``setting_early_drop``        302     a schedule packet for L = 17,000 (D = 51,300) at edge 100, one row of 100
                                      pixels from edge 110 with beats 7 to 9 cycles apart, a packet for the
                                      reset setting at edge 83,183 as the last beat, and a frame of two rows at
                                      edges 85,190 and 101,487, 100 cycles earlier than the 2,107 after the
                                      packet that the fall of D needs
``setting_early_drop_N``      302     the same, N = 300, 3,000 and 10,000 cycles early. The first row's L is
                                      16,300 + ceil((N + 2,000) / 3) (17,067, 17,967 and 20,300), so the packet
                                      still comes 2,007 or 2,008 cycles before the frame start.
``setting_early_full``        3,942   one row at L = 19,559 (D = 58,977), then two rows of 1,920 pixels on the
                                      1080p60 raster at 1.1 GHz, 3,000 cycles early. The first row's last beats
                                      are due after the second row's line start would leave.
``setting_early_wait``        402     one row at L = 24,000 (D = 72,300), then three rows of 100 pixels at the
                                      reset setting, 20,000 cycles early, so that the frame waits longer than a
                                      line period
``line_end_missing``          5,340   at the reset setting, beats 7 cycles apart on 16,296-cycle lines, a frame
                                      of three rows of 500 pixels whose row 1 has no line end, then a frame
                                      whose row 0 has 1,926 beats without a line end and whose row 1 is normal
                                      (2,420 free beats)
``line_end_missing_full``     3,840   the second frame of ``line_end_missing`` alone (1,920 free beats)
``line_end_missing_last``     2,500   a frame of three rows of 500 pixels whose last row has no line end and
                                      ends at the line timer's tick, then a frame of two rows that must leave
                                      rendered (500 free beats)
============================= ======= ==========================================================================

Four more cases start a frame after a fall of D from 98,601 (L = 32,767) to 49,200, and show how early a frame can start before beats are lost (Specification, Output timing):

============================= ======= ==========================================================================
Case                          Beats   What it sends
============================= ======= ==========================================================================
``setting_early_wait_two``    502     one row, then four rows of 100 pixels 30,000 cycles early, so two rows
                                      reach the view side before the first line start leaves
``setting_early_wait_three``  502     the same 45,000 cycles early, so three rows reach the view side first
``setting_early_full_15000``  5,862   one row, then three rows of 1,920 pixels on the 1080p60 raster at
                                      1.1 GHz, 15,000 cycles early
``setting_early_full_25000``  5,862   the same 25,000 cycles early, so the first row has not left by the view
                                      side's second tick after its own
``setting_early_five_rows``   602     one row, then five rows of 100 pixels 45,000 cycles early
============================= ======= ==========================================================================

Three cases start the early frame after other falls of D, each with the reset setting's packet as the last beat before it:

============================== ======= =========================================================================
Case                           Beats   What it sends
============================== ======= =========================================================================
``setting_early_full_21577``   9,702   one row at L = 30,685 (D = 92,355), then five rows of 1,920 pixels on the
                                       1080p60 raster at 1.1 GHz, 21,577 cycles early
``setting_early_wide_29008``   3,286   one row at L = 27,044 (D = 81,432), then two rows of 1,592 pixels with
                                       beats 7 to 9 cycles apart, 29,008 cycles early
``setting_early_narrow_38610`` 309     one row at L = 29,170 (D = 87,810), then three rows of 69 pixels, 38,610
                                       cycles early, so the packet comes only 7 cycles before the frame start
============================== ======= =========================================================================

``setting_early_later`` checks that an early frame leaves no trace in the frames after it. Those frames meet every rule, so every beat of theirs must leave exactly 49,200 cycles after the edge that took it with the model's pixel values (Interface, Output beats). Its beats are 7 to 9 cycles apart and its rows 16,296 or 16,297 cycles apart:

========= ===========================================================================================
Edge      Input
========= ===========================================================================================
271       schedule packet for L = 32,767 (D = 98,601)
281       frame of one row of 100 pixels
159,788   schedule packet for L = 16,300 and E = 0 (D = 49,200)
164,196   frame of five rows of 100 pixels, 45,000 cycles earlier than the 209,196 that the fall of D
          needs
311,361   frame of two rows of 100 pixels
427,138   configuration packet (B = 56, P1 = 7)
429,138   frame of three rows of 300 pixels
========= ===========================================================================================

The early frame's 500 beats are kind 4 and are judged as in the other early cases, so they must leave in order, none before its D and all before edge 360,561, where the next frame's first beat is due. The other 1,203 beats are kind 1 and are judged exactly on time, sideband bits and data. The bench takes a frame as early at its own frame start, so the frames after an early frame are not early unless they start early themselves.

Four more cases stress an early frame where the cases above do not reach. In those the beats are 7 to 9 cycles apart, so no pixel after a line start is a timestamped event, and the early frame has at most five rows. Each of the four ends with a frame that meets every rule, whose beats are kind 1 and judged exactly:

============================== ======= =========================================================================
Case                           Beats   What it sends
============================== ======= =========================================================================
``setting_early_long``         46,182  one row at L = 32,767 (D = 98,601), the reset setting's packet as the
                                       last beat, 22 rows of 1,920 pixels on the 1080p60 raster at 1.1 GHz
                                       45,000 cycles early, so the rows' wait behind the larger D must shrink
                                       over the frame, then two rows of 1,920 pixels
``setting_early_events``       1,104   one row at L = 32,767, the reset setting's packet as the last beat,
                                       three rows of 200 pixels 40,000 cycles early, each with three gaps of
                                       10 to 40 cycles, a packet of the five values between two pixels of
                                       row 1 and a schedule packet in the blanking, then two rows of 200
                                       pixels with one long gap each
``setting_early_events_27044`` 1,104   the same after L = 27,044 (D = 81,432), 30,000 cycles early, because
                                       that fall allows no more than 32,232
``setting_early_twice``        1,303   one row at L = 32,767, four rows of 100 pixels 25,000 cycles early
                                       after a fall to L = 24,000 (D = 72,300), and after their legal blanking
                                       four rows 22,000 cycles early after a fall to the reset setting, then
                                       two rows of 200 pixels
============================== ======= =========================================================================

In the two events cases every pixel after a long gap or after the packet is a timestamped event. The generator stops unless at most 16 events arrive within any 98,601 cycles, so that none is discarded however long the early beats wait, and these cases send at most 15. The packet inside the early row sets the values of the last frame, which the model renders with them.

``EARLY_AND_LINE_END_CASES`` in ``verify.mk`` lists these twenty-two cases with ``setting_early_far`` and the four cases of the early-frame mutants below, twenty-seven in all, and ``make four-state-setting`` (and so CI) runs them all. You can run one with ``make four-state-case-NAME``. On release 1.9's RTL every case passes in four states and from every two-state start (run 79). The early frames leave in order and none before D, at most this long after it:

============================== ==============================
Case                           Largest wait after D (cycles)
============================== ==============================
``setting_early_wait_two``     29,996
``setting_early_wait_three``   44,996
``setting_early_full_25000``   24,996
``setting_early_five_rows``    44,996
``setting_early_full_21577``   21,573
``setting_early_wide_29008``   29,004
``setting_early_narrow_38610`` 38,606
``setting_early_later``        44,996
``setting_early_long``         44,996
``setting_early_events``       39,996
``setting_early_twice``        24,996
============================== ==============================

Release 1.7's RTL failed ten of these cases. It lost most of the early frame's beats, and in ``setting_early_later`` the frames after the early one sent their line starts alone (runs 69 and 70 give the first errors). ``SETTING_MISSES`` lists the cases that fail on the RTL, and ``make setting-misses`` runs them outside CI. The list is empty for release 1.9. Release 1.8's RTL failed the four cases of Far-late rows and discarded events, below (run 78).

Known weaknesses of these cases:

- A free beat's data is not judged at all, so an unknown or reserved code in a row without a line end goes unseen.
- ``setting_early`` and ``setting_early_far`` keep kind 3 in their early frames, so they also judge the early frame's components against 4 to 1,019, which the specification does not ask of an early frame.
- The reference model frees a FIFO entry only when its event leaves, while the RTL frees it 2 cycles earlier (Interface, Output beats). No case sends an event in those 2 cycles, so no case shows the difference, and the model would discard such an event that the RTL keeps.
- The model takes every event as waiting until its own D, while an event of an early frame waits longer, behind the beats of the larger D. The model can therefore count fewer waiting events than the RTL and keep an event that the RTL discards. ``setting_early_discard`` checks that no beat taken before its discarded event is due within 2 cycles of it or leaves between the fall of D and it, so the count is the same there, and no other case fills the FIFO in an early frame.
- The rows without a line end are all on time, with beats 7 cycles apart. No other spacing was run.
- ``setting_early_twice`` passes on release 1.7's RTL, so it shows no fault of that RTL. Its falls of D are too small for an early frame of the size that fails.
- The early cases judge the order and the earliest time of the early beats, not how fast their wait shrinks. The ``early:`` line gives only the largest wait.
- The design's two assertions on output times (a synthesized pixel waits at its output time, and no due event waits for the row being replayed) are off in late mode, from an event that leaves late until the output side and the view side are idle, so they judge nothing in an early frame.
- Only ``setting_early_bound`` brings a code-less pixel within 9 cycles per pixel of its row's last event. In the other cases such pixels leave thousands of cycles after their D (a count in a copy of ``output_timing``, run 71).

Mutants of the early-frame logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seventeen mutants of ``tests/mutants_setting.txt`` fall on the output side's and the view side's handling of an early frame (the rows that wait behind a larger D, the fillers of cut-off rows and the row number and position of pixel events). Nine of them survived every early case before the four below. In those cases the early rows wait thousands of cycles, so the bound on pixels without a gap code never holds a pixel back, and no line start of an early row is discarded. Each new case ends with a frame that meets every rule, judged exactly.

=========================== ============================================================= ==========================
Case                        Early input                                                   Catches
=========================== ============================================================= ==========================
``setting_early_bound``     one row of 1,920 pixels 200 cycles early after a fall from    ``bound_lost``,
                            L = 17,000, whose last beats arrive up to 16,290 cycles       ``bound_step``,
                            after its line start, so the next tick cuts it more than 32   ``bound_event``,
                            pixels before a pixel event after a gap of 215 cycles, with   ``timed_always``
                            three 9-cycle beats after that event
``setting_early_codes``     four rows of 20 pixels 32,210 cycles early after a fall from  ``timed_count``
                            98,601, so the tick cuts row 0 with 16 pixels left and row 1
                            while those are due, and row 1 has a pixel event 16,100
                            cycles after its line start, more than its wait
``setting_early_pending``   the same rows 40,000 cycles early, with a gap of 30 cycles    ``pending_lost``
                            in row 1
``setting_early_claim``     three rows of 20 pixels 40,000 cycles early after a fall from ``claim_oldest``
                            98,601, with 13 configuration packets after row 0 and one
                            packet of the larger D that leaves between the line starts
                            of rows 1 and 2, so the FIFO discards row 1's line start and
                            keeps row 2's
=========================== ============================================================= ==========================

In each of the first two cases the pixel event leaves at its own D, and the mutant sends a pixel after it 7 cycles later, where its D is 9 cycles later, so the bench reports a beat that leaves before D. In ``setting_early_claim`` row 2's line start replays after row 0's 20 pixels and the 13 packets, about 200 cycles after row 1 becomes the oldest waiting row, so it must claim row 2 and give up row 1. Under ``claim_oldest`` it claims row 1, and row 2 waits until the next frame's first line start claims it, so that frame fails from its first beat. ``coded_exact`` and ``pending_off`` still survive every case, and the list gives no reason for them, so ``make mutants-setting`` fails on them. On commit d97ab09 it caught 52 of the 69 mutants, accepted 15 with a reason and left these two open, in 384 s (run 75). They need a row whose next pixel is not yet in the view side's output queue when its time comes, with no other beat to hide it. No input found here gives that.

Far-late rows and discarded events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more rules have cases of their own. A row later than 48j + 890 leaves its own output and that of the row before it not specified, and every other row must be correct, with every beat D cycles after it arrived (Specification, Video timing and the input window). In an early frame, once one pixel event of a row is discarded, the row's output stops at the beat before that event, and every earlier beat of the row must still leave, in order and none before its D (Interface, Output beats).

The output of a far-late row and of the row before it is not specified in time either, so the model writes their beats as kind 5, loose. A loose beat can leave at any time after the fixed beat before it and before the next beat whose time is fixed, with any sideband bits and data, or not at all. The bench takes each beat that leaves in that window as one loose beat. Once the window closes it drops the loose beats that have not left, and judges every later beat as usual, so a beat of those rows that leaves among or after the next row's beats, or one beat more than the loose rows hold, fails as an unexpected or mismatched beat. The generator writes kind 5 only in the cases of ``LOOSE_ROW_CASES``. At the end of a case with loose beats the bench prints their count:

.. code-block:: text

   loose: 3840 beats of rows whose output is not specified, 3839 left before the next fixed beat, 1 did not

============================== ======= ==========================================================================
Case                           Beats   What it sends
============================== ======= ==========================================================================
``late_tail``                  13,440  ``rst_n`` low at edges 2 to 5, then at the reset setting a frame of four
                                       rows of 1,920 pixels with line starts at edges 19, 16,315, 32,611 and
                                       48,907. Rows 0, 2 and 3 have beats 7 to 9 cycles apart. Row 1 sends
                                       pixels 0 to 1,684 7 cycles apart, pixel 1,685 (the last of word 280)
                                       14,613 cycles after its line start, 283 cycles past 48j + 890, and the
                                       rest 7 cycles apart up to 16,251 cycles, 45 before row 2's line start.
                                       A frame of three rows that meets every rule follows.
``late_tail_300``              13,440  the same with word 300 late by 168 cycles and the last beat 40 cycles
                                       before row 2's line start
``late_tail_310``              13,440  the same with word 310 late by 128 cycles and the last beat 20 cycles
                                       before row 2's line start
``setting_early_discard``      752     ``rst_n`` low at edge 2, a schedule packet for L = 32,767 at edge 60 and
                                       a row of 100 pixels at edge 67, the reset setting's packet at edge
                                       163,975, then from edge 163,982 three rows of 100 pixels with 8-cycle
                                       beats 16,296 cycles apart. Row 1 has a 20-cycle gap before each of pixels
                                       8, 16, ..., 96 and row 2 one before pixel 50. A frame of two rows of 200
                                       pixels from edge 278,554 meets every rule.
``setting_early_discard_kept`` 762     the same with row 1's gaps before pixels 8, 16, ..., 88 (11 pixel events)
                                       and row 2's before pixels 30 and 60. The FIFO keeps row 2's event at
                                       pixel 30 and discards the one at pixel 60, so the row stops at a
                                       position that a pixel event's entry carries.
============================== ======= ==========================================================================

In the ``late_tail`` cases rows 0 and 1 are loose (3,840 beats). Rows 2 and 3 and the next frame are kind 1, judged exactly on time, sideband bits and the model's pixel values. ``setting_early_discard`` starts 49,394 cycles earlier than the fall of D allows, so every event of its early frame waits behind the packet, which leaves at edge 262,576. When row 2's pixel 50 arrives, 16 events wait: the packet, three line starts and the 12 pixel events of row 1. The FIFO discards it, and the model leaves pixels 50 to 99 out. The bench expects row 2's line start and pixels 1 to 49 in order and none before D, as for any early frame, and any beat of pixels 50 to 99 fails as unexpected. The frame after it is judged exactly.

``EARLY_AND_LINE_END_CASES`` also lists these five cases, so ``make four-state-setting`` and CI run them. Each fails on release 1.8's RTL in four states and in two states from all zeros (runs 78 and 79), and passes on release 1.9's (run 79):

============================== ============================================================================
Case                           First error on release 1.8's RTL
============================== ============================================================================
``late_tail``                  ``ERROR: cycle 81811: missing beat of input cycle 32611``, row 2's line
                               start. 1,689 beats are missing and 1,690 unexpected, every beat of rows 2
                               and 3 off its time. One loose beat of row 1 did not leave before cycle 81,811.
``late_tail_300``              the same line. 1,684 missing and 1,686 unexpected, two loose beats late.
``late_tail_310``              the same line. 1,706 missing and 1,711 unexpected, five loose beats late.
``setting_early_discard``      ``ERROR: cycle 327754: beat of input cycle 196582, in a frame that starts
                               early, has not left in order``, row 2's pixel 1. Pixels 1 to 49 of row 2
                               are missing, and the next frame is exact.
``setting_early_discard_kept`` ``ERROR: cycle 327754: beat of input cycle 196834, in a frame that starts
                               early, has not left in order``, row 2's pixel 31. Pixels 31 to 59 are
                               missing (733 of 762 beats seen), because the row stopped at its kept event.
============================== ============================================================================

Each case takes about 6 s in ``make four-state-setting`` with its six simulations (run 79).

``make bench-loose-bad`` shows the loose judging failing. It writes ``loose_tail`` (``late_tail`` with word 100 late by 408 cycles and its last beat 1,000 cycles before row 2's line start) into the build folder and runs it on ``rtl/``, where it must pass. It then runs ``loose_tail_dropped``, the same stimulus with the far-late row left out of the expected beats. Row 0's beats fill the loose window, and row 1's 1,920 beats must fail as unexpected:

.. code-block:: text

   cycle 227929: end, 11520 beats seen of 11520, 1920 errors
   loose: 1920 beats of rows whose output is not specified, 1920 left before the next fixed beat, 0 did not
   beats: 0 missing, 0 with other data or sideband bits, 1920 unexpected; first error at cycle 65515

Known weaknesses of these cases:

- A loose beat's sideband bits and data are not judged, so a wrong ``vout_line_end`` in a far-late row goes unseen, as the specification allows.
- Only full-width rows at the reset setting are sent far late. The faulty inputs were taken from a range (late word 280 to 310, last beat 20 to 60 cycles before the next line start), and three points of it are run.

Coverage of the new logic
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/stereo_rerender.toml -j 4 --only lock,design,bench,coverage --out build/signoff/coverage`` on commit aca4dd0 (run 58) passed, with 99.60% of the RTL's lines and 99.44% of its branches. Its ``coverage/uncovered.txt`` lists four branches, three in ``output_timing.sv`` (lines 232, 243 and 289, the pending row at a line end and at a tick) and one in ``view_disparity.sv``. None of them is on a line that release 1.6 added or changed, so every new or changed line and branch of ``config_registers``, ``pass_schedule``, ``video_input``, ``output_timing`` and ``stereo_rerender`` is reached. ``setting_extremes``, ``setting_cut``, ``longest_period`` and ``setting_early`` are not among the twelve runs of the design file, so they do not count here. Reaching a line does not catch its mutants, as the survivors above show.

On release 1.9's RTL the sign-off command's coverage check gave 99.4% of lines and 98.8% of branches, 750 of 759 (run 81). Its ``coverage/uncovered.txt`` lists the nine branches that release 1.8 left (run 71), and every branch that release 1.9 added is reached, the stop of a row at a kept pixel event among them. Six of the nine are in release 1.8's logic: in ``output_timing`` the give-up of rows older than the claimed one (line 328), the claim of a row whose line start is also its last beat (343), the oldest waiting row's age at its ceiling (408), a line start that claims no row or is its row's last beat (428) and the start of the late mode (502), and in ``view_synthesis`` the code count of a cut-off row with fewer than 32 unissued pixels (196). The other three are release 1.7's, the part word's write address and its flush at a tick in ``source_line_store`` and one branch of ``view_disparity``. The sign-off bench's runs hold no early frame and no row without a line end. The cases that have them (Early frames and rows without a line end) run in four states in CI, but the simulator counts no coverage, so their reach of these branches was not measured.

Regression and sign-off
-----------------------

CI runs ``.ci/run``, which calls ``make ci``. Its targets run in this order, and the first failure stops it:

======================== ===================================================================
Target                   Runs
======================== ===================================================================
``make ci``              ``function``, ``function-1250``, ``model-test``, ``cases-check``,
                         ``cost-store-bench``, ``bank-latency``, ``bank-latency-bad``,
                         ``bank-latency-flip-bad``, ``bank-latency-lowbits-bad``, ``ci-flow``,
                         ``reset-check``, ``four-state-limits``, ``four-state-limits-bad``,
                         ``four-state-bench``, ``four-state-bench-bad``,
                         ``four-state-short-row``, ``four-state-short-row-bad``,
                         ``four-state-cases``, ``four-state-cases-bad``, ``late-short-bad``,
                         ``four-state-setting``, ``four-state-setting-bad``,
                         ``bench-setting-bad``, ``bench-early-bad``,
                         ``bench-free-bad``, ``bench-loose-bad``,
                         ``four-state-setting-fifo-bad``
``make ci-flow``         ``place``, ``equivalence``, ``early`` (both sign-off configurations
                         on the placed DEF), ``check-floorplan``, ``check-floorplan-bad``,
                         ``check-placed-timing``, ``check-placed-timing-bad``, ``picture``
======================== ===================================================================

The targets of the line period setting and the targets whose runs it lengthens took these times one after another on the same machine with 4 threads, against the same targets on release 1.5 (commit bcecaf1). Together they add about 2 minutes 50 seconds to ``make ci``, whose clean run took 16 minutes for release 1.5 (run 49):

============================ =============== ===============
Target                       Release 1.6     Release 1.5
============================ =============== ===============
``function``                 6 min 57 s      5 min 42 s
``four-state-setting``       72 s
``four-state-setting-bad``   4 s
``bench-setting-bad``        3 s
``four-state-bench``         16 s            11 s
``four-state-bench-bad``     18 s            11 s
``model-test``               7 s             5 s
``cases-check``              8 s             4 s
============================ =============== ===============

``function-1250`` runs the twelve runs of ``designs/stereo_rerender_1250.json``, which does not carry the new cases, so its time is unchanged.

The cases of runs 60 and 61 add eight cases to ``four-state-setting``. It took 3 min 47 s with seventeen of its nineteen cases beside a release run (run 61), and the two cases of run 60 take about 11 s each, and ``bench-early-bad`` and ``four-state-setting-fifo-bad`` take about 5 s each. ``.ci/run`` on a clean clone of commit 087d22a with an empty ``HOME`` passed in 22 minutes beside the release run of run 57. On commit 8bd9feb, with the power targets and their cases of run 63 (which CI does not run, though ``cases-check`` writes the cases), it passed in 25 minutes alone on the machine.

One layout, closed at the 1.25 GHz grade, is signed off at both grades. Checks that depend on the clock take ``GRADE=1250`` (the default) or ``GRADE=1100``:

===== ======== ===================================== ===================================== =============================
GRADE Clock    Design file                           Sign-off configuration                Functional constraints
===== ======== ===================================== ===================================== =============================
1250  0.8 ns   ``designs/stereo_rerender_1250.json`` ``signoff/stereo_rerender_1250.toml`` ``constraints/func_1250.sdc``
1100  0.909 ns ``design.json``                       ``signoff/stereo_rerender.toml``      ``constraints/func.sdc``
===== ======== ===================================== ===================================== =============================

``make check-targets`` runs the workload and cost store benches at the grade's clock and judges standard cell power against the grade's limit (Specification, Targets). ``make bus-figures`` times the buses with the grade's constraints. ``make views`` writes the grade's views into ``build/flow/views_GRADE/``, and ``make views-check`` reads them back against the grade's sign-off run in ``build/signoff_GRADE/``, whose report ``make check-targets`` also reads. To repeat the checks of the 1.1 GHz grade after its sign-off run, you can run ``make grade-checks GRADE=1100``.

``make signoff`` writes the views of both grades and runs the sign-off command on both configurations. It then runs the project's checks, whether or not a verdict failed:

========================= ==================================================================
Target                    Runs
========================= ==================================================================
``make layout-checks``    ``check-scan``, ``check-scan-bad``, ``reset-check``,
                          ``cost-store-bench``, ``bank-latency``, ``pin-contract-check``,
                          ``pin-contract-check-bad``, ``check-port-buffers``,
                          ``check-port-buffers-bad``, ``check-spares``,
                          ``check-spares-bad``, ``size-breakdown``, ``four-state-limits``,
                          ``four-state-short-row``, ``four-state-cases``, once
``make grade-checks``     ``check-targets``, ``bus-figures``, ``views-check``, for each grade
========================= ==================================================================

``make signoff`` passes only when every project check passes and both sign-off verdicts are PASS.
