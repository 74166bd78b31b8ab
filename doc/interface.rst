Interface
=========

``stereo_rerender`` has one clock, one synchronous reset, a video input and output of the same format, sixteen scan chains and an unregistered plane bus feedthrough. Every port is a scalar or a packed vector.

Ports
-----

======================= ===== ===== ===== ==================================================================
Port                    Dir   Bits  Edge  Use
======================= ===== ===== ===== ==================================================================
``clk``                 in    1     west  clock, 909 ps in ``func``, 10 ns in ``scan_shift``
``rst_n``               in    1     west  synchronous reset, active low
``vin_valid``           in    1     west  a beat is on ``vin_*`` in this cycle
``vin_data``            in    40    west  [19:0] left pixel, [39:20] right pixel, each ``{C[9:0], Y[9:0]}``,
                                          or the configuration packet
``vin_frame_start``     in    1     west  first pixel beat of a frame (with ``vin_line_start``)
``vin_line_start``      in    1     west  first pixel beat of a row
``vin_line_end``        in    1     west  last pixel beat of a row
``vin_config``          in    1     west  the beat is a configuration packet, not a pixel pair
``scan_en``             in    1     west  scan shift enable
``scan_in``             in    16    west  scan chain inputs
``scan_out``            out   16    west  scan chain outputs
``vout_valid``          out   1     east  a beat is on ``vout_*``
``vout_data``           out   40    east  [19:0] view 0, [39:20] view 1, or the forwarded configuration packet
``vout_frame_start``    out   1     east  as ``vin_frame_start``, D cycles later
``vout_line_start``     out   1     east  as ``vin_line_start``, D cycles later
``vout_line_end``       out   1     east  as ``vin_line_end``, D cycles later
``vout_config``         out   1     east  as ``vin_config``, D cycles later
``gfx_plane_in``        in    64    north graphics plane bus, enters
``gfx_plane_out``       out   64    south equal to ``gfx_plane_in``, combinational
======================= ===== ===== ===== ==================================================================

The sideband bits count only in a cycle with ``vin_valid`` high. ``vin_config`` excludes ``vin_frame_start`` and ``vin_line_start``; with ``vin_line_end`` it marks a schedule packet (below). ``vout_*`` other than ``vout_valid`` are 0 in a cycle without a beat.

Timing budgets in ``func``: 364 ps of input delay on ``vin_*``, ``rst_n``, ``scan_en`` and ``scan_in``, 409 ps of output delay on ``vout_*`` and ``scan_out``, and 364 ps in and 364 ps out on the plane bus. In ``scan_shift`` every port has 4.0 ns in and 4.0 ns out of the 10 ns period. Every input is modelled as driven by ``BUFx4_ASAP7_75t_L``, and every output drives 5 fF.

Input beats
-----------

A beat is taken at the clock edge that samples ``vin_valid`` high, unless one of these holds, in which case it is discarded without any effect:

* the input is in reset (Reset, below);
* the beat follows the previous taken beat by fewer than 7 cycles;
* it is a pixel beat and no frame has started since reset (configuration beats are taken as soon as the port opens);
* it is a pixel beat outside a row (after ``vin_line_end`` and before the next ``vin_line_start``), or beat 1,920 or later of a row.

A pixel beat with ``vin_line_start`` starts a row, and one with ``vin_frame_start`` as well starts a frame at row 0. The pixel beat with ``vin_line_end`` is the row's last. A configuration beat with ``vin_line_end`` is a schedule packet and ends no row, and downstream the forwarded packet is told from a row's last beat by ``vout_config``. The first row of a frame sets its width W.

Configuration packet
--------------------

A configuration packet is one beat with ``vin_config`` high. Its 40 bits set all five values at once:

=========== ========================= ===== ============================================================
Bits        Value                     Reset Range and effect
=========== ========================= ===== ============================================================
[7:0]       baseline code B           64    0 to 128, b = B/128; a larger value is taken as 128
[15:8]      penalty P1                8     taken as min(P1, P2) after P2 is limited
[23:16]     penalty P2                96    taken as min(P2, 239)
[31:24]     luma threshold            16    samples differ when abs(sL - sR) > 4 x threshold
[39:32]     chroma threshold          16    as the luma threshold, for chroma
=========== ========================= ===== ============================================================

The values are limited when the packet is taken, so no path cost saturates. A taken packet updates the pending set. The pending set becomes the active set when a frame-start beat is taken, and every row of that frame carries the active set through all its passes. A packet therefore takes effect from the first row of the next frame, even when it arrives in mid-frame, and a later packet in the same blanking overrides an earlier one. After reset both sets hold the reset values. A packet sent between the end of reset and the first frame start is taken and applies to that first frame.

