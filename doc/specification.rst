Stereo baseline re-rendering engine
===================================

The engine takes a 1080p60 stereo pair as one video stream, finds the disparity of every left-eye pixel with a two-path semi-global matcher, and renders a new left and right view at a configured fraction of the camera baseline. The rendered pair leaves in the same format as the input, a constant number of cycles later. The block is ``stereo_rerender``, one flat level on ASAP7, clocked at 1.1 GHz (909 ps), with about 48,000 standard cells and 24 SRAM macros.

Ports, registers and the configuration packet are in the interface document (Interface, all sections). This document covers the algorithms, the line schedule, the memories, the latency, clocking and reset, the floorplan and the power grid. Every rule that verification needs is stated once, here or in the interface document.

Data flow
---------

Row r of a frame arrives in line period r. Each line start begins one schedule, and every unit keys on it. In line period n:

========================================== ======================== ==============================
Unit                                       Works on                 Reads
========================================== ======================== ==============================
``video_input``, ``source_line_store``     writes row n
``census_transform``, ``forward_path``     row n-1                  rows n-2, n-1, n (line store)
``reverse_path``, ``consistency_check``    row n-2                  forward costs of row n-2
``disparity_reorder``                      writes row n-2,
                                           reads row n-3
``view_disparity``, ``view_synthesis``     row n-3                  row n-3 (line store),
                                                                    its disparities
``output_timing``                          row n-3 and all beats    timestamp FIFO
========================================== ======================== ==============================

The forward pass of row n-1 and the reverse pass of row n-2 run in lock step, one pixel step every 8 cycles, 64/``LANES`` cycles of which carry arithmetic. ``LANES`` is 8 (the planned and built value). A row of W pixels takes W steps.

Pixel format
------------

A beat carries one left and one right pixel, ``vin_data[19:0]`` and ``vin_data[39:20]``, each ``{C[9:0], Y[9:0]}``. Chroma is 4:2:2, with Cb on even and Cr on odd pixels (pixel 0 of a row is Cb). The census and the disparity search use luma only.

Algorithms
----------

All arithmetic is on unsigned integers unless a signed value is stated. The reference model (``model/sre_model.py``) follows this section bit for bit. Release 1.2 held its rules in a patched copy of the model, while ``model/`` kept release 1.1's.

Census
~~~~~~

The census of pixel x of row m (the centre row) is a 16-bit word. Bit i is 1 when the luma of neighbour i is less than the luma of the centre pixel (row m, column x). The neighbours are:

===== ========== =====================
Bits  Row        Column offsets
===== ========== =====================
0-4   m-1        -4, -2, 0, +2, +4
5-10  m          -6, -3, -1, +1, +3, +6
11-15 m+1        -4, -2, 0, +2, +4
===== ========== =====================

Bit order follows the table from left to right (bit 0 is row m-1, offset -4). Columns outside the row take the edge pixel (column 0 or W-1). Row m-1 of the first row of a frame, and of any row that follows a tick without a row, is that row itself, and row m+1 of the last row is the last row itself. Each eye has its own census, cL from the left eye and cR from the right eye.

Matching cost
~~~~~~~~~~~~~

For d = 0 to 63, C(x,d) = popcount(cL(x) xor cR(x-d)), a value from 0 to 16. Where x-d < 0, C(x,d) = 16.

Forward path
~~~~~~~~~~~~

P1 and P2 are the row's penalties (Interface, Configuration packet), with P1 <= P2 <= 239.

* L(0,d) = C(0,d).
* For x >= 1: A(x,d) = min(L(x-1,d), L(x-1,d-1) + P1, L(x-1,d+1) + P1), where a term with d-1 < 0 or d+1 > 63 is left out, and L(x,d) = C(x,d) + min(A(x,d) - M(x-1), P2).
* M(x) = min over d of L(x,d).

L never exceeds 16 + 239 = 255, so it is held in 8 bits without saturation. The recursion never waits for the 64-way minimum: M(x) = min(U(x) - M(x-1), V(x) + P2), with U(x) = min over d of (C(x,d) + A(x,d)) and V(x) = min over d of C(x,d). Both minima are free of M(x-1) and are pipelined off the loop, so only this scalar update closes once a pixel step.

Each pixel's 64 forward costs Lf(x,0..63) are written to the cost store as two 256-bit words. Word h holds Lf(x, 32h + i) in bits [8i+7:8i].

Reverse path
~~~~~~~~~~~~

The reverse path reads the forward costs and rebuilds the matching cost, so it needs no source rows: C(0,d) = Lf(0,d), and for x >= 1, C(x,d) = Lf(x,d) - min(Af(x,d) - Mf(x-1), P2), where Af and Mf are computed from Lf(x-1) as in the forward path. The rebuilt cost equals the forward one exactly, because no value saturates and the row carries its own P1 and P2 to both passes.

The right-to-left recursion uses the same rule: Lb(W-1,d) = C(W-1,d), and for x < W-1, Lb(x,d) = C(x,d) + min(Ab(x,d) - Mb(x+1), P2) with Ab(x,d) = min(Lb(x+1,d), Lb(x+1,d-1) + P1, Lb(x+1,d+1) + P1).

The aggregated cost is S(x,d) = Lf(x,d) + Lb(x,d), 9 bits.

Winner and quarter-pixel fit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The winner d* is the d with the lowest S(x,d), the lowest d on ties. With a = S(x,d*-1), b = S(x,d*) and c = S(x,d*+1):

* If d* is 0 or 63, or den = a + c - 2b is 0, the offset is 0.
* Otherwise n = abs(a - c), and k is 0 when 4n < den, 1 when 4n < 3 den, and 2 otherwise. The offset is +k when a > c, -k when a < c and 0 when a = c.

The left disparity is DL(x) = 4 d* + offset, in quarter pixels from 0 to 252. Code 255 marks an occluded pixel.

Consistency check
~~~~~~~~~~~~~~~~~

The right-view disparity of right pixel xr is DR(xr) = the d that gives the lowest S(xr+d, d) over d = 0 to 63 with xr+d <= W-1, the lowest d on ties. Left pixel x is tested at xr = x - floor((DL(x) + 2) / 4). It is kept when xr >= 0 and abs(DL(x) - 4 DR(xr)) <= 4, and is marked occluded (code 255) otherwise.

During the reverse pass DR(xr) collects its candidates in a 64-entry window of running minima. DR(xr) is final only at the step of pixel xr, so left disparities wait in a 64-deep delay line and final DR values are kept in a second 64-entry window. The last 63 checks drain after the pass, one a cycle. Checked disparities leave in descending x.

Occlusion fill
~~~~~~~~~~~~~~

The fill runs in scan order. An occluded pixel takes the disparity of the last kept pixel to its left, which is its background side. Occluded pixels before the first kept pixel f of the row take DL(f) when f <= 63, and 0 when f > 63 or the row has no kept pixel. A pixel whose value came from the fill is marked filled. The filled disparity is written DF(x).

View disparity
~~~~~~~~~~~~~~

The baseline code B (0 to 128, for b = B/128) places view 0 at t0 = (128 - B)/256 and view 1 at t1 = (128 + B)/256 of the way from the left camera to the right one. With Tv = 128 - B for view 0 and 128 + B for view 1, the shift of left pixel x in view v is s(x) = floor((Tv DF(x) + 512) / 1024) whole pixels, and the pixel lands at p(x) = x - s(x).

Each view has a map of positions 0 to W-1. Every entry holds a disparity, a landed flag and the filled mark of the pixel that landed. The map is built in ascending x with a frontier F, the highest position assigned so far (initially -1):

1. If p(x) > F, positions F+1 to p(x)-1 that are 0 or more become holes with disparity DF(x), position p(x) becomes landed with DF(x) and the filled mark of x, and F becomes p(x).
2. If p(x) <= F and p(x) >= 0, position p(x) becomes landed with DF(x) and the filled mark of x when it is a hole, or when it is landed with a smaller disparity. An equal disparity leaves the earlier pixel in place.
3. If p(x) < 0, nothing changes.

After the last pixel, positions F+1 to W-1 become holes with the disparity of position F, or with 0 when F is -1. A hole takes the disparity of the pixel to its right, which lies behind the foreground that uncovered it. Position u is final once pixel u+63 has been mapped, so each view needs a 64-entry window of positions that are not yet final.

The view disparity at output position u is dv(u), with kind hole, filled (a landed pixel whose disparity came from the occlusion fill) or normal.

View synthesis
~~~~~~~~~~~~~~

Output pixel u of view v samples the left eye at PL = 16u + floor((Tv dv + 32) / 64) and the right eye at PR = 16u - floor(((256 - Tv) dv + 32) / 64), both in sixteenths of a pixel. PR may be negative, and floor rounds towards minus infinity.

Each sample comes from a 4-tap cubic Lagrange fractional-delay FIR in polyphase form with 16 phases, the interpolator that the article "Rate conversion" of a digital filter series compares in its sections Polyphase decomposition and Fractional delay. For a position P in sixteenths on a grid of samples g[i], the base is i = floor(P/16) and the phase is k = P mod 16, and the value is (sum over j = 0..3 of H[k][j] g[i-1+j] + 128) >> 8 (arithmetic shift), limited to 4 to 1,019. Grid indices outside the row take the edge sample.

The limit applies to every sample of both eyes, luma and chroma, in both views, and keeps them clear of codes 0 to 3 and 1,020 to 1,023, which the display link reserves. Release 1.1 limited each sample to 0 to 1,023.

The RTL takes the limit once, in the sample registers of stage g of ``view_synthesis``, where it replaces release 1.1's limit of 0 to 1,023. Release 1.2 was an ECO that could not resize the cells of stage g, so it kept that limit and limited the registers' outputs a second time, to 4 to 1,019, ahead of stage h. Both give the same samples, because 4 to 1,019 lies inside 0 to 1,023.

The coefficients are round(256 h) for the outer taps and the third tap, with the second tap taking the remainder so that each phase sums to 256 (round half away from zero):

===== ==== ==== ==== ====
Phase H0   H1   H2   H3
===== ==== ==== ==== ====
0     0    256  0    0
1     -5   248  16   -3
2     -9   236  34   -5
3     -12  224  52   -8
4     -14  210  70   -10
5     -15  194  89   -12
6     -16  179  107  -14
7     -16  161  126  -15
8     -16  144  144  -16
9     -15  125  162  -16
10    -14  107  179  -16
11    -12  88   195  -15
12    -10  70   210  -14
13    -8   52   224  -12
14    -5   34   236  -9
15    -3   17   247  -5
===== ==== ==== ==== ====

Luma uses the pixel grid, g[i] = Y(i). Chroma uses its own half-rate grid. Output pixel u carries Cb when u is even and Cr when u is odd. For Cb the grid is g[m] = C(2m), m from 0 to floor((W-1)/2), at position P' = floor(P/2). For Cr the grid is g[m] = C(2m+1), m from 0 to floor((W-2)/2), at position P' = floor((P-16)/2). With these rules the left-eye window of output pixel u runs from u-2 to u+66 and the right-eye window from u-66 to u+2.

Blend
~~~~~

