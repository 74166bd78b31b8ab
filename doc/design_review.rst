Design review
=============

The plan was reviewed before design work by reviewers who had the requirements and the plan only. Each finding below shows a failing case, and the plan was changed for each. A second set of cases (S1 to S3) came from a later reading of the plan and the requirements. The last column names the test or run that covers the finding and its state in the commit that carries this file. Release 1.1 clocks every SRAM through a clock gate of its own, and that change of the plan was reviewed in the same way before its RTL was written (G1 to G4). The release 1.2 ECO was reviewed from the specification and the ECO plan alone (E1 to E11; the plan is in commit cbe3fe9). The plan of release 1.3, in the specification's Floorplan and Sizes sections, was reviewed from the specification alone (P1 to P14). The release 1.4 ECO was reviewed from the specification and the ECO document alone (Q1 to Q10). The 1.25 GHz grade of release 1.5 was reviewed from the requirements and the specification with the grade's section alone (T1 to T4). The line period setting of release 1.6 was reviewed from the requirements, the specification and the interface document alone (V1 to V10, Release 1.6).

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
E1               high     The plan did not say where the RTL patch      The plan states that the patch takes the     Sign-off equiv on the ECO layout against
                          takes the limit. A patch in stage g gives     limit of the ``sample_g`` outputs and keeps  the patched netlist (run 28)
                          the patched netlist ``sample_g`` = 4 for a    stage g's 0 to 1,023, as the layout does,
                          sum of 2 and the ECO layout 2, so register    so every register pairs by name.
                          equivalence fails on 12 register inputs.
E2               medium   The plan said the late row passes the codes   The plan names the row before the late row.  Bench run ``limits`` (its pass-through
                          below 4 and above 1,019. The late row's own   The case already put every code from 0 to 5  row, counted by the generator);
                          values are open; the row before it passes     and 1,018 to 1,023 there.                    ``make eco-limits-bad``
                          through, so codes there would go unchecked.
E3               medium   Edges between 4 and 1,019 overshoot by 11     The case adds small edges whose samples      Bench run ``limits`` (counts in
                          codes or more, so samples never reach 1 to    land on 1 to 3 and 1,020 to 1,022, and       *Verification*); ``make eco-model-test``
                          3 or 1,020 to 1,022 before the limit, and no  pixels at threshold code 1 whose eye
                          pixel flips from the nearer eye to a blend    difference exceeds 4 only before the limit,
                          (sL 1,021, sR 1,016 at threshold code 1).     in luma and chroma and both views.
E4               medium   A scan link QN, delay cell, delay cell, SI,   The rule follows buffers and delay cells     ``make eco-checks`` (scan shift through
                          or a buffer feeding both SI and logic, would  through any number of them, and the stage    all 16 chains of the ECO netlist)
                          move the scan path onto the limit, and a      stops on a buffer that feeds both. The plan
                          flush of all 0 or all 1 would fail.           says so; release 1.1 has no mixed buffer.
E5               medium   A repair after routing left new cells         After any repair the stage places the        ECO stage log (run 27): the repair
                          unrouted and untimed in the written           cells in fill, fills, routes, extracts and   changed nothing, and the route after it
                          database, and the goals did not count them.   times again; ``cells_added`` is bounded by   found no violation
                                                                        the planned cells, so a repair cell fails.
E6               medium   The 40 register nets are rerouted, scan       Sign-off times hold in ``scan_shift`` on     Sign-off slack, ``scan_shift`` hold at
                          branches too, while the scan hold from them   the ECO layout; the stage reports the hold   SS, TT and FF (run 28)
                          was 12.1 ps and every start net is held.      out of the registers (12.5 ps after).
E7               low      The plan took a QN-only flop to mean an       The plan states that synthesis keeps every   Sign-off equiv of the stage h registers
                          inverted value, without checking that all     register's polarity and that the logic is    (run 28)
                          ten bits of a sample share one polarity;      correct for one shared polarity; the
                          mixed polarity corrupts 16 values.            equivalence check covers a mixed one.
E8               low      The worst path has four cell levels with the  The plan counts four levels and gives the    Sign-off setup at SS (run 28)
                          buffer, not three, so the estimate of about   measured stage h slack.
                          100 ps of 137 ps was low.
E9               low      The goals left out the 23.5 mW standard cell  Goal ``cell_power_mw`` (power less macro     Sign-off goals (run 28)
                          limit, and "nets rerouted as measured" can    power) at most 23.5; ``nets_rerouted`` at
                          never fail.                                   most a third over the planned nets.
E10              low      Scan capture responses of release 1.1 do not  The plan and the integration notes say       Not testable here; stated for the top
                          hold: with ``sample_g[0]`` = 0 stage h        that patterns must be generated again from
                          captures the function of 4.                   the release 1.2 netlist.
E11              low      The plan locks and then deletes fill cells    Sign-off's frozen placement leaves fill      Sign-off frozen, placement 0 changes
                          that the frozen placement keeps.              cells out, so none needs an entry; the plan  (runs 27 and 28)
                                                                        says so.
P1               high     A limit moved ahead of the stage g registers  The pass-through row runs through the same   Bench run limits (pass-through codes 0 to
                          might let a value reach stage h unlimited     taps at phase 0 and the same stage g limit;  5 and 1,018 to 1,023 in both eyes, luma
                          through a pass-through or bypass, so the      the sample registers have no reset or        and chroma); the bench's range check on
                          single limit might not equal release 1.2's.   bypass. The specification says so (View      every beat; sign-off faults
                                                                        synthesis).                                  pass_through_unlimited and
                                                                                                                     samples_full_range