Every taken packet is forwarded unchanged, D cycles later, as an output beat with ``vout_config`` high, unless the timestamp FIFO was full (Output beats, below).

Schedule packet
---------------

A configuration beat that also has ``vin_line_end`` high is a schedule packet. It sets the line period setting (Specification, section Line period setting), which lets the engine take sources whose lines are longer than 16,300 cycles, or whose beats come more than 8 cycles apart on average, such as 1080p60 at 1.25 GHz and 1080p50 at either clock:

=========== ========================= ======= ============================================================
Bits        Value                     Reset   Range and effect
=========== ========================= ======= ============================================================
[14:0]      line timer period L       16,300  16,300 to 32,767 cycles; a smaller value is taken as 16,300
[15]        reserved                  0       ignored
[24:16]     pass delay E              0       0 to min(296, L - 16,300) cycles; a larger value is taken as
                                              that limit
[39:25]     reserved                  0       ignored
=========== ========================= ======= ============================================================

The delay from input to output is D = 3L + 300 cycles, 49,200 at the reset value. The setting has a pending and an active copy, like the five values: a taken schedule packet updates the pending copy, and a taken frame-start beat makes it active for that beat and every beat after it. A reset returns both copies to the reset value. A schedule packet does not change the five values, and the packet of the five values (``vin_line_end`` low) does not change the setting.

================= ============ ======== ====== ================= ==========
Source            Clock        L        E      D (cycles)        D (us)
================= ============ ======== ====== ================= ==========
1080p60           1.1 GHz      16,300   0      49,200            44.727
1080p59.94        1.1 GHz      16,316   0      49,248            44.771
1080p50           1.1 GHz      19,559   0      58,977            53.615
1080p60           1.25 GHz     18,522   224    55,866            44.693
1080p59.94        1.25 GHz     18,541   224    55,923            44.738
1080p50           1.25 GHz     22,226   224    66,978            53.582
================= ============ ======== ====== ================= ==========

A source's line periods must be L - 4 or L - 3 cycles, so L is its longest line period plus 3. The 74.25 MHz 1080p24, 25 and 30 rasters are outside the range (Specification, section Line period setting).

When a frame start makes a smaller D active, every beat taken before it must leave first: the frame must start at least D(before) - D(new) + 7 cycles after the last beat taken before it, and the events of both frames count against the 16 within the larger D. After a reset the setting is the reset value, so send the schedule packet again after every reset, before the first frame start. Sending the schedule packet in the first half of the vertical blanking meets this for every pair of settings in the table.

Output beats
------------

Every taken beat leaves D cycles after the edge that sampled it, D = 3L + 300 of the line period setting active when it was taken (49,200 at the reset setting): ``vout_valid`` is high at the edge D cycles later, in the sense that the receiver that samples ``vout_*`` at that edge sees the beat. A pixel beat leaves with its own sideband bits and with the synthesized pair in place of its data. A configuration beat leaves unchanged, a schedule packet with ``vout_line_end`` high as well.

Input pixels may carry any code from 0 to 1,023. Every 10-bit component of an output pixel lies within 4 to 1,019, because the display link reserves codes 0 to 3 and 1,020 to 1,023 (Specification, section View synthesis). Release 1.1 sent components from 0 to 1,023. The range holds for every beat whose pixel values are specified. A beat whose values are not specified can carry any code.

The next line tick can cut off a row that is late, before the view side has issued all of its pixels. Each pixel that it had not issued leaves as black in both views, luma 64 and chroma 512, on its own beat (Specification, section Cut-off rows). These beats are specified, also in a late row whose other pixels are not. Release 1.2 sent 0 in every component of such a pixel, and its value was not specified.

=========================================== ==================================================================
Beat                                        ``vout_data``
=========================================== ==================================================================
Configuration beat                          the packet as it was taken
Pixel beat of a rendered row                the synthesized pair, every component 4 to 1,019
Pixel beat of the row before a late row     the input pair, every component limited to 4 to 1,019, unless that
                                            row is itself late or short or follows a short row
Pixel beat that a line tick cut off         black in both views, ``80040_80040`` in hexadecimal
Pixel beat whose values are not specified   any code (Specification, section Video timing and the input
                                            window, says which rows these are)
No beat                                     0
=========================================== ==================================================================