With sL and sR the left-eye and right-eye samples of one component, both limited as above, the blended value is ((256 - Tv) sL + Tv sR + 128) >> 8, which stays within 4 to 1,019. The threshold test below also compares the limited samples. The two components of an output pixel take one common choice, in this order:

1. A hole takes the right-eye samples, because the uncovered background is seen by the right camera.
2. A filled pixel takes the left-eye samples, because it was occluded in the right eye.
3. Where abs(sL - sR) of the luma exceeds 4 times the luma threshold, or that of the chroma exceeds 4 times the chroma threshold, the pixel takes the eye nearer to the view: the left eye when Tv <= 128, else the right eye.
4. Otherwise both components are blended.

View 0 leaves on ``vout_data[19:0]`` and view 1 on ``vout_data[39:20]``, each as ``{C, Y}``.

Video timing and the input window
---------------------------------

A 1080p60 line is 2,200 pixel clocks of 148.5 MHz, and 1.1 GHz is exactly 200/27 of that clock. Beats inside a line are therefore 7 or 8 cycles apart, and a line period is 16,296 or 16,297 cycles. All rows of a frame carry the same number of beats W, from 16 to 1,920.

Cycle counts in this document are clock edges. A beat "arrives" at the edge that samples it. Beat x of a row arrives a(x) cycles after the row's line-start beat (beat 0).

The engine produces correct pixels for a frame when all of these hold. They are written for the reset value of the line period setting (L = 16,300, E = 0); Line period setting gives them at any setting:

* every line period (from one line-start beat to the next) is 16,296 or 16,297 cycles;
* every beat follows the previous taken beat of any kind by 7 cycles or more;
* every row has W beats, the first carrying ``vin_line_start`` and the last ``vin_line_end``;
* each row is on time: for every word j (beats 6j to 6j+5), the last beat of the word arrives no later than a = 48j + 640 cycles after the line start, which is 8x + 600 for the word's last beat x = 6j+5 (the row's last beat closes a shorter last word);
* at most 16 timestamped events (Output timing) arrive within any 49,200 cycles;
* the next frame starts no earlier than 5 x 16,296 cycles after the line start of the previous frame's last row (four blank line periods; 1080p60 has 45).

When an event is discarded, the pixel values of the frame in progress when it arrives are not specified, while the timing rules below still hold. A frame is in progress from its frame-start beat to the next one, so a configuration packet discarded in the vertical blanking belongs to the frame before it, and the next frame is correct with the packet applied. If the next frame starts earlier than the last rule allows, the pixel values of both frames are not specified, and the beats of the previous frame's last four rows can leave at other times or be lost.

The output timing and the latency hold for any beat spacing of 7 cycles or more and any line period from 16,296 to 16,300 cycles, within the timestamp limit and the frame start rule, for rows that are on time or late by at most 250 cycles. A longer period lets the line timer tick inside the row, which then loses its schedule. A row that is not on time has these outcomes when each of its words ends no later than 48j + 890 cycles after its line start, and they are tested:

* every beat of it and of every other row still leaves D cycles after it arrived, with its sideband bits;
* the row before it leaves as the input pair (view 0 is the left input pixel, view 1 the right input pixel) with each 10-bit component limited to 4 to 1,019, because its census read the late row's words before they were written, unless that row is itself late or short, or follows a short row, in which case its pixel values are not specified;
* the pixel values of the late row itself are not specified, except for the pixels that the next tick cuts off, which leave black (Output timing, Cut-off rows);
* all other rows are correct.

The view side takes the input pair at phase 0 through the same limit as every interpolated sample (View synthesis), so a component below 4 leaves as 4 and one above 1,019 leaves as 1,019. Release 1.1 passed the input pair unchanged.

A row with fewer words than the first row of its frame counts as late, and the pixel values of the row after it are not specified either, because its census reads the missing words. For a row later than 48j + 890, the line store can overwrite its words before the view side reads them (Latency), and the output of that row and of the row before it is not specified. Every other row is correct, with every beat D cycles after it arrived.

The late row's words that the census reads early hold whatever an earlier row left in their ring positions, or nothing defined when no row has written there since power-up. That content reaches only the census, costs and disparities of the row before the late row, which leaves as its limited input pair. No control state may take a value from it: the view side takes the row tag's ``late`` bit at the row's start and loads that row's disparity groups as zeros, so its occlusion fill takes every pixel as kept at disparity 0 and sends the row's map at fixed times. Release 1.2 let the fill's control follow the unwritten word. A circuit then still gave the specified output, but a four-state simulation, which reads such a word as unknown, lost that row and every later row up to the next reset (run 31).

The census of the row after a short row reads the words that the short row left out. Release 1.3 left this row open: its guard covers the pass-through row only, so the row's fill took its control from those words, and a four-state simulation of the ``short`` case lost that row and every later row (run 37). Release 1.4 guards it as well. At each row's start the view side compares the row's last index W - 1 with that of the row before it, and loads the row's disparity groups as zeros when the row before is a real row and the two indices differ in bits 10 to 1. Bit 0 is left out because two indices that differ in it alone belong to the widths 2m + 1 and 2m + 2, which have the same number of words, so the row reads no word that the row before it left out. A tick without a row (an internal tick, or the first ticks after reset) has width 0 and leaves the index at 2,047, above the 1,919 of the widest real row, so a row that follows it is never guarded. In a frame that meets the rules every row has W beats, and the first row follows at least four internal ticks, because the next frame starts no earlier than 5 x 16,296 cycles after the previous frame's last row and the timer ticks every 16,300. The guard therefore takes only rows whose pixels are not specified: the row after a short row, the short row itself, and rows of a frame that breaks the rules.

An internal tick inside a frame (a line start that comes more than 16,300 cycles after the one before) takes a ring position of the line store that no row writes. From release 1.5 the census of the next row takes the row itself as its row m-1, as on the first row of a frame, and never reads that position. Release 1.4 read it, and in a four-state simulation of the ``short_internal`` case the unknown words reached the view side's fill control through that row's disparities and lost every later row (run 43). The pixels of such a row are not specified, since its frame breaks the line period rule, and in a frame that meets the rules only the first row follows a tick without a row.

Line schedule
-------------

A schedule starts at each line tick. A real tick is a pixel beat with ``vin_line_start`` that is taken. After the last row of a frame an internal line timer flushes the pipeline: it issues a tick L cycles (16,300 at the reset setting, Line period setting) after the previous tick (real or internal) when no real line start has arrived in between, and keeps that period until a real line start comes. 16,300 is the longest legal period (16,297) plus margin, so the timer never fires one cycle before a legal line start.

Schedule cycle c of a tick that arrived at edge T is the cycle between edges T+c and T+c+1. The fixed offsets are those of the reset setting. At a pass delay E every row from the forward and reverse steps to the last disparity moves E cycles later, and the census's word reads with them (Line period setting):

================================================ ===================================
Event                                            Schedule cycle
================================================ ===================================
``line_tick`` pulse; row tags shift at its end   0
Forward and reverse step k                       S + 8k to S + 8k + 7, S = 760
Census of step k presented to the forward path   by S + 8k - 1
Cost store reads of step k (reverse path)        S + 8k + 0 and + 1 (word 0, word 1)
Cost store writes (forward path)                 S + 8k + 4 and + 5
Last disparity of row n-2 written (pixel 0)      no later than S + 8W + 160
Output pixel u of row n-3 ready for the port     by 290 + 7u
================================================ ===================================

The census reads word j of row n only after cycle 48j + 646, so the word is in the line store when its beats are on time. The first step that needs word j is k = 6j - 4, at cycle 48j + 728.

The schedule crosses the strip through registers. The line store and the census run on the input unit's own schedule. The units of the core and of the east end receive the tick, the schedule count and the tags through two register stages (``schedule_stage``, one copy for each region), and the census reaches the forward path through two stages as well, so every offset between units in the table above holds in each unit's own schedule, two cycles after the input unit's. The events reach output timing through two stages, which it counts into D, and the view read port crosses to the line store through a bridge with two stages each way (Bus plan).

Row tags
~~~~~~~~

Each row has a tag that travels with it through four stages (rows n, n-1, n-2 and n-3 in period n) and shifts at every tick. The tag holds: a valid flag (a real row), the running row number modulo 16 (its ring position and the parity of its memory addressing), the first-row flag, the row's own beat count, the five configuration values taken at its frame's start, and the late flag of the rule above. An internal tick enters an invalid tag. Every unit takes all per-row values from the row's own tag, so a stray configuration beat can never give two passes of one row different values.

Memories
--------

All 24 macros are single-port and have no write mask. Each sits behind a wrapper (``sram_256x256``, ``sram_256x128``, ``sram_256x64``) with its own behavioural model for simulation.

Cost store
~~~~~~~~~~

Fifteen ``fakeram7_256x256`` banks hold one row of forward costs, 3,840 words of 256 bits. The straight location of pixel p, word h is bank p mod 15, address 2 floor(p/15) + h. Pixels interleave over the banks, so a 15-pixel row already reaches every bank.

Rows alternate between straight and mirrored addressing. A row whose running number is even uses the straight location of p, and an odd row uses the straight location of W-1-p. The forward write of pixel k of row n-1 therefore lands on the location that held pixel W-1-k of row n-2. The reverse pass reads pixel W-1-k in step k, and the forward pass writes pixel k no earlier than step k, so every read comes before the write to its location. In every step a bank sees at most two reads and two writes.

The banks form four groups: banks 0-3, 4-7, 8-11 and 12-14. Each group has one ``cost_station`` in the channel that its banks' pins face.

Cost store read latency
~~~~~~~~~~~~~~~~~~~~~~~

The read latency is exactly 4 cycles for every bank. The reverse path launches the address (cycle 0), the station of the bank's group takes it (1), the bank takes it (2), the station registers the read data (3) and the reverse path captures it (4). A near bank passes the same stations as a far one. Writes use the same stations, and because the address pins are shared by reads and writes, both requests merge in the core before the stations. Reads use step cycles 0 and 1 and writes step cycles 4 and 5, so they never meet.

Line store
~~~~~~~~~~

Eight ``fakeram_256x128`` macros hold three source rows per eye, four macros per eye forming a ring of 1,024 words. A word holds 6 pixels (120 bits) and 8 bits of beat timing. Row r starts at word 320 (r mod 16) mod 1,024, and word j of the row is at (start + j) mod 1,024. Within an eye the ring word w is macro floor(w/256), address w mod 256. Pixel 6j+i sits in bits [20i+19:20i] of word j. The timing bits hold the 2-bit gap codes (Output timing) of the word's six beats in ascending bit order: beat 6j+i in bits [121+2i:120+2i] of the left-eye word for i = 0 to 3, beats 6j+4 and 6j+5 in bits [121:120] and [123:122] of the right-eye word, with bits [127:124] of the right-eye word at 0.

Row n overwrites row n-3 behind the synthesis read of that row. With the ring, word w of row n lands on word w-64 of row n-3, and words 256 to 319 of row n-3 are overwritten only by row n+1. Rows n-2 and n-1 are never touched. The synthesis keeps each eye's window in flip-flops, and reads every word of row n-3 before its first use. Latency, below, derives the margin.