P2               high     Filler pixels were not defined, and beats of  The specification defines which pixels of a  Bench run late (41 filler beats in each
                          a cut-off row that output timing sends could  cut-off row are fillers and gives each the   view, compared beat by beat); sign-off
                          still carry 0.                                black pixel in both views (Output timing,    fault filler_zero; model self-test fault
                                                                        Cut-off rows); the interface lists the codes filler
                                                                        of every beat.
P3               high     No frozen layer set was named, and a tie      The base layers are the cells and fill, as   Routing layers of the flow (M2 to M7);
                          connection on M1 could not be cut in a metal- sign-off's frozen base_layers keeps them;    make check-spares on the routed DEF. A
                          only change.                                  signals route on M2 to M7, so every spare    trial ECO was not run in release 1.3 and
                                                                        pin is reached through V1.                   is open
P4               high     A spare flip-flop without scan or reset       Kept outside the chains as the plan          make check-spares (no spare in a chain);
                          becomes an unscanned register once an ECO     requires, so the chains and patterns of      make check-scan (16 chains); integration
                          uses it.                                      release 1.3 do not depend on spares; the     notes, Scan
                                                                        mix's limits (reset term through AO21 or
                                                                        OA21, patterns generated again after a
                                                                        change) are stated.
P5               high     The pin contract left out the M7 supply       The contract holds VDD and VSS with their    Floorplan stage power grid check; sign-off
                          straps that are the block's supply pins.      shapes, and the power grid check of the      frozen ports, pins, pin order and outline
                                                                        floorplan compares the supply pins with it.  against release 1.1's DEF
P6               medium   Repair could remove or change a spare flip-   Each tie net is dont_touch from placement,   make check-spares (812 cells with their
                          flop, or buffer a tie net of 25 loads.        and each spare flip-flop is set dont_touch   masters, each tie net on its own group's
                                                                        once the tree is built.                      inputs only)
P7               medium   Spare flip-flops add ungated leaves that      The flip-flops are leaves of the register    Sign-off clocks (port skew), hold at FF on
                          could shift the SRAM gates' feed, the port    tree like any register; nothing else changes every SRAM input and power goals (run 33)
                          registers' window and power.                  in the tree rules.