Beats are replayed from a 16-entry timestamp FIFO and from 2-bit gap codes. The FIFO takes the line-start beat of every row, every configuration beat, and every pixel beat that follows the previous taken beat by more than 9 cycles or follows a configuration beat. An event that arrives while 16 events are waiting is discarded, and an event stops counting as waiting 2 cycles before it leaves. A discarded configuration beat is still applied to the pending set. Once one pixel event of a row is discarded, all later pixel events of that row are discarded, and the row's output stops at the beat before its first discarded event. Every other beat leaves as usual. At most 16 events within any D cycles are never discarded.

A row that is not on time (Specification, section Video timing and the input window) makes the row before it leave as the input pair, with view 0 that row's left input pixel and view 1 its right input pixel, unless that row is itself late or short, or follows a short row, in which case its pixels are not specified. Each 10-bit component below 4 leaves as 4 and each one above 1,019 as 1,019, as for every other output pixel. Release 1.1 passed the pair unchanged. That section bounds how late the row may be for its timing to hold. The late row's own pixels are not specified, except those that the next line tick cuts off, which leave black.

A row with fewer words than the first row of its frame counts as late, and the pixels of the row after it are not specified either, because its census reads the words that the short row left out. Release 1.3 loads the disparities of the row before a late row as zeros, so that its control never depends on words not yet written, but it left the row after a short row open. Its fill followed the left-out words, and a simulation that reads a word never written as unknown lost that row and every later row up to the next reset. Release 1.4 loads that row's disparities as zeros too, so every later row leaves correct. The row's own pixels stay unspecified.

Reset
-----

Let ``rst_n`` be sampled low at edges e1 to e2 and high at edge e2+1. Reset acts on the engine's registers at edges e1+3 to e2+3.

* Beats sampled at edges e1+3 to e2+3 are discarded. The first beat that can be taken is the one sampled at edge e2+4.
* ``vout_valid`` and the other ``vout_*`` bits are 0 at every sampling edge from e1+4 until the first output of a beat taken after the reset, which comes D cycles after that beat. Output beats due before edge e1+4 still leave.
* Beats taken before edge e1+3 produce no output after the reset, and their rows are lost.
* The pending and active configuration sets and line period settings return to their reset values, the line timer stops until the next taken line start, and the engine waits for a frame start before it takes pixel beats.

The block has one clock domain, so a reset always covers the whole engine. ``gfx_plane_out`` follows ``gfx_plane_in`` in reset too.

Where requests meet
-------------------

================================== ==============================================================================
Resource and requests              Outcome
================================== ==============================================================================
Cost store location, reverse read  The read comes first. The reverse pass reads pixel W-1-k of row n-2 in step k,
of row n-2 and forward write of    cycles 0 and 1, and the forward pass writes pixel k of row n-1 to that
row n-1                            location in cycle 4 or 5 of step k or later, so the read sees row n-2.
Cost store bank, read and write    Never in the same cycle: reads use step cycles 0 and 1, writes 4 and 5.
in one step
Line store ring word, synthesis    The read comes first for rows that are on time, with at least 296 - E cycles
read of row n-3 and write of row n of margin, 296 at the reset setting (Specification, sections Latency and Line
                                   period setting). For a late row n-3 it is not guaranteed, and that row's
                                   pixels are not specified.
Line store macro, write, census    A fixed slot order inside the line store serves every request within a few
reads and synthesis reads          cycles. The order between requests of different users is free, because they
                                   never touch the same word in one period.
Reorder memory address, write of   The read comes first, by at least 870 cycles (Specification, section Latency).
row n-2 and read of row n-3
Reorder memory port, write and     The write goes first and the read follows in the next cycle. The order is not
read in the same cycle             visible outside.
Configuration beat in mid-frame    Taken into the pending set, forwarded, used from the next frame start.
Configuration beat and frame start The frame start makes the set active that was pending before it, so a packet
                                   must be taken before the frame-start beat to apply to that frame.
Input beat outside the window      The row before it leaves as the input pair, each component limited to 4 to
                                   1,019, unless that row is itself late or short or follows a short row. Timing
                                   and sideband bits of every beat are kept.
Line tick and a row still leaving  The tick ends the view side's work on row n-3. The pixels of the row that it
                                   has not issued leave black on their own beats. Release 1.2 sent 0.
================================== ==============================================================================

Registers
---------

The engine has no register interface. Its only programmable state is the configuration set and the line period setting above, written by configuration and schedule packets. There is no read-back: a packet can be observed as it is forwarded.

Plane bus
---------

``gfx_plane_out[i]`` equals ``gfx_plane_in[i]`` at all times, through two buffers and no register. The path has 151 ps at the slow corner (Specification, section Plane bus).