Disparity reorder
~~~~~~~~~~~~~~~~~

One ``fakeram_256x64`` holds one row of checked disparities, K = ceil(W/8) words of 8 disparities. Word g holds pixels 8g to 8g+7, pixel 8g+i in bits [8i+7:8i] (pixels past W-1 hold 0). The check writes words in descending g, and the synthesis side reads them in ascending g. An even row stores word g at address g and an odd row at address K-1-g, so the write of row n-2 lands on the address that row n-3 read at the same position of its own pass.

Output timing
-------------

Every output beat leaves exactly D cycles after the input beat that it replaces, D = 3L + 300 for the line period setting active when the beat was taken, and D = 49,200 at the reset setting (Line period setting). The output stream is the input stream delayed by D, with each pixel beat's data replaced by the synthesized pair and its sideband bits unchanged. Configuration beats are forwarded unchanged with the same delay.

A pixel beat that follows the previous beat of any kind by 7, 8 or 9 cycles is stored with a 2-bit gap code (0, 1 and 2) in the line store. Every other beat is a timestamped event and goes through a 16-entry FIFO: the line-start beat of each row, every configuration beat, and a pixel beat after a longer gap or after a configuration beat (code 3). The output side replays a coded pixel at the time of the previous output beat plus its gap, and an event at its arrival plus D.

Each output beat carries the line end of its own input beat. An event keeps its sideband bits in the FIFO, and the row tag records whether the row's last beat had ``vin_line_end``, which a coded last beat takes. A row that ends without a line end, at the next line start or at a timer tick, has its last part word written to the line store at that tick.

The FIFO holds an event for D - 2 cycles, from the edge that sampled it to 2 cycles before it leaves, so it holds all events when at most 16 arrive within any D cycles. Active 1080p60 lines have one event each, which leaves 12 for configuration beats. Interface, Output beats, gives what happens to an event that finds the FIFO full.

A frame that starts earlier than a fall of D allows (Where the setting meets traffic) has its first line start wait in the FIFO behind beats of the larger D, for up to D(before) - D(new) cycles (49,401 across the setting's range), and its rows replay late. Every beat of such a frame still leaves, in order and none before its D, and the output side is back in step before the next frame that meets the rules. Four rules of the output side and the view side give this:

* The output side keeps up to four rows whose line starts wait. The input unit gives each pixel event in the FIFO its row's number (the tag's 4-bit running number) and its position in the row, so a line start claims the waiting row of its own number and gives up the older ones, whose line starts the FIFO no longer holds. A row whose line start is not in the FIFO when the row is handed over is given up 384 cycles after it becomes the oldest waiting row.
* A due event waits while the row being replayed still has a pixel to send before it, so two rows never overlap. A configuration beat inside a row comes just before the pixel event that follows it.
* The view side fills every row that its next tick cuts off (Cut-off rows). A row cut off while fillers of an earlier row are still due adds its pixels to those fillers without their gap codes, so every row places exactly W pixels in the stream, and the output side takes exactly W for every row that it replays or gives up.
* A pixel whose gap code is lost leaves 7 cycles after the beat before it, and in such a frame no earlier than 9 cycles per pixel after the time of its row's last event, which bounds its own time of arrival plus D. A coded pixel whose time has passed leaves at once.

The output side knows such a frame by its first event that leaves after its time. From that event until the output side and the view side are idle again it is in late mode, in which code-less pixels keep the 9-cycle bound and the design's assertions on output times are off. A late row's wait shrinks by up to 2 cycles per pixel until its pixels follow the bound, and its pixel values are those of the fillers (black) where the view side had cut it off.

Outside late mode every beat leaves no later than its time, so a due event never waits for the row before it. A code-less pixel there belongs to a row later than 48j + 890, whose output is not specified, and it leaves 7 cycles after the beat before it, which is never after its own time. Two assertions of the design check this outside late mode: a synthesized pixel is waiting at its output time, and no due event waits for the row being replayed.

When the FIFO discards the first pixel event of a row, it keeps that event's position in the row in the entry of the row's last kept event. The output side stops the row at that position, so the row ends at the beat before its first discarded event (Interface, Output beats), whether or not its pixels kept their gap codes.

Latency
~~~~~~~

At the reset setting D must satisfy two bounds. Line period setting derives them at any setting.

The lower bound comes from the last row of a frame. Its reverse pass runs two internal ticks later, and its output starts in the third period, whose tick comes 3 x 16,300 = 48,900 cycles after the row's own line start. The view side takes up to 300 cycles from that tick to its first output pixel (fill look-ahead, both view maps to position 63, the source windows and the interpolation pipeline). So D >= 48,900 + 300 = 49,200. The reverse pass and drain of row n-3 end at S + 8W + 160 = 16,280 cycles after the tick of period n-1, which comes at least 16,296 cycles before the tick of period n, so the disparities are complete when the view side starts.

The upper bound comes from the line store overwrite. Take a latest-legal row n-3 (beat x at 8x + 600) followed three periods later by a fast row n (beat x at 7x, line periods of 16,296). The right-eye word j of row n-3 (j <= 255) is first used by output pixel 6j-2 at 8(6j-2) + 600 + D cycles after row n-3 starts. Row n writes its word j+64 over it after beat 6j+389, at 48,888 + 7(6j+389) = 51,611 + 42j. The read must come first, so D < 51,027 - 6j, and the worst word (j = 255) gives D <= 49,496. Left-eye words are first used 64 pixels earlier and bind less. D = 49,200 leaves 296 cycles against this bound. The reorder memory's overwrite binds less: the check of row n-2 writes the address of row n-3's word g at least 870 cycles after the view side has read it, for the same rows.

D = 49,200 is far below the specification's limit of four line periods (65,184 cycles, four periods of the 16,296-cycle line). That limit applies at the reset setting, where the sustained workload runs. At a setting the requirement of at most four line periods reads 4(L - 4) cycles, and D = 3L + 300 lies L - 316 cycles below it (Line period setting).

Output replay
~~~~~~~~~~~~~

Output pixel u of row n-3 leaves at 300 + a(u) + (3 x 16,300 - (T(n) - T(n-3))) cycles after the tick of period n, which is no earlier than schedule cycle 300 + 7u. The view side must have the pixel ready by cycle 290 + 7u. For a row that is on time, its last beat leaves by 300 + 15,952 = 16,252 cycles after the tick, before the next tick.

Cut-off rows
~~~~~~~~~~~~

The view side works on row n-3 from the tick of period n to the tick of period n+1, real or internal. Let T be the edge of that second tick (the edge that sampled the line start, or the edge of the internal tick). The view side issues no pixel of the row after edge T+3, and it runs at most 4 pixels ahead of the output port, because its output queue holds 4 pixels. Pixel x of the row has therefore been issued when x < 4, or when the beat of pixel x-4 leaves at edge T+3 or earlier. Every later pixel of the row is a filler. It leaves at its own time with its own sideband bits, and both views carry black, luma 64 and chroma 512 (``vout_data`` = 80040_80040 in hexadecimal). Release 1.2 sent 0 in every component of a filler, a code that the display link reserves, and its value was not specified.

A row that is on time is never cut off, because its last beat leaves before the next tick (Output replay). A row late by at most 250 cycles can be. Its last beats leave up to 250 cycles later, and at W = 1,920 with line periods of 16,296 up to 24 pixels become fillers. The view side keeps the gap codes of the first 32 pixels that it has not issued, so each filler leaves on the beat of its own pixel. A filler beyond those 32 has no gap code and leaves 7 cycles after the beat before it, or in a frame that starts early as Output timing gives. More than 32 fillers come only from a row later than 48j + 890, whose output is not specified, or from a frame that starts early. Fillers are specified in every row that is on time or late by at most 250 cycles, in a frame that meets the other rules of Video timing and the input window, and so also in a late row whose other pixels are not specified. In a frame that breaks those rules they are not specified, and a frame that starts too soon after the previous frame's last row breaks them for both frames. These figures are those of the reset setting. At a pass delay E a late row is covered up to 250 - E cycles past its own deadline, so that its words still end by 48j + 890 (Line period setting).

Line period setting
-------------------

From release 1.6 the line schedule follows a setting of the configuration packet, so that a source whose line is longer than 16,300 cycles, or whose beats come more than 8 cycles apart on average, keeps its schedule. The setting has two fields, and its reset value gives release 1.5's schedule exactly.

=================== ============ ========= ================================================================
Field               Symbol       Reset     Range and meaning
=================== ============ ========= ================================================================
Line timer period   L            16,300    16,300 to 32,767 cycles. The internal line timer ticks L cycles
                                           after the previous tick when no real line start has come.
Pass delay          E            0         0 to min(296, L - 16,300) cycles. The census, the forward and
                                           reverse passes, the consistency check and the reorder writes of
                                           each period start E cycles after the period's tick.
=================== ============ ========= ================================================================

Every other offset follows: D = 3L + 300, word j of a row is due 48j + 640 + E cycles after its line start, and every schedule cycle of the passes in Line schedule moves E cycles later. At the reset setting these are release 1.5's figures, among them D = 49,200 and the word deadline of 48j + 640. The view side, the line store writes and the output timing keep their offsets from the tick.

Encoding
~~~~~~~~

The setting travels in a schedule packet: a configuration beat (``vin_config`` high) that also has ``vin_line_end`` high. Its bits are L in [14:0] and E in [24:16]. Bits 15 and 25 to 39 are reserved, sent as 0 and ignored. A configuration beat with ``vin_line_end`` low is the packet of the five values, as before. Both kinds are forwarded unchanged D cycles later, the schedule packet with ``vout_config`` and ``vout_line_end`` high. ``vin_config`` still excludes ``vin_frame_start`` and ``vin_line_start``.

Values outside the range are limited when the packet is taken, as the other values are: L below 16,300 is taken as 16,300, and E is taken as min(E, 296, L - 16,300) with L already limited. At the reset L the pass delay is therefore 0. The 15-bit field cannot exceed 32,767.

The setting has a pending and an active copy, like the five values. A taken schedule packet updates the pending setting, which becomes active when a frame-start beat is taken. The frame-start beat's own tick, the internal ticks after it and every beat taken from that beat on follow the new setting. Beats taken before it, among them the previous frame's rows, their internal ticks while the pipeline drains and every configuration beat in the blanking, follow the setting that was active when they were taken. A reset returns both copies to the reset value.

Timing of a setting
~~~~~~~~~~~~~~~~~~~

Line schedule: a period's passes start at its pass tick, E cycles after the line tick. Schedule cycle c of the passes is input cycle c + E of the tick. The line store and output timing keep the tick's schedule. The passes of period n end by E + S + 8W + 160 = E + 16,280 cycles after the tick at W = 1,920, and the limit E <= L - 16,300 keeps that at least 16 cycles before the next tick, which comes at least L - 4 cycles later in a frame that meets the rules. That is release 1.5's margin at the reset setting (16,280 against 16,296). Every tag that a pass reads has shifted at the tick, before the pass starts.