P8               medium   No groups stood at the line store and reorder Line store control 2, reorder 1 and view     doc/spare_cells.rst (make spare-table) and
                          control, the view read bridge or stage j, and read bridge 1 groups; stage j is in the      doc/spare_map.png
                          15 cost store groups met four stations.       stages g and h region; one cost store group
                                                                        for each bank among its station's cells
                                                                        facing the bank.
P9               medium   The mix is weak: LVT, x1 drive, no tie-high,  Kept for area; the specification states      Not testable before an ECO; stated in the
                          no hold cell, one register per group.         which changes the mix cannot build in one    specification (Spare cells)
                                                                        group and how neighbouring groups serve
                                                                        them.
P10              medium   The port buffer distance and the rules for    Every port but clk and the plane bus has one make check-port-buffers and check-port-
                          scan_en, scan outputs and rst_n were not      buffer at its pin, BUFx4 for inputs and      buffers-bad
                          given.                                        BUFx2 for outputs, dont_touch and fixed,
                                                                        within 5 um.
P11              medium   Moving buffers to the pins brings the pin-to- The budgets are timed on the routed layout   Sign-off slack on every port group; make
                          register wire into the port budgets.          with that wire.                              views-check (run 33)
P12              medium   The area and power margins are small (86 um2, The sign-off goals hold both with spares     Sign-off goals cell_area_um2 and
                          0.8 mW).                                      included.                                    cell_power_mw (run 33); make size-
                                                                                                                     breakdown
P13              low      Spare regions found on an unlegalized         The placement script stops when a region's   make check-spares (58 groups by region)
                          placement could come out empty without an     query finds no cell.
                          error.
