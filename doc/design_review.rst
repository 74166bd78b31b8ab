Design review
=============

The plan was reviewed before design work by reviewers who had the requirements and the plan only. Each finding below shows a failing case, and the plan was changed for each. A second set of cases (S1 to S3) came from a later reading of the plan and the requirements. The last column names the test or run that covers the finding and its state in the commit that carries this file. Release 1.1 clocks every SRAM through a clock gate of its own, and that change of the plan was reviewed in the same way before its RTL was written (G1 to G4).

================ ======== ============================================= ============================================ ==========================================
Finding          Severity Failing case                                  Fix                                          Test or run
================ ======== ============================================= ============================================ ==========================================
R1               high     The check used unfinished right-view           64-deep DL delay line, a second window of    Bench run ``occlusion`` (foreground edge
                          disparities. With DL(x) = 30 and true          final DR values, last 63 checks drained      with DR far from DL); mutants
                          DR(x-30) = 10, the running minimum at step x   after the pass, included in D.
                          has seen only d = 30 to 63 and keeps an
                          occluded pixel.
R2               high     A blanking timer repeating 16,296 cycles       The timer fires only after 16,300 cycles     Bench run ``frames`` (frame ends after a
                          fired one cycle before a legal 16,297-cycle    without a real line start.                   16,296 and a 16,297 period)
                          line start.
R3               medium   The left window started at u-1, but chroma     Left window u-2 to u+66, right window u-66   Bench run ``subpixel`` (small disparities
                          taps reach u-2 (at u = 100, b = 0, DL = 1 px   to u+2.                                      at even and odd u)
                          the Cb tap at 98 has weight -0.055).
R4               medium   Filling from the background side needed        Fill in scan order from the last kept pixel  Bench run ``occlusion`` (left border, runs
                          unbounded look-ahead, and a 40-px wall at a    on the left; at line start the first kept    over 64 pixels)
                          line start has no left neighbour.              pixel within 64, else 0.
R5               high     Slot reuse assumed equal beat offsets in rows  Ring of 1,024 words (384 pixels of slack),   Bench run ``spacing`` (all-7, all-8, mixed,
                          n-3 and n. One gap bit could not record a      2-bit gap code, timestamp FIFO, input        a 9-cycle and a long gap)
                          legal 9-cycle gap.                             window stated.
R6               high     A pipelined reset opened the input before the  Equal depth R = 3, input opens with the      Bench run ``reset``; four-state reset
                          logic behind it and let ``vout_valid`` rise    last stage, clock gate enables forced on in  check on RTL and netlist (passes)
                          in reset; gated registers could stay unknown.  reset.
R7               medium   P1 = P2 = 255 saturates the forward costs,     P2 limited to 239 and P1 to P2 when taken;   Bench run ``config`` (out-of-range
                          and the rebuilt C is wrong. A stray packet     each row carries its own parameters.         penalties, packet in mid-frame)
                          gave two passes of one row different P2.
R8               medium   More lanes were claimed to shorten the pass.   Pass start fixed from the latest legal       Bench run ``workload`` (8-cycle beats on
                          With 8-cycle beats a 4-cycle step must start   arrival; extra lanes buy loop margin only.   full rows)
                          late and ends at the same time.
R9               high     Sampling with DL at the output position puts   Forward-mapped view disparity per view,      Bench run ``frames`` (foreground bar at
                          foreground edges t times the disparity step    larger disparity wins, holes from the        baseline codes 0, 64 and 128)
                          off (20 pixels at b = 0 with a 40-px bar).     background side.
R10              medium   The plane bus on M5 needs about 153 ps of 151  M7 between strong edge buffers, M5 stubs     Routed slack of every plane bus bit in the
                          ps, and a mid repeater adds about 13 ps.       only, no repeater, no M7 strap in the        bus plan; sign-off +62.8 ps (run 11)
                                                                         corridor.
R11              medium   Line store and reorder SRAMs had no early      Early clock for every SRAM; delay cells and  Hold at FF in sign-off; cell count by kind
                          clock, so 1,178 inputs miss hold by about 22   tree buffers counted.                        in run 01; hold +10.7 ps at FF (run 11)
                          ps at FF; delay cells were missing from the
                          size estimate.
R12              medium   Gated output registers add 29 to 44 ps        The 91 video port registers are ungated and  Sign-off clocks check at every corner:
                          against the 30 ps port window.                stay on the common tree, bounded at 30 ps    passes, port skew 12.8 ps in func (run 11)
                                                                        of skew; no branch of their own (the
                                                                        specification's decision, Clock gating).
R13              medium   The block took the whole 2% drop, but the      Grid sized for 1.5%; the limit stays 2%.     Sign-off ir figure on the routed layout
                          chip grid's drop adds to it.                                                                1.20% (run 11)
S1               high     The upper bound of D is near 49,496, not       D derived from a latest-legal row followed   Bench run ``late`` (slowest row, then a
                          51,500. With D = 50,200 a slow row n-3 and a   three rows later by a 7-cycle row; D =       7-cycle row three later)
                          fast row n overwrite right-eye word 255        49,200 leaves 296 cycles.
                          before it is read.
S2               medium   A row with gaps repeating 7, 7, 10 needs 640   At most 16 events within D cycles are        Bench run ``overflow``
                          timestamps a line, far beyond any FIFO.        guaranteed; the discard rule is stated and
                                                                         modelled.
S3               medium   A packet sent between reset and the first      Packets are taken as soon as the port        Bench run ``config`` (packet between reset
                          frame start could be ignored while the engine  opens; only pixel beats wait for a frame     and the first frame start)
                          waits for a frame start.                       start. Reset values are stated.
G1               medium   The plan fed each SRAM gate from release      The gate is fed three stages above the       Sign-off hold at FF on every SRAM input;
                          1.0's buffer point and called the macro one   nearest ungated leaf (a stage is 14 to 18    hold delay cells at SRAM pins counted by
                          tree stage early. In 1.0 the macros sat       ps at FF); the plan states the measured      the size breakdown
                          within 8.4 ps of their input registers at     offset and that delay cells carry the
                          FF, and the gate is 13.4 ps slower than the   margin.
                          buffer: 22 inputs miss hold (bank 14
                          ``wd_in[5]`` at -6.7 ps).
G2               low      The wrapper's ``ICGx1`` gives 293 ps of       The plan names the ``ICGx4`` and its sizing  Sign-off slew on the 24 SRAM clock pins
                          transition into the 25 fF clock pin at SS,    after the tree. Sizing at the floorplan      and sign-off equivalence on the routed
                          above the views' 227 ps; only a swap at the   changed the placement and cost 200 um2 of    netlist (run 20); run 19
                          tree, which the plan did not name, fixed it.  cells (run 19), so the swap stays there.
G3               low      With ``rst_n`` sampled low at edge e, an      The plan states that an access registered    Bench run ``reset``; four-state reset
                          access registered at e+2 still clocks its     before e+3 completes at e+3 and that the     check
                          macro at e+3, while the plan said macros      macros are unclocked from e+4.
                          were unclocked from e+3.
G4               low      A bank that reads and writes 512 words a      The plan gives 1.7% on the workload and      Sign-off power on the workload activity
                          line is enabled in 3.1% of cycles, not the    3.1% on full-width rows, with the gated
                          1.7% quoted beside it.                        pin power of each (1.2 and 2.2 mW).
================ ======== ============================================= ============================================ ==========================================