Video timing and the input window, at a setting: every line period in a frame is L - 4 or L - 3 cycles; each row is on time when the last beat of word j arrives no later than 48j + 640 + E cycles after the line start; the outcomes of a row that is not on time hold when each word ends no later than 48j + 890 cycles after its line start, which leaves a late row 250 - E cycles past its own deadline (26 at E = 224, none from E = 250); at most 16 events arrive within any D cycles, and across a change of D within any window as long as the larger D, because the FIFO holds each event for its own D less 2 cycles (Output timing); and the next frame starts no earlier than 5(L - 4) cycles after the line start of the previous frame's last row, with the L of the previous frame. The other rules stand as written.

Latency at a setting. The lower bound: the last row of a frame reaches the view side at the third tick after its own, at most 3L cycles later, and the view side takes up to 300 cycles to its first output pixel, so D >= 3L + 300. The passes of row n-3 end by E + 16,280 cycles after the tick of period n-1, before the tick of period n. The upper bound (the line store overwrite, as in Latency, with a row n-3 whose words end at the latest legal time, E cycles after 48j + 640, and a row n of 7-cycle beats three periods of L - 4 later): word j of row n-3 is first used at 8(6j-2) + 600 + E + D cycles after its line start and overwritten at 3(L - 4) + 7(6j+389), so D + E <= 3(L - 4) + 608 at j = 255, that is 3L + 300 + E <= 3L + 596, or E <= 296. A row whose words end by 48j + 890 is at most 250 cycles past 48j + 640, within the same bound. The margin of Latency against the overwrite is therefore 296 - E cycles for a row that is on time. The reorder memory binds less: for a latest-legal row n-3 the check's writes and the view side's reads both move E cycles later, the reads because the view side runs at most 4 pixels ahead of that row's output, so its margin of 870 cycles stands. D = 3L + 300 is therefore constant for a given setting, and 4(L - 4) - D = L - 316 > 0, so D is below four line periods of any source that meets the period rule.

Output replay at a setting: output pixel u of row n-3 leaves at 300 + a(u) + 3L - (T(n) - T(n-3)) cycles after the tick of period n, no earlier than schedule cycle 300 + 7u, and the last beat of a row that is on time leaves by 300 + 15,952 + E + 12 = 16,264 + E cycles after the tick, before the next tick at L - 4 or later because E <= L - 16,300 (then 16,264 + E <= L - 36).

========================= ============ ========= ======= ===== ================= =====================
Source                    Clock        Line      L       E     D (cycles)        D (us)
========================= ============ ========= ======= ===== ================= =====================
1080p60, 148.5 MHz        1.1 GHz      16,296.3  16,300  0     49,200            44.727
1080p59.94, 148.35 MHz    1.1 GHz      16,312.6  16,316  0     49,248            44.771
1080p50, 148.5 MHz        1.1 GHz      19,555.6  19,559  0     58,977            53.615
1080p60, 148.5 MHz        1.25 GHz     18,518.5  18,522  224   55,866            44.693
1080p59.94, 148.35 MHz    1.25 GHz     18,537.0  18,541  224   55,923            44.738
1080p50, 148.5 MHz        1.25 GHz     22,222.2  22,226  224   66,978            53.582
========================= ============ ========= ======= ===== ================= =====================

Line is the source's line in cycles, 2,200 or 2,640 pixel clocks, so its periods are the two whole numbers around it, L - 4 and L - 3 (the 59.94 Hz line of 18,537.04 cycles has periods of 18,537 and 18,538). E is the pass delay that the beats need. At 1.1 GHz beats of 148.5 or 148.35 MHz pixels are 7 or 8 cycles apart (7.41 on average) and meet 48j + 640 with E = 0. At 1.25 GHz they are 8 or 9 apart (8.418 or 8.426 on average). Beat x then arrives at most floor(xs) + 1 cycles after the line start for a spacing s, and the last word of a 1,920-pixel row (j = 319, beat 1,919) ends at 16,154 for 148.5 MHz and 16,170 for 148.35 MHz, which is 202 and 218 cycles after 48j + 640. One E of 224 serves both, with 22 and 6 cycles to spare. In every row D is at most four periods of the source (four of its shorter periods: 65,184, 65,248, 78,220, 74,072, 74,148 and 88,888 cycles).

Range: L runs to 32,767 (15 bits), so D runs to 98,601 cycles and the output timestamps take 18 bits: a FIFO entry holds its due time, at most D ahead of the counter, and an 18-bit difference tells a due time in the past from one up to 131,071 cycles ahead. The schedule count of each region saturates at 32,767. E runs to 296, for beats of at most 8.467 cycles on average over a 1,920-pixel row: ((6s - 48) x 319 + 5s + 1 - 640 <= 296 gives s <= 8.467), a pixel clock of at least 129.9 MHz at 1.1 GHz and 147.6 MHz at 1.25 GHz.

The 74.25 MHz 1080p24, 25 and 30 rasters are outside the range. Their beats are 14 or 15 cycles apart at 1.1 GHz and 16 or 17 at 1.25 GHz. Such a row needs its passes to start 12,500 (1.1 GHz) to 16,400 (1.25 GHz) cycles after the line start, far beyond E = 296, which the line store overwrite bound sets for a row n of 7-cycle beats; covering them would need a rule on the beat cadence of every row of the frame. Their gaps are also longer than the 9 cycles that a 2-bit gap code holds, so every pixel would be a timestamped event and the 16-entry FIFO would overflow in the first row. Their lines (32,593 cycles for 1080p30 at 1.1 GHz, up to 46,296 for 1080p24 at 1.25 GHz) would need a 16-bit line period in most cases. Taking them needs a gap-code base in the setting, a cadence rule, and a 16-bit L with 19-bit timestamps.

Where the setting meets traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================== ==============================================================================
Event                              Outcome
================================== ==============================================================================
Schedule packet in vertical        Taken into the pending setting and forwarded with the active D. The previous
blanking, while the previous       frame's last rows drain on internal ticks of the active L, and their passes
frame's last rows still drain      start E (active) after each tick, so their output is as without the packet.
                                   The next frame-start beat activates the new setting.
Schedule packet inside a frame     The same: pending until the next frame start. The frame's rows keep their
                                   setting.
Frame start with a smaller D       Output cannot go back in time. Every beat taken before the frame start must
                                   leave at least 7 cycles before the frame start's own output, so the frame must
                                   start at least D(before) - D(new) + 7 cycles after the last beat taken before
                                   it, and the events of both frames count against the FIFO's 16 within the
                                   larger D. The sustained frame-to-frame case (blanking of four periods and more
                                   after the last row, packet sent in the first half of the blanking) meets this
                                   for every pair of settings in the table above. If a frame starts earlier, its
                                   beats (every beat taken from its frame start to the next frame start, packets
                                   included) leave in the order they were taken, each no earlier than D after it
                                   arrived, and their times and pixel values are not specified.
Frame start with a larger D        No condition. The output has a longer gap once.
Reset in mid-traffic after a       Both copies return to the reset value, the timer stops until the next taken
change                             line start, and no port takes a transfer while the logic behind it is in
                                   reset (Interface, Reset). The first beat after reset ends is taken with the
                                   reset setting, and the first frame after it runs at the reset setting unless
                                   a schedule packet came before its frame start.
First frame after reset            Follows the pending setting at its frame start: the reset value, or the last
                                   schedule packet taken since the reset ended.
Source that needs a setting, after Until a schedule packet is taken and a frame start activates it, frames run
a reset                            at the reset setting. A source whose lines are longer than 16,297 cycles, such
                                   as 1080p60 at 1.25 GHz, then breaks the rules, and the beats and pixels of those
                                   frames are not specified. Send the schedule packet after every reset, before the
                                   first frame start. The first frame that starts after it is taken follows it.
Value outside the range            Limited when taken (Encoding, above); the limited value is used, and the
                                   packet is forwarded as it came.
Two schedule packets in one        The later one wins, as for the five values.
blanking
================================== ==============================================================================

The order between a schedule packet and the packet of the five values is free: each updates only its own pending copy, and both become active at the same frame start.

Clock, reset and clock gating
-----------------------------

One clock, ``clk``, enters on the west edge and serves every register and all 24 macros.

Reset
~~~~~

``rst_n`` is synchronous and active low. It is registered at the west edge and distributed through a pipelined tree in which every leaf has the same depth R = 3. Reset acts on the registers at edge e+3 when ``rst_n`` is sampled low at edge e. The interface document gives the port behaviour. Every clock gate's enable is forced on while its local reset is asserted, so a synchronous reset reaches every register behind it. Datapath registers that are always written before they are read carry no reset.

Clock gating
~~~~~~~~~~~~

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with the test enable tied to ``scan_en``. Gated groups include the line store word assembly and read registers, the census windows, both path units between passes, every stage of the synthesis pipeline, the output registers other than the video port registers, and the clock of every SRAM (Memories on the clock tree). A register group gets a gate when its registers hold their value in most cycles. A gate's enable is the condition under which its registers load, so on the sustained workload the synthesis stages are clocked in about 2 of every 7 cycles.

The 91 port registers of ``vin_*`` and ``vout_*`` are not gated, so that they stay within the sign-off window around the mean clock arrival (5% of the period or 30 ps). They sit on the common tree, whose skew is bounded at 30 ps, and have no branch of their own. That is the design's choice. The port budgets count from the mean arrival over all registers, so a separate branch would have to be balanced to the common tree at every corner, and it would still end on the same leaf buffer stages. The common tree keeps them inside the window without that second balance point: the routed port skew in ``func`` is 17.7 ps at SS against the 45 ps window in release 1.1 (run 22), and was 12.8 ps in release 1.0 (run 11).

Memories on the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM is clocked through a clock gate of its own inside its wrapper (``sram_256x256``, ``sram_256x128``, ``sram_256x64``). The gate's enable is the macro's chip enable, the same registered signal that the macro samples at that edge, so the gated clock has a rising edge exactly in the cycles in which the macro reads or writes. The kit's SRAM view charges 1.345 pJ on every clock edge whatever the chip enable does. Without the gate the 24 clock pins draw 71 mW at 1.1 GHz, 45% of the block's power (run 11). On the sustained workload each cost store bank is enabled in 1.7% of cycles, and the line store and reorder macros in 1.0% to 2.1%, so the gated pins draw about 1.2 mW. A full-width row enables each bank 512 times in 16,296 cycles (3.1%), which gives about 2.2 mW.

The chip enables come straight from registers: ``bank_enable`` of the cost store stations, the line store's ``mem_enable`` and the reorder memory's ``memory_enable``. Each is launched one cycle before the edge at which the macro takes the access, and the gate latches it while the clock is low, so the enable has a full cycle less the SRAM's early clock offset and the gate's setup. The read latency of the cost store stays 4 cycles on every bank, because the edge that the gate passes is the one at which the bank took its address in release 1.0.

The SRAM gates are not forced on during reset, unlike the gates of registers. A macro holds no state that reset must clear, and every chip enable register resets to 0. With ``rst_n`` sampled low at edge e, an access whose chip enable was registered before e+3 still takes place at e+3, and its data are dropped with the rows that reset discards. From e+4 each macro is unclocked until its first access after reset. In scan shift the test enable opens every gate, as in release 1.0. In capture each SRAM gate follows the chip enable, which is what the macro itself did in release 1.0 with an ungated clock, so the macro's contents and read data are the same in every capture cycle.