P14              low      The plan did not say how sign-off treats      Sign-off takes unloaded spares without an    Sign-off equiv, rtl, slack and lvs (run
                          spares in equivalence, timing and LVS.        entry; the project's equivalence check keeps 33); make equivalence
                                                                        them in the placed netlist.
Q1               low      The guard's text says it takes a width that   Reworded in the ECO document: the guard      ECO document, The change; four-state and
                          differs in more than its last pixel, but      compares bits 10 to 1 of the last indices.   two-state runs of short and late_short
                          widths 8 and 9 differ in the last pixel and   Such rows break the frame rules, so their    (run 37)
                          are guarded.                                  pixels are not specified.
Q2               high     If started fired only on valid tags, or an    Checked in the RTL: started follows every    Bench run edges (frames of different
                          invalid tag's width were not reset,           line tick, and the input unit resets every   widths, no row guarded) and all twelve
                          width_last could keep the last row of the     row tag to 0, so an internal tick or a tick  runs in four states on the patched copy
                          previous frame or be unknown after reset, and after reset leaves width_last at 2,047.      (run 37)
                          the first row of a legal frame could be
                          zeroed.
Q3               low      A short row followed by an internal tick      Run in four states and in two (run 43). The  make four-state-cases (runs 43 and 44)
                          inside the frame, or rows wider than the      cut-off short row and the wide rows are      passes on release 1.5's RTL; four-state-
                          first row, may leave a row unguarded that     guarded. The row after an internal tick      cases-bad
                          reads missing words.                          inside a frame was not, and was lost with
                                                                        every later row. From release 1.5 its census
                                                                        takes the row itself as its row above, as
                                                                        the first row of a frame does.
Q4               high     The ECO document gave no evidence that the    The document cites the four-state runs:      make eco-four-state-short-row, four-state-
                          fix works: the twelve cases show no           release 1.3's RTL loses the short case from  short-row-bad, eco-bench-bad (run 37)
                          regression only, since the guarded row is not the row after the short row, the patched RTL
                          specified.                                    passes every beat.
Q5               low      No error found in the cone's polarity or      None needed.                                 Sign-off equiv and rtl on the ECO netlist
                          tree.                                                                                      (runs 38, 39)
Q6               high     The ECO document named no equivalence check   Sign-off's equiv check compares the final    Sign-off equiv and rtl (runs 38, 39)
                          of the ECO netlist.                           netlist with the patched RTL as synthesis
                                                                        maps it, and its rtl check with the patched
                                                                        RTL; the document says so.
Q7               medium   The ECO drains the reorder group and five of  The document gives the map group's distance  doc/spare_cells.rst from the ECO layout
                          six output groups, reserved for fillers, the  (90.9 um) and what each region keeps (8 and  (make eco-spare-table)
                          event FIFO and the reorder enable, and did    50 cells, output_5 untouched).
                          not say why the view map group was not used.
Q8               low      The net bound's derivation quoted release     Reworded: the third is the allowance of      Sign-off goal nets_rerouted (runs 38, 39)
                          1.2's moved neighbours as a third, which is   release 1.2's bound (357 for 268 nets); its
                          12%.                                          ECO moved 12%.
Q9               medium   The stage times only the late and width_last  Left to sign-off, which times both modes at  Sign-off slack and electrical (run 39)
                          registers and the design's worst paths; slew, every corner and checks every slew,
                          capacitance, hold at SS and scan_shift were   capacitance and fanout limit; the document
                          not reported.                                 says so.
Q10              medium   The capture logic of late changes, so release Not closed: the project has no pattern       make check-scan on the ECO layout (shift
                          1.3's expected scan capture responses are     generator. Listed in the integration notes   only); open
                          stale.                                        and the README.
T1               high     At 1.1 GHz the Targets table kept release     Declined in part. Those goals were release   Sign-off goals of both configurations
                          1.1's 23.5 mW and 14,549 um2, while the       1.1's own, not the requirements' or the      (cell_power_mw, cell_area_um2,
                          grade's section gave the same layout 24.6 mW  locked limits'; release 1.5 replaces them at hold_slack_func_FF_ns)
                          and 15,300 um2. A layout at 24.0 mW and       both clocks, and the Targets table now says
                          14,800 um2 passed the grade and failed the    so in both columns. Hold at FF keeps release
                          1.1 GHz column.                               1.1's +7.565 ps at both clocks.
T2               low      The grade scales dynamic power and holds      Both goals stand as set. The section says    Sign-off goal cell_power_mw at both clocks
                          leakage, but 24.6 mW was 28.0 mW scaled       that 24.6 mW at 1.1 GHz is 27.9 mW at 1.25
                          whole. A layout at 27.95 mW at 1.25 GHz draws GHz, so the 1.1 GHz goal binds first.
                          24.63 mW at 1.1 GHz and fails one sign-off.
T3               low      The SRAM views' power at 1.25 GHz, 1.3 mW     Corrected to 4.6 mW.                         Sign-off power at both clocks
                          scaled and 3.1 mW held, is 4.6 mW, not 4.5
                          mW.
T4               medium   The line period target read 16,296 cycles or  The target reads 16,296 cycles, the shortest Sign-off goal bench_line_cycles (bench run
                          less, but a 16,000-cycle period cuts the      period that the rules allow. The bench's     workload)
                          passes of a full-width row short and breaks   figure is the shortest line period of its
                          the latency bound.                            workload.

================ ======== ============================================= ============================================ ==========================================

Release 1.6
-----------

The line period setting of release 1.6 was reviewed from the requirements, the specification's Line period setting section with the sentences that refer to it, and the interface document's Schedule packet section alone. The RTL, the model and the testbench were not read. The cases were worked by hand and with short calculations that are not kept: beat arrival at every phase of the 148.5 MHz pixel clock against the word deadlines for 1080p60 and 1080p50 at both clocks, the drain across a change of setting in both directions, the ends of the field ranges, the bounds on D, and a reset and a packet in mid-traffic. The Fix column gives the change that was made or the reason for none, and the last column the run that covers it.

These held: the word deadlines of the table's settings at every phase (the worst word is 319, with 6 cycles in hand at 1.25 GHz and E = 208, and 602 at 1.1 GHz and E = 0), the line periods and D of the four settings, D below four line periods at every L (by L - 316), the line store bound E <= 296, the output replay before the next tick, the 18-bit timestamps and the 15-bit schedule count at L = 32,767, and the limiting of L and E. In both directions the previous frame's rows finish on internal ticks of their own setting before a frame start that meets the frame-gap rule, so no pass, view side or timestamp mixes two settings.

================ ======== ============================================= ============================================ ==========================================
Finding          Severity Failing case                                  Fix or reason                                Test or run
================ ======== ============================================= ============================================ ==========================================
V1               high     A schedule packet inside a row ends the row   Taken. The Interface says that only a pixel  Bench case with a schedule packet inside a
                          by the Interface's Input beats rule (the beat beat with ``vin_line_end`` ends a row and    row (run 52)
                          with ``vin_line_end`` is the row's last, and  that a configuration beat with it is a
                          later pixel beats outside a row are           schedule packet that ends no row, and a
                          discarded), while the Specification's table   receiver reads the forwarded packet by
                          says that it only updates the pending         ``vout_config``. The RTL ends a row only on
                          setting. At 1.1 GHz, reset setting, a packet  a pixel beat.
                          taken 7 cycles after pixel 959 of row 500,
                          pixel 960 7 cycles after it: by the Interface
                          the row keeps 160 of its 320 words, counts as
                          short and late, and rows 499 to 501 are not
                          specified. The forwarded packet also puts
                          ``vout_line_end`` inside an output row.
V2               high     The four-line-period limit stays 65,184       Taken. Latency and Targets give 65,184       Sign-off goal bench_latency_cycles (reset
                          cycles in Latency (the specification's        cycles as the limit at the reset setting,    setting); bench D check against 3L + 300
                          limit), in Targets (D = 49,200, limit 65,184, where the sustained workload and the locked  and four periods on every beat (run 52)
                          at both clocks) and in the 1.25 GHz grade     latency goal run, and 4(L - 4) at a setting,
                          section (every cycle count stays, D = 49,200, with D = 3L + 300 constant for a setting.
                          timer 16,300). The table's 1080p50 setting at The locked limit is unchanged.
                          1.25 GHz (L = 22,226) gives D = 66,978, and
                          every L from 21,629 gives D above 65,184.
                          Checked against a fixed 65,184 that setting
                          fails. D also changes with the setting, while
                          the requirements ask for a latency constant
                          to the cycle.
V3               medium   The frame-gap rule for a smaller D lets two   Taken: D(before) - D(new) + 7 in the         Bench case of a change to a smaller D (run
                          output beats leave one cycle apart. At 1.25   Specification and the Interface.             52)
                          GHz, a frame at L = 22,226 (D = 66,978), a
                          schedule packet for L = 18,522 taken at t and
                          the next frame start at t + 11,113, the
                          earliest that D(before) - D(new) + 1 allows:
                          the packet leaves at t + 66,978 and the frame
                          start at t + 66,979. A receiver that needs 7
                          cycles between beats, as this engine's input
                          does, discards the frame start and loses the
                          frame.
V4               medium   The late-row window does not move with E. At  Taken. Line period setting gives the late    Cases ``setting_late_window`` (L = 18,522,
                          a setting a row is on time up to 48j + 640 +  window as 250 - E past the row's own         rows late by 1, 13, 26 and 27 at E = 224,
                          E, but its outcomes hold only up to 48j +     deadline (words by 48j + 890), Cut-off rows  by 1 at E = 296) and
                          890, so at E = 208 a row may be only 42       says so, and the Interface gives the line    ``setting_cut_window`` (L = 16,400, E =
                          cycles late, and from E = 250 no late row has store margin as 296 - E.                     100, cut-off rows at the window's edge,
                          specified outcomes. Video timing and the                                                   inside it and a cycle beyond) pass (run
                          input window and Cut-off rows still promise                                                61)
                          them for rows late by up to 250 cycles. At L
                          = 18,522, E = 296, a row whose word 319 ends
                          at 16,300 is 52 cycles late: one section
                          specifies its timing, the row before it and
                          its fillers, the other nothing, and by the
                          overwrite bound (D + 348 > 3L + 596) a row n
                          of 7-cycle beats three periods later
                          overwrites its right-eye word 255 before the
                          read. The Interface's Where requests meet
                          still gives 296 cycles of line store margin,
                          which is 296 - E.
V5               medium   The FIFO rule (at most 16 events within any D Taken: the events of both frames count       Cases ``setting_fifo_limit`` (16 entries
                          cycles) does not say which D applies around a against the FIFO's 16 within the larger D,   across a change to a smaller D) and
                          change to a smaller D, where old events stay  in the Specification and the Interface.      ``setting_fifo_over`` (one event over, row
                          for D(before). At 1.25 GHz, the last row of a                                              3's line start discarded) pass (run 61)
                          frame at L = 22,226 at t = 0, 13
                          configuration beats 7 cycles apart with the
                          last (a schedule packet for L = 18,522) at t1
                          - 11,113, the next frame start at t1 =
                          111,110: no window of 55,866 cycles holds
                          more than 16 events, but the line start of
                          row 3 at t1 + 55,554 finds 16 waiting (13
                          configuration beats due until t1 + 55,865 and
                          three line starts) and is discarded, so the
                          frame's pixels are not specified.
V6               medium   The limit E <= L - 16,284 does not keep the   Taken in the RTL and the text: E is limited  Bench case with an out-of-range E (run 52)
                          passes before the next tick. It makes E +     to L - 16,300, so the passes end at least 16
                          16,280 equal to L - 4, the earliest next      cycles before the next tick at every
                          tick. At L = 16,300, E = 16, W = 1,920 and a  setting, as at the reset setting. At L =
                          16,296-cycle period, the last disparity       16,300 the pass delay is 0.
                          (pixel 0, reorder group 0, which the view
                          side reads first) is written in schedule
                          cycle 16,296, which is cycle 0 of the next
                          tick. At the reset setting the same step had
                          16 cycles in hand.
V7               low      E = 208 leaves 6 cycles at 148.5 MHz, and the Taken: E = 224 serves 148.5 and 148.35 MHz   Bench cases of the table's 60 and 50 Hz
                          table gives no setting for the 1000/1001      at 1.25 GHz (22 and 6 cycles in hand), and   settings (run 52) and of its 59.94 Hz
                          rasters. A 1080p59.94 source at 1.25 GHz      both tables give the 59.94 Hz settings. The  settings at both clocks (run 61)
                          (148.35 MHz, line of 18,537.0 cycles, L =     49.95 Hz rasters are not in the tables.
                          18,541) with the table's E = 208 ends word
                          319 at 16,170, 10 cycles late, so every row
                          is late and every row before it leaves as the
                          input pair.
V8               low      Video cadence gives the 1080p60 row at 1.25   Taken: Video cadence reads 202.              Text only
                          GHz as up to 201 cycles late at beat 1,919,
                          while Line period setting gives 202 (16,154 -
                          15,952 with the phase term), the figure from
                          which E = 208 is derived.
V9               low      The reason that the reorder memory binds less Taken: Latency at a setting says that the    Text only
                          is incomplete. The view side runs at most 4   check's writes and the view side's reads of
                          pixels ahead of the output port, so its reads a latest-legal row both move E later, so the
                          of a latest-legal row n-3, which arrives E    870 cycles stand.
                          cycles later, move E cycles later as well as
                          the check's writes. The margin stays at 870
                          cycles and does not grow. The conclusion
                          holds.
V10              low      The outcome of the first frame after a reset  Taken: the table of where the setting meets  Bench case of a reset after a change (run
                          is not stated when the source keeps a setting traffic and the Interface say that frames    52)
                          other than the reset value. With 1080p60 at   before a schedule packet run at the reset
                          1.25 GHz (L = 18,522, E = 208) and reset      setting and that the packet must be sent
                          released at row 400, the next frame runs at L after every reset before the first frame
                          = 16,300 unless a packet is sent first, so    start.
                          the timer ticks 16,300 cycles into every
                          18,518-cycle line. The table does not say
                          that this frame's beat times and pixels are
                          not specified, nor that the next frame after
                          a schedule packet is correct.
================ ======== ============================================= ============================================ ==========================================
