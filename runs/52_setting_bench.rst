Release 1.6: the bench of the line period setting
=================================================

Runs: the bench, model and cases of the line period setting on commits 53edcd2 to 631a52e (RTL of 00a2e1b). The model takes the setting from the schedule packet, and the bench decodes it from the stimulus through the input rules on its own, without the model, and checks every beat's delay against D = 3L + 300 and below four of the shortest line periods of its frame (*Verification*). A run may name several cases, each from its own reset, because the sign-off design check takes at most twelve runs.

============================= =========== =========================================================================
Case                          Cycles      What it checks
============================= =========== =========================================================================
``raster_1080p60_1250``       1,020,527   1080p60 at 1.25 GHz (lines of 18,518 and 18,519 cycles, beats 8 or 9
                                          apart), L = 18,522 and E = 224, two frames 45 blank lines apart
``raster_1080p50_1100``       1,074,589   1080p50 at 1.1 GHz (19,555 and 19,556, beats 7 or 8), L = 19,559
``raster_1080p50_1250``       1,220,528   1080p50 at 1.25 GHz (22,222 and 22,223, beats 8 or 9), L = 22,226, E = 224
``raster_1080p60_1100``       898,589     1080p60 at 1.1 GHz with the reset setting sent as a packet
``raster_short_*``            100,071 to  one frame of two full-width rows of each raster after its packet, for the
                              131,639     sign-off bench
``setting_change``            393,893     a packet inside a row, packets in the blanking while the last rows drain,
                                          changes in both directions, a frame at the smaller D exactly 7 cycles of
                                          output after the last beat before it
``setting_reset``             273,631     a reset in mid-traffic after a change, a beat in the first cycle after
                                          reset ends, the frame after it at the reset setting and after a packet
``setting_limits``            233,730     L below 16,300, E above its limit, full rows at the limited values
``setting_late``              261,565     a row at E = 224 whose worst word ends at 48j + 890, 26 cycles late
``short_internal_later``      591,748     review Q3's internal tick in a later frame
============================= =========== =========================================================================

Results on release 1.6's RTL:

- The sign-off bench (``signoff run ... --only lock,design,bench``) passes all twelve runs at 0.909 ns (45 s) and at 0.8 ns (41 s), in folders of their own, with the short raster cases, ``setting_change``, ``setting_reset`` and ``setting_limits`` behind eight of the twelve runs.
- ``make four-state-setting`` runs the nine full cases in four states and from five two-state starts, and passes (72 s). ``four-state-setting-bad`` (an active setting without reset) loses every beat in four states, and ``bench-setting-bad`` rejects beats expected at D = 49,200 across a change.
- ``make cases-check`` and ``make model-test`` pass; every case of release 1.5 is written byte for byte as before.

The full raster cases, ``setting_late`` and ``short_internal_later`` run in CI with the simulator, and not in the sign-off bench. The netlist runs of sign-off repeat every run from four starts on two netlists, and its runs took 3,041 s at 8 jobs on release 1.5's twelve runs (run 54). With the full raster cases in them the twelve runs grew from 3.6 to 9.3 million cycles. With the short cases they take 5.0 million.

Not built: a case that overflows the timestamp FIFO across a change of D (review V5), a cut-off row at a setting other than the reset one, and the 59.94 Hz settings.