The gate, not the macro, hangs on the register tree beside the registers that drive the macro. The SRAM models need 50 ps of hold on every input, checked with 8 ps of uncertainty, and a flip-flop's clock-to-output gives only about 41 ps at FF. In release 1.0 a clock buffer of the macro's own, fed from the net two stages above the nearest ungated leaf buffer, clocked each macro within 8.4 ps of the mean arrival of its input registers at FF, and delay cells carried the hold margin. The gate is an ``ICGx4``. The flow sizes the wrapper's ``ICGx1`` up when it hangs the gate on the tree, because the ``ICGx1`` would give about 290 ps of transition into the macro's 25 fF clock pin at SS, above the views' 227 ps limit. Into that pin it is 13.4 ps slower than the buffer at FF, and a tree stage is 14 to 18 ps there, so the gate is fed from the net three stages above the nearest ungated leaf buffer and placed 2 um outside the macro beside its clock pin. Each macro is then clocked about as early as in release 1.0, and delay cells still carry the hold margin.

The kit characterizes the SRAMs at the typical corner only, and the same view serves the slow and fast corners with twice the cell derate. Figures that rest on that view are estimates: slack on paths into and out of the SRAMs, the SRAMs' share of power, and the static drop, which takes the macro power given under Power grid.

Scan
~~~~

Sixteen chains of muxed-D scan flops (``SDFH``, no asynchronous reset) are stitched by location after the first global placement, each starting and ending on the west edge, with lengths within one flop of each other. Each chain serves a horizontal band of the core. In each half band the flops behind one clock gate follow each other, ordered by the mean place of their group, so that only the links between groups see the skew between gated branches. In ``scan_shift`` mode ``scan_en`` is a timed input and gets a buffer tree.

Floorplan
---------

The core is a strip of about 680 by 180 um, long edges east-west, squeezed between the HDR tone mapper (north) and the graphics blender (south). The outline is fixed at RTL freeze by 52% utilization (standard-cell and macro area over core area). The height stays at 180 um or more so that two 84 um macros stack in one column with a gap of at least 10 um.

Macros stand in columns of two (north and south). A macro's pins all lie on its left edge, so each column is placed R0 or MY (with MX or R180 for the south copy) to face its pins towards the logic channel beside it, and column pairs face each other across a channel. Macros are never rotated.

=================== ============ ================================================================
Region (west-east)  Width (um)   Contents
=================== ============ ================================================================
Input, line store   about 125    input registers, configuration, reset, scan ends, four columns
                                 of line store macros (left eye north, right eye south) facing two
                                 channels with the census and line store control
Cost store west     about 170    groups 0 and 1, 8 banks in 4 columns, stations 0 and 1
Core                about 80     forward path, reverse path, winner, consistency check
Cost store east     about 170    groups 2 and 3, 7 banks and the reorder memory (stacked with
                                 bank 14), stations 2 and 3
Synthesis, output   about 135    view disparity, view synthesis, output timing, output registers,
                                 plane bus corridor
=================== ============ ================================================================

Pins: video in, ``clk``, ``rst_n`` and scan on the west edge, video out on the east edge. The graphics engine's 64-bit plane bus crosses north to south at about x = 600 um, inside the synthesis region, with each north pin above its south pin. No other pins sit on the long edges.

Pin contract
~~~~~~~~~~~~

From release 1.3 the pins and the outline are those of release 1.1, so that the chip top takes a new layout without change. ``flow/pin_contract.def`` holds them: the die area, the rows that define the core, and every port with its layer, shape and place. It is written by ``scripts/pin_contract.py`` from release 1.1's routed DEF, and the file names the SHA-256 of that DEF. The floorplan places every pin from the contract and stops if a port of the netlist is missing from it or the contract names a port that the netlist lacks. The sign-off configuration's frozen table compares the final layout's ports, pin shapes, pin order and outline with release 1.1's routed DEF, which ``make release11-layout`` rebuilds from its commit, because the sign-off command cannot take a start without cells. ``make pin-contract-check`` shows that the committed contract is what the generator writes from that DEF.

Port buffers
~~~~~~~~~~~~

Each input port drives one buffer placed at its pin, and each output port is driven by one buffer placed at its pin, so that the wire between a pin and the logic lies inside the block and the timing models carry it. Release 1.1 left its input buffers beside the input registers, up to 107 um of wire from their pins, and its models then read ``vin_line_start`` and ``vin_frame_start`` up to 5.9 ps off sign-off at SS (run 25). Release 1.2 added buffers at 60 pins by ECO. The flow places the port buffers at their pins after global placement and before legalization. Each input buffer is a ``BUFx4`` and each output buffer a ``BUFx2``, both dont_touch together with the pin's net, and each is fixed in its place once legalized, because setup repair was seen to move output buffers up to 47 um back towards their drivers. ``make check-port-buffers`` reads the routed DEF and fails when a port's buffer lies more than 5 um from its pin. ``clk`` feeds the clock tree's root buffer, and the plane bus has its own edge buffers (Plane bus).

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a later fix can be made in the metal layers alone. A spare group is a small fixed set of cells placed together, enough for a small function: a two-input gate or two, an inversion, an enable or select term, a bypass, a compare bit, a repowered or delayed net, and one register stage.

========================= ====== ==============================================================
Cell (LVT)                Count  Use in a metal-only change
========================= ====== ==============================================================
``NAND2xp5``              2      two-input functions, with the inverters any of AND, OR, NAND, NOR
``NOR2xp33``              2      two-input functions
``INVx1``                 2      inversions, and the select of the mux
``AO21x1``                1      an enable or set term ahead of a register
``OA21x2``                1      a gating or clear term
``AO22x1``                1      a 2:1 mux with one inverter on its select (the kit has no mux cell)
``XOR2xp5``               1      a compare bit or a polarity change
``BUFx2``                 2      a repowered net, or hold delay on a new path
``DFFHQNx1``              1      one register stage, clocked from the register tree
``TIELOx1``               1      holds every input of the group low
========================= ====== ==============================================================

Every input of a group, the flip-flop's D included, is tied low through the group's tie cell, and every output is left open. A metal-only change cuts an input from the tie net and joins it to its new net, and joins an output to its load. The gates and the tie cell are set dont_touch, so that timing repair, resizing and buffer removal keep off them. The flip-flop is not, because the clock tree builder stops at a dont_touch flip-flop. Its clock pin is joined to the register clock net before the tree is built, so that it becomes a leaf of the register tree: a metal-only change cannot add clock wiring in the base layers, and a clock pin that the tree reached at build time needs none. A flip-flop without scan stays out of the 16 chains, which keeps the chains and their test patterns unchanged by spares. Spares are named ``spare_<region>_<group>_<cell>``. The flow sets each flip-flop dont_touch once the tree is built.

A metal-only change keeps the base layers: every cell and fill cell in its place, as sign-off's frozen table checks with ``base_layers``. The router uses M2 to M7 only (Routing layers), and the cells' pins are on M1, so every connection to a spare pin, the tie connections included, reaches it through a V1 via from M2 or above, and can be cut and rerouted in the metal layers. The mix has its limits, which a change must allow for: one register stage per group (a wider register takes the flip-flops of neighbouring groups), LVT cells of x1 and x2 drive only (a long new net needs one of the group's buffers), no tie-high cell (a NAND2 or NOR2 with both inputs joined inverts), and the flip-flop has no reset and no scan (a reset term goes through the AO21 or OA21 ahead of D, and after a change that uses a flip-flop, the test patterns are generated again with it outside the chains).

Groups go where late changes are likeliest. These are the units with configuration, sequencing and format decisions, and the places where a fix to the output codes or to a memory's timing would land:

=========================================== ====== =====================================================
Region                                      Groups Why
=========================================== ====== =====================================================
Configuration registers (``u_config``)      4      packet fields, defaults and their decode
Line schedule (the schedule stages)         4      schedule offsets and row tag handling
Output timing control (``u_output``)        6      event FIFO, cut-off rows and their fillers, sideband
View synthesis stages g and h               12     sample limit, eye differences and stage j's choice,
                                                   three for each of the four samples
Video input (``u_input``)                   6      input window, row and frame rules, line timer
Cost store stations (``u_cost_store``)      15     one for each bank, among its station's cells on the
                                                   side that faces the bank: enables, latency
Line store control (``u_line_store``)       2      word assembly, read registers and chip enables
Reorder memory control (``u_reorder``)      1      its chip enable and addressing
View read bridge (``u_view_read``)          1      the view side's source reads
Census, both paths, consistency check and   7      census 1, forward path 2, reverse path 2,
view map                                           consistency check 1, view map 1
Total                                       58     812 cells
=========================================== ====== =====================================================

A script runs after the first global placement and the scan stitching. It finds each region by querying the database for the instances of its unit (by hierarchical name, and for stages g and h by register name), picks free places among them spread over the unit's area, and places the groups there. The detailed placement then legalizes them with the rest. ``make spare-table`` writes ``doc/spare_cells.rst`` from the routed DEF: every spare with its cell, its place and the unit of its nearest neighbour. ``make spare-picture`` draws their map (``doc/spare_map.png``).

Plane bus
~~~~~~~~~

``gfx_plane_out`` equals ``gfx_plane_in``, unregistered. With 364 ps of input and 364 ps of output delay, the crossing has 181 ps, less 30 ps of uncertainty, so 151 ps. Each bit has a strong buffer (BUFx12f class) at each edge and runs on M7 between them, with M5 only for the pin stubs. A hand estimate at SS gives about 125 to 130 ps, while M5 would take about 153 ps and a mid-height repeater adds about 13 ps, so there is none. The 64 pins stand 0.77 um apart (x = 584.5 to 632.9 um), and no supply strap runs on M7 between 5 um west of the first bit and 5 um east of the last.

Cost store buses
~~~~~~~~~~~~~~~~

The cost store's address, write and read buses run east-west on M6 over the macros from the core to the four stations. The farthest station sits about 170 um from the core. Every segment has one cycle, and the longest bit, core to the group 0 station, runs 314 um from pin to pin. The bus plan (Bus plan) lists every bus over 150 um with its routed slack.

Routing layers
~~~~~~~~~~~~~~

Signals use M1 to M7. The macros block M1 to M4, so anything crossing them routes on M5 to M7.

Power grid
----------

M1 and M2 carry the follow-pin rails. M5 vertical and M6 horizontal straps cover the whole core (M5 reaches the macros' M4 supply stripes), and M7 vertical straps are the block's supply pins. The static drop limit is 2% per rail at the block's pins, taking 3.0 mW per 256x256, 1.6 mW per 256x128 and 0.8 mW per 256x64 macro. The chip grid's own drop adds to the block's, so the grid is sized for 1.5% and the integration notes give the measured drop with its feed points.

Power
-----

Sign-off estimates power on the sustained workload at TT, in mode ``func``, from the activity of a zero-delay run of the final netlist. It averages the whole run, and the workload's five rows spend most of it in ramp and drain, so lines in which a row arrives, one is in its passes and one leaves draw more. On release 1.9 the standard cells draw 41.0 mW at 1.25 GHz and 36.1 mW at 1.1 GHz in the workload's steady lines, against 27.4 and 24.1 mW over the whole run (runs 82 and 80). ``make workload-power-steady`` and ``make raster-power-steady`` give these figures. Its total is the instances' own power plus the macro power that the limits give for the static drop (3.0, 1.6 and 0.8 mW per 256x256, 256x128 and 256x64 macro, 58.6 mW for the 24), which it adds to each macro. Its macro figure is the SRAM views' own power plus the same 58.6 mW. The standard cells' power is the total less the macro figure. ``make power-table`` prints this split by class and unit from a sign-off run, with the share of flip-flops behind a clock gate and each unit's enable duty.

================================ =========== ===========
Part (mW)                        Release 1.0 Release 1.1
================================ =========== ===========
Total                            159.0       85.7
Macro power added by the limits  58.6        58.6
SRAM views' own                  74.2        4.4
Standard cells                   26.2        22.7
================================ =========== ===========

Release 1.0 is sign-off run 13 and release 1.1 run 22. The SRAM clock gates take the SRAMs' clock-pin power from 71.0 to about 1.3 mW, and 3.1 mW of their own remains as leakage. 96% of the flip-flops are behind a gate, against 90%. The SRAM share rests on the kit's typical-only SRAM views and the specification's macro power, so every figure here is an estimate.

Targets
-------

======================================== ========================================================================= =======================================================
Target                                   1.1 GHz                                                                   1.25 GHz grade (release 1.5)
======================================== ========================================================================= =======================================================
Clock                                    909 ps (1.1 GHz) at SS, 0.63 V, 100 C                                     800 ps (1.25 GHz) at SS, 0.63 V, 100 C
Uncertainty                              30 ps setup, 8 ps hold; hold also met at FF                               as at 1.1 GHz
Setup margin (release 1.3)               at least +40 ps at SS in ``func``                                         met at SS in ``func`` at 800 ps, and at least +40 ps
                                                                                                                   at 909 ps on the same layout
Hold margin (release 1.3)                no worse than release 1.1's +7.6 ps at FF                                 as at 1.1 GHz, one result for both clocks
Pins and outline (release 1.3)           release 1.1's, as the pin contract gives them (Floorplan)                 as at 1.1 GHz
Modes                                    ``func``, and ``scan_shift`` at 100 MHz with 16 chains                    as at 1.1 GHz
Port budgets                             Interface, Ports                                                          320 ps in, 360 ps out, plane bus 320 ps in and out
SLVT cells                               at most 35% of all cells; LVT unrestricted, RVT unused                    as at 1.1 GHz
Static IR drop                           at most 2% per rail; the block's own grid is designed for 1.5%            as at 1.1 GHz, with the macro power of the grade
Line period of the sustained workload    16,296 cycles, the shortest that the rules allow, every output            as at 1.1 GHz, in cycles
                                         correct
Pixel in to pixel out                    constant, D = 49,200 cycles (limit 65,184) at the reset setting                                as at 1.1 GHz, in cycles (39.36 us)
Cost store read latency                  exactly 4 cycles, every bank                                              as at 1.1 GHz
Placed setup slack                       no worse than -45 ps (5% of the period) at SS after placement,            no worse than -40 ps (5% of the period), as at
                                         with scan flops, clock gates, derates and uncertainty, ideal clock        1.1 GHz otherwise
Power on the sustained workload at TT    at most 120 mW, of it at most 24.6 mW in the standard cells               at most 120 mW, of it at most 28.0 mW in the standard
                                         (release 1.5; 23.5 mW from release 1.1 to 1.4)                            cells
Standard cell area                       at most 15,300 um2 with the spare cells (release 1.5; release             as at 1.1 GHz, on the same layout
                                         1.0's 14,549 um2 from release 1.1 to 1.4)
Outline                                  die area at most 127,600 um2: the outline fixed at RTL freeze by          as at 1.1 GHz
                                         52% utilization of the synthesized cell and macro area, core 687.4
                                         by 180.1 um, die 691.7 by 184.4 um
======================================== ========================================================================= =======================================================

1.25 GHz grade
--------------

Release 1.5 adds a 1.25 GHz speed grade of the same function, with the same outline and pins. One layout is closed at 800 ps at SS, 0.63 V, 100 C and signed off at both clocks, at 1.25 GHz with ``signoff/stereo_rerender_1250.limits.toml`` and ``constraints/func_1250.sdc``, and at 1.1 GHz with ``signoff/stereo_rerender.limits.toml`` and ``constraints/func.sdc``. Every cycle count of this document stays as it is, among them D = 49,200 cycles, the 4-cycle cost store read on every bank, the line schedule and the line timer of 16,300 cycles. The derivation below is at SS in ``func``. Figures marked as estimates rest on library tables or on the routed layout of release 1.3. The release 1.5 sign-off runs will give the measured slacks, power, area and drop.

Timing budgets
~~~~~~~~~~~~~~

A register-to-register cycle of 800 ps leaves about 665 ps for logic, wire and clock skew. That is the period less 30 ps of uncertainty, about 80 ps of clock-to-output and about 25 ps of setup, taken for an ``SDFHx1`` at SS with the 5% derate, 30 ps of clock transition and a few fF of load (an estimate). At 909 ps the same cycle leaves 774 ps. The read data of an SRAM leave 240 ps after its clock (the typical view's 218 ps with the 10% derate), and its inputs need 50 ps of setup. Each budget below is the time left for logic, wire and skew once the registers, SRAMs and port delays have taken theirs.

=========================================== ======== ======== ============================================= ============
Path (budget in ps)                         909 ps   800 ps   Release 1.3 at 909 ps, worst slack            At 800 ps
=========================================== ======== ======== ============================================= ============
Plane bus, pin to pin inside the block      151      130      +59.8 (the crossing takes 91.2 ps)            +38.8
Video in, pin to input register             490      425      +208.6 (``vin_data``)                         +143.6
Video out, output register to pin           390      330      +265.4 (``vout_data``)                        +205.4
Cost store, core to station                 774      665      +169.4 (group 0 write data, 320 um)           +60.4
Cost store, station to bank                 749      640      +184.2 (group 2 request)                      +75.2
Cost store, bank to station                 614      505      +432.8 (group 1 read data)                    +323.8
Cost store, station to core                 774      665      +186.2 (group 3 read data)                    +77.2
View synthesis, window to stage d           774      665      +242.4 (``slice_d``, 164 um)                  +133.4
=========================================== ======== ======== ============================================= ============

The port slacks are sign-off's (Integration notes, Port and plane bus margins), and the others come from the bus figures (Bus plan). Slack on a segment that starts or ends at an SRAM is an estimate, because the SRAMs have a typical view only. The last column assumes that the grade repeats the routing of release 1.3 and is an estimate too. It is the slack of release 1.3 less the budget lost, which is 109 ps on a register path, 65 ps on an input, 60 ps on an output and 21 ps on the plane bus.

The plane bus gets 160 ps inside the block from its 320 ps in and 320 ps out, and 130 ps once the uncertainty is taken, against 151 ps at 1.1 GHz. The hand estimate of Plane bus, 125 to 130 ps, would leave 0 to 5 ps. The routed crossing of releases 1.3 and 1.4 takes 91.2 ps in sign-off, and with the same edge buffers, M7 run and corridor it leaves +38.8 ps at 800 ps. Placement reads the crossing at about 156 ps at either clock (-4.9 ps at 909 ps in release 1.3, -25.9 ps in the first placement of the grade). That is within the placed target, and only the routed figure counts.

Each cost store segment is one cycle at either clock (Cost store read latency). M6 carries 11.9 ohm and 0.176 fF per um in the layer figures of the kit. An unrepeated bit of the 314 um that Cost store buses gives would spend about 103 ps in its own wire (0.5 r c L squared) before its driver had charged 55 fF. With repeaters 150 to 200 um apart the wire costs about 0.4 ps per um (``BUFx12f``) to 0.6 ps per um (``BUFx4``) at SS, an estimate, and the longest bit then takes 125 to 190 ps of its 665 ps. Release 1.3 routes that bit 320 um long. Distance is therefore not what limits a segment. The bank to station segment has the least budget, 505 ps, because of the clock-to-output of the SRAM, and its bits run under 200 um.

The forward path takes the 64-way minimum over the 8 cycles of a pixel step, one group of 8 lanes a cycle (``LANES`` = 8). Stage 3 reduces the 8 sums C + A and the 8 costs C of a group to two of each. Stage 4 takes the lower of each pair and folds it into the running minima U and V, which hold the minima over all 64 disparities after the eighth group. Each of the two stages is two levels of compare and select on 9-bit sums and 5-bit costs. The update M(x) = min(U(x) - M(x-1), V(x) + P2), a 9-bit subtract and add followed by a compare and a select, closes once a step in a single cycle. At 800 ps each of them has the 665 ps of a cycle and the step takes 6.4 ns. The split stays as it is.

View synthesis selects its taps in three stages. Stage c splits each sample position into a coarse slice, a fine tap and a phase. Stage d selects one slice of seven candidate taps from the 69-slot window (16 slices for luma, 8 and 9 for chroma), and stage e selects four taps of the seven and the coefficients of the phase. The coarse select is a 16-way multiplexer of 70 bits whose inputs lie up to 164 um away in the window registers. On the routing of release 1.3 it keeps +133.4 ps at 800 ps, and the shift into the right window keeps +122.5 ps. By the estimate of synthesis, the first netlist of the grade meets 800 ps with 3 ps to spare. Its latest path is stage a, from the view select to the 9 by 8 product of the left offset, and not a window select.

At the ports the grade keeps the 1.1 GHz shares of the period: 320 ps of input delay on ``vin_*``, ``rst_n``, ``scan_en`` and ``scan_in`` (40%), 360 ps of output delay on ``vout_*`` and ``scan_out`` (45%), and 320 ps in and out on the plane bus. An input then has 450 ps from its pin to the setup of its input register, and an output 410 ps from the clock of its output register to its pin, each less the offset of that register from the mean clock arrival. The port registers must stay within the sign-off window of 5% of the period around the mean arrival, which is 40 ps at 800 ps. The port registers of release 1.3 are within 10.6 ps of it at SS. If you integrate the block at 1.25 GHz, take these budgets in place of those in Interface, Ports.

Hold does not depend on the period. The hold uncertainty of 8 ps and the minimum port budgets of 0 ps are the same at both clocks, and one hold result of the layout serves both sign-offs. Hold must be met at FF. Setup must be met at 800 ps, and the same layout must keep +40 ps at 909 ps. A register path gains 109 ps at 909 ps, an input 65 ps and an output 60 ps, and each of them meets the 1.1 GHz margin once it meets 800 ps. The plane bus gains only 21 ps and sets the margin. Its crossing must take no more than 111 ps, which gives +19 ps at 800 ps and +40 ps at 909 ps.

Power and area
~~~~~~~~~~~~~~

On the same workload in cycles, dynamic power scales by 1250/1100 and leakage does not. Release 1.4 drew 86.1 mW at TT at 1.1 GHz (run 39). The 4.4 mW of the SRAM views hold 3.1 mW of leakage. The records of release 1.4 do not split the leakage of the standard cells, and the estimate takes the 0.28 mW of release 1.0 (run 16). The macro power of the limits for the static drop becomes 3.41, 1.82 and 0.91 mW per 256x256, 256x128 and 256x64 macro, 66.6 mW for the 24.

================================ ==================== =====================
Part (mW)                        Release 1.4, 1.1 GHz Estimate at 1.25 GHz
================================ ==================== =====================
Total                            86.1                 97.4
Macro power added by the limits  58.6                 66.6
SRAM views' own                  4.4                  4.6
Standard cells                   23.12                26.2
================================ ==================== =====================

The estimate is for the netlist of release 1.4. The layout closed at 800 ps will upsize cells, add buffers and use more SLVT cells, and the goals of the grade allow for that. At 1.25 GHz power must be at most 120 mW, of it at most 28.0 mW in the standard cells, 1.8 mW above the estimate. At 1.1 GHz the standard cells may draw at most 24.6 mW. With the leakage held, that is 27.9 mW at 1.25 GHz, so on one layout the 1.1 GHz goal binds first. The standard cell area with the spares may reach 15,300 um2 in both sign-offs, release 1.0's 14,549 um2 and 5% rounded up, against 14,389 um2 in release 1.4. From release 1.5 these goals replace release 1.1's 23.5 mW and 14,549 um2 at both clocks, because the faster grade spends area and power on speed. The static drop scales with the current. Release 1.3 measured 1.01% at 86.1 mW (run 33), which gives about 1.14% at 97.4 mW, inside the 1.5% of the block. That figure is an estimate, because it rests on the macro power of the limits.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the base flavour, and SLVT goes only where a path needs it: the clock tree's buffers (``BUFx12`` class, which shorten the insertion delay that every port budget pays), the plane bus edge buffers, the cells that synthesis maps for paths that its estimate finds short of 800 ps, and the cells that the setup repairs of the floorplan, the placement, the clock tree and global routing size or insert for the 45 ps margin. Hold delay cells are LVT but for those that a later repair resized, the spare cells are LVT, and RVT is not used. ``make vt-share`` counts the flavours after synthesis and after every layout stage. In release 1.5's layout the share grows from 3.5% after synthesis to 8.1% after placement and 16.3% routed (13,870 of 85,195 cells), of which 2,194 are the clock tree, 64 the plane bus edge buffers, 6,846 synthesized cells, 4,366 the setup repair's buffers and rebuilt logic, 261 the slew repair's buffers and 139 hold delay cells (run 45). The limit is 35% of all cells.

Video cadence
~~~~~~~~~~~~~

The grade keeps the line schedule in cycles, and the rules of Video timing and the input window apply in cycles as written. Pixels are correct for line periods of 16,296 or 16,297 cycles, which is 13.037 to 13.038 us at 1.25 GHz, and the output timing and latency hold up to 16,300 cycles (13.040 us). Beats must still follow each other by 7 cycles (5.6 ns) or more, and each word must meet its deadline of 48j + 640 cycles. The 1080p raster of 2,200 by 1,125 pixel clocks at 168.75 MHz, 27/200 of 1.25 GHz, is such a source, at 68.2 frames a second.

At the reset setting a 1080p60 source at 1.25 GHz is outside the rules. Its line of 2,200 pixel clocks of 148.5 MHz is 18,518.5 cycles. The line timer then ticks 16,300 cycles after each line start, about 2,218 cycles before the next one, and each row loses its schedule (Line schedule). Its beats, 8.42 cycles apart on average, also miss the word deadline from about beat 1,440 onwards, by up to 202 cycles at beat 1,919, and each row would count as late. The timer cannot move past the longer line, because D must be at least three timer periods and 300 cycles (Latency). A timer of 18,519 cycles would take D to at least 55,857 cycles, while the grade keeps D = 49,200. Release 1.5 had no other setting, so it took a 1080p60 source only at 1.1 GHz. From release 1.6 the line period setting takes it at 1.25 GHz with L = 18,522 and E = 224, and D = 55,866 cycles (44.693 us), and a 1080p50 source at either clock (Line period setting).

Sizes
-----

The requirements' figure of 48,000 standard cells is an estimate, and so is the plan's 57,000 at 8 lanes. The planned size replaces both. It is the synthesized count at ``LANES`` = 8, the lowest accepted value: 66,378 standard cells of 11,004 um2 in release 1.9 (run 79), and 24 SRAM macros of 53,833 um2. Release 1.1 synthesized to 63,659 cells of 10,598 um2, release 1.5 to 63,709 and release 1.6 to 64,313. Release 1.6 added 604 cells for the line period setting, most of them in ``u_config`` and ``u_output`` (run 53). Release 1.7 adds 587, of which 153 are in ``u_output`` (the second waiting row and the lost line starts) and 160 in ``u_line_store`` (the part word's write at a tick). ``u_synthesis``, whose RTL did not change, comes out 277 cells larger, because synthesis builds its logic differently within the new netlist. Release 1.8 adds 1,094 to release 1.7's 64,900. Of them 1,054 are in ``u_output`` (97 registers): the four waiting rows and their claim by row number, the hold of a due event behind the row before it, the bound of the pixels without a gap code and the look at the FIFO entry behind the head. ``u_event_stage`` gains 46 and ``u_synthesis`` comes out 125 smaller, although its tail count and marks grow. Release 1.9 adds 384 to release 1.8's 65,994. ``u_output`` gains 136 (13 registers) for the stop position of a row with a discarded event and the late mode's hold on the bound, and ``u_synthesis``, whose RTL did not change, comes out 121 larger. Nothing was padded or cut to approach the estimate. Release 1.0 synthesized to 63,290 cells of 10,538 um2 (runs 01 and 11). Release 1.1 adds 234 clock gates (the SRAM gates, the synthesis stages and the line store read registers) and their enables. Areas are the LEF sizes of the cells and macros. The table's figures are release 1.9's (run 79), and ``make size-breakdown`` prints them from the netlist and the routed DEF. When later work moves them, this section is updated with the run that made the new figures.

Release 1.2 is an ECO on release 1.1's routed layout (*Release 1.2 ECO*), so its planned size stays release 1.1's. The ECO adds 168 cells to the routed layout and removes none: 108 cells of the sample limit in ``u_synthesis`` (``u_synthesis.sample_limit_*``, 27 for each of the four samples) and 60 input buffers at the pins (``*_pin_buffer``, BUFx4). Its routed count is 82,406 (run 28). The patched RTL synthesized alone gives 63,641 cells (sign-off size, run 28), and that netlist serves only as the reference of the ECO's equivalence check.

Planned size
~~~~~~~~~~~~

Every flip-flop that synthesis may use has only an inverted output (QN), so a register that keeps its polarity needs an inverter. An inverter is counted as a polarity inverter when a register's QN drives its input, or when its output drives register D pins and nothing else. Clock gates are the ICG cells. Logic is everything else, including buffers, ties and the other inverters. A unit is the top-level instance that a cell's name begins with, and cells named by synthesis without a unit form the top's own row. The SRAMs, in ``u_line_store`` (8), ``u_cost_store`` (15) and ``u_reorder`` (1), are not in the cell counts.

==================== ======= ========= ========== ====== ======= ==========
Unit                 Cells   Registers Polarity   Clock  Logic   Area (um2)
                                       inverters  gates
==================== ======= ========= ========== ====== ======= ==========
``u_synthesis``      17,007  5,097     4,476      328    7,106   2,683.2
``u_reverse``        13,294  4,175     2,901      259    5,959   2,143.2
``u_forward``        7,477   2,651     1,718      24     3,084   1,253.3
``u_cost_store``     5,361   2,118     1,351      23     1,869   934.4
``u_check``          5,296   2,143     633        387    2,133   992.7
``u_view_disparity`` 4,893   1,508     134        35     3,216   773.9
``u_output``         4,199   1,313     230        186    2,470   725.2
``u_census``         2,699   1,141     618        26     914     475.5
``u_line_store``     1,652   602       315        54     681     288.0
``u_view_read``      1,046   541       410        78     17      198.1
``u_input``          646     288       16         30     312     121.8
``u_config``         524     185       15         28     296     90.8
``u_reorder``        401     140       155        27     79      64.0
``u_event_stage``    267     122       61         18     66      50.2
``u_core_schedule``  248     146       88         0      14      47.7
``u_east_schedule``  208     110       96         0      2       36.4
``u_census_stage``   192     88        88         14     2       33.4
``u_pass_schedule``  85      25        0          5      55      13.9
``u_reset``          19      15        4          0      0       4.6
top's own cells      864     0         503        0      361     73.6
Total                66,378  22,408    13,812     1,522  28,636  11,003.9
==================== ======= ========= ========== ====== ======= ==========

What placement and routing add
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each added cell is sorted by the name that the flow gives it and by the first stage database that holds it. A synthesized cell keeps its name through the layout, even where it is resized or swapped for a scan flip-flop. Release 1.0 is run 11, release 1.1 run 21.

=============================================== ================ ================
Cause                                           1.0 cells (um2)  1.1 cells (um2)
=============================================== ================ ================
Synthesized                                     63,290 (10,538)  63,659 (10,598)
Scan: flip-flops swapped for scan flip-flops    0 (1,602)        0 (1,602)
Scan: scan-out buffers                          16 (1)           16 (1)
Ports: input and output buffers                 84 (6)           76 (5)
Ports: plane bus edge buffers                   64 (17)          64 (17)
Constants: a tie cell per load                  30 (1)           30 (1)
Timing-driven placement: setup and limits       5,335 (495)      3,782 (341)
Slew repair                                     1,232 (178)      1,567 (228)
Setup repair: buffers and inverters             2,697 (281)      3,044 (332)
Setup repair: logic rebuilt                     494 (44)         62 (7)
Hold: delay cells                               12,060 (942)     8,198 (644)
Clock tree, with 1.0's 24 SRAM clock buffers    2,047 (543)      2,282 (610)
Synthesized cells removed and resized           -1,261 (-99)     -542 (5)
Routed                                          86,088 (14,549)  82,238 (14,390)
=============================================== ================ ================

Global placement runs timing-driven and keeps the buffers and inverters that it inserts for the clock period and for the slew, capacitance and fanout limits at once, so their names do not tell these causes apart. No cell of either layout carries the name of a capacitance, fanout or long-wire repair. Hold delay cells are the largest addition. In release 1.0, 9,046 of them drove scan inputs, because the chains ran through each band in order of place and most neighbours sat behind different clock gates. Release 1.1 stitches the flops of each gate next to each other (Scan), and 4,160 remain on scan inputs. Its hold repair before routing also takes the routing ECO's 6 ps margin in place of 12 ps (run 21). The clock tree grew by 235 buffers for the new gates' branches. The routed count leaves out 11,232 endcaps and 3,220 taps (421 um2), the fill and decap cells, and the SRAMs, as sign-off's placed count does. The routed core is 687.4 by 180.1 um, frozen at RTL freeze by 52% utilization of release 1.0's synthesized cell and macro area. Release 1.1's netlist fills it to 52.0%.

Release 1.3
~~~~~~~~~~~

Release 1.3 is a new base-layer layout with release 1.2's function in the RTL. The 4 to 1,019 limit moves into stage g in place of its 0 to 1,023 limit, so one limit serves every interpolated sample and the pass-through, and stage h reads the sample registers again. Release 1.2 took the limit of the stage g registers' outputs ahead of stage h only because its ECO could not resize stage g's cells (run 26). Filler pixels of a cut-off row leave as black, luma 64 and chroma 512, in place of 0, which costs a constant in place of another at stage j. The planned size of release 1.3 is its synthesized count: 63,657 cells of 10,609 um2 (``make size-breakdown`` on run 32's layout E), 2 fewer than release 1.1's, with 21,980 registers. The layout adds 20,443 cells, among them 8,695 hold delay cells (2,740 of them in the routing ECO at its 8 ps margin), 2,277 clock tree buffers and the setup repair's buffers at its 45 ps margin, and the spares bring the placed count to 84,912.

Spare cells stand outside the planned size and outside the layout's additions, and the README counts them apart. The count follows the usual rule of about 1% of the routed cells: 1% of release 1.1's 82,238 is 822, which gives 58 groups of 14 cells, 812 cells. The regions take 51 of them by their likely changes, and the other units share 7 (Spare cells). The mix is the smallest set from which each likely fix can be built: one gate level of a two-input function, with inversion, an AND-OR or OR-AND term, a mux, an XOR, two buffers, and one register, with a tie cell for the group's inputs. By their LEF sizes a group takes 1.25 um2 and the 58 groups 73 um2, and the flip-flops on the tree a few more clock buffers.

The standard cell area target of release 1.1 holds with the spares included: at most 14,549 um2. Release 1.1 routed to 14,390 um2, so the spares leave about 86 um2 for the function changes, the port buffers at their pins and the layout's variation. The standard cells' power target of 23.5 mW holds too. Release 1.1 drew 22.7 mW. The 58 spare flip-flops are clocked every cycle and draw about 0.1 mW at TT (their clock pin takes about 1.5 fJ a cycle), their tree buffers about as much, and the tied gates leak only.

Release 1.5
~~~~~~~~~~~

Release 1.5 is a new base-layer layout closed at the 1.25 GHz grade (1.25 GHz grade). Its planned size is the first synthesis at 800 ps: 63,753 standard cells with 21,980 registers, of release 1.4's RTL rolled into ``rtl/`` (run 45). The census change of run 44 takes the synthesized count to 63,709 cells of 10,633 um2 (``make size-breakdown`` on layout B of run 45), 52 more than release 1.3's 63,657, because synthesis at 800 ps maps some logic for speed. ``LANES`` stays 8. The layout adds 20,674 cells, among them 9,325 hold delay cells, 2,194 clock tree buffers, 4,594 buffers of the timing-driven placement and 3,396 of the setup repair, and the spares bring the placed count to 85,195 cells of 14,508.7 um2, against 15,300 um2 (the grade's section).

Release 1.7
~~~~~~~~~~~

Release 1.7 is a new base-layer layout closed at 800 ps, of release 1.6's RTL with the output side's waiting rows and the line store's part word (Output timing). Its planned size is its synthesized count, 64,900 cells of 10,799 um2 with 22,273 registers (``make size-breakdown`` on run 65's layout). The layout adds 24,530 cells, among them 12,823 hold delay cells, 2,223 clock tree buffers, 4,405 buffers of the timing-driven placement and 3,947 of the setup repair, and the spares bring the placed count to 90,242 cells of 14,979.5 um2, against 15,300 um2 (1.25 GHz grade).

Release 1.8
~~~~~~~~~~~

Release 1.8 is a new base-layer layout closed at 800 ps, of release 1.7's RTL with the output side and the view side that keep every beat of a frame that starts early (Output timing). Its planned size is its synthesized count, 65,994 cells of 10,959 um2 with 22,395 registers (``make size-breakdown`` on run 71's layout). The layout adds 20,089 cells, among them 8,074 hold delay cells, 2,603 clock tree buffers, 4,976 buffers of the timing-driven placement and 4,478 of the setup repair, and the spares bring the placed count to 86,895 cells of 14,828.6 um2, against 15,300 um2 (1.25 GHz grade).

Release 1.9
~~~~~~~~~~~

Release 1.9 is a new base-layer layout closed at 800 ps, of release 1.8's RTL with the output side's late mode holding code-less pixels to the bound and the stop of a row with a discarded event (Output timing). Its planned size is its synthesized count, 66,378 cells of 11,004 um2 with 22,408 registers (``make size-breakdown`` on run 79's layout). The layout adds 21,498 cells, among them 8,639 hold delay cells, 2,393 clock tree buffers, 4,669 buffers of the timing-driven placement and 4,868 of the setup repair, and the spares bring the placed count to 88,688 cells of 14,892.9 um2, against 15,300 um2 (1.25 GHz grade).

Units and their interfaces
--------------------------

The top ``stereo_rerender`` instantiates one module per unit. The package ``sre_pkg`` holds the schedule constants and three types: ``config_t`` (baseline, penalty1, penalty2, threshold_luma, threshold_chroma, 8 bits each), ``schedule_t`` (the line period setting) and ``row_tag_t`` (valid, number[3:0], first, late, width[10:0], settings). ``number`` is the running row number modulo 16 and ``width`` the row's own beat count, final at its ``vin_line_end``. Every unit has ``clk`` and its own reset leaf ``rst_n``, and every unit with clock gates has ``scan_en`` for their test enable. Signals below are listed by the unit that drives them, with the cycle in which they are valid.

=============================== ====================================================================================
Signal (driver)                 Meaning
=============================== ====================================================================================
``reset_tree`` -> all           ``rst_n`` leaves, all of depth 3; the reset of the port registers also
                                closes the input
``video_input`` outputs:
``line_tick``                   schedule cycle 0 of a tick (1 cycle); ``tick_real`` with it: the tick is a line start
``schedule_count[14:0]``        schedule cycle of the current tick, 0 in the tick cycle, saturating at 32,767 (16,383 before release 1.6)
``tag_write``                   tag of row n (valid while the row is written)
``tag_census``                  tag of row n-1
``tag_reverse``                 tag of row n-2
``tag_output``                  tag of row n-3
``pixel_valid``,                one taken pixel beat for the line store (1 cycle, the cycle after the edge that
``pixel_index[10:0]``,          sampled it); ``pixel_gap`` is the 2-bit gap code, ``pixel_last`` marks the row's
``pixel_left[19:0]``,           last beat
``pixel_right[19:0]``,
``pixel_gap[1:0]``,
``pixel_last``
``event_valid``,                one timestamped event for the output FIFO (1 cycle, the cycle after the edge that
``event_config``,               sampled the beat); ``event_flags`` is {frame_start, line_start, line_end};
``event_flags[2:0]``,           ``event_data`` is a configuration beat's packet, and for a pixel event the row's
``event_data[39:0]``            number in [14:11] and the pixel's position in the row in [10:0]
``config_valid``,               a taken configuration packet, same cycle as its event
``config_data[39:0]``
``frame_taken``                 a frame-start beat was taken (1 cycle): the pending set becomes active
``config_registers`` outputs:
``settings_active``             ``config_t``, the active set
``schedule_active``             ``schedule_t``, the active line period setting: ``period_last`` (L - 1),
                                ``pass_delay`` (E) and ``latency_extra`` (3L - 48,900, what the setting adds to D)
``schedule_next``               the setting that a beat taken in this cycle follows: the pending one with
                                ``frame_taken``, else the active one
``pass_schedule`` outputs:
``pass_tick``, ``pass_real``    schedule cycle 0 of the passes, E cycles after ``line_tick`` (with it when E = 0)
``pass_count[14:0]``            schedule cycle of the passes, as ``schedule_count``; the census and the core
                                schedule copy take these in place of the line tick's
``source_line_store`` outputs:
``words_done[8:0]``             words of row n completely written (reset at each real tick)
``census_rd_ready``,            census read port: request ``census_rd_valid`` with ``census_rd_word[9:0]`` (ring
``census_rd_data_valid``,       word) is accepted when ready is high; data returns some cycles later with
``census_rd_left[127:0]``,      ``census_rd_data_valid``, in request order
``census_rd_right[127:0]``
``view_rd_ready``,              synthesis read port, same protocol with ``view_rd_valid`` and ``view_rd_word[9:0]``
``view_rd_data_valid``,
``view_rd_left[127:0]``,
``view_rd_right[127:0]``
``census_transform`` outputs:
``census_valid``,               census of step k, valid in schedule cycle S + 8k - 1 (1 cycle), for k = 0 to W-1 of
``census_index[10:0]``,         row n-1 (only when ``tag_census.valid``)
``census_left[15:0]``,
``census_right[15:0]``
``census_late``                 row n is not on time (1 cycle): ``video_input`` sets ``late`` in ``tag_census``
``forward_path`` outputs:
``fwd_wr_valid``,               cost store write, only in step cycles 4 and 5
``fwd_wr_bank[3:0]``,
``fwd_wr_address[7:0]``,
``fwd_wr_data[255:0]``
``reverse_path`` outputs:
``rev_rd_valid``,               cost store read launch (cycle 0), only in step cycles 0 and 1
``rev_rd_bank[3:0]``,
``rev_rd_address[7:0]``
``cost_store`` outputs:
``rev_rd_data[255:0]``,         read data at the port in cycle c+3 for a launch in cycle c, captured by the
``rev_rd_data_valid``           reverse path at the edge that ends it, 4 cycles after the launch
``consistency_check`` outputs:
``check_valid``,                one checked disparity (descending index, 255 for occluded), to the reorder memory
``check_index[10:0]``,
``check_disparity[7:0]``
``disparity_reorder`` outputs:
``reorder_rd_ready``,           read port for row n-3: ``reorder_rd_valid`` with ``reorder_rd_group[7:0]`` (word g,
``reorder_rd_data_valid``,      pixels 8g to 8g+7); data returns with its valid, in request order
``reorder_rd_data[63:0]``
``view_disparity`` outputs:
``map_valid``,                  view disparities of output position ``map_position`` (ascending), for view 0 and 1;
``map_position[10:0]``,         kind 0 normal, 1 filled, 2 hole; handshake with ``map_ready``
``map_disparity0[7:0]``,
``map_kind0[1:0]``,
``map_disparity1[7:0]``,
``map_kind1[1:0]``
``view_synthesis`` outputs:
``synth_valid``,                output pixel pair of row n-3 in ascending position, with the beat's gap code;
``synth_data[39:0]``,           handshake with ``synth_ready``; ``synth_timed`` low marks a filler whose gap code
``synth_gap[1:0]``,             is lost; ``synth_pending`` (registered) tells that more pixels are on their way
``synth_timed``,
``synth_pending``
``output_timing`` outputs:
``vout_*``                      the output port registers
=============================== ====================================================================================

A tick restarts every unit's schedule. A unit whose row tag is invalid stays idle for that period.
