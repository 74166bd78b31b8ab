// Output timing
module output_timing
  import sre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_tick,
  input  logic        tick_real,
  input  row_tag_t    tag_output,

  input  logic        event_valid,
  input  logic        event_config,
  input  logic [2:0]  event_flags,
  input  logic [39:0] event_data,
  input  logic [15:0] event_extra,

  input  logic        synth_valid,
  output logic        synth_ready,
  input  logic [39:0] synth_data,
  input  logic [1:0]  synth_gap,
  input  logic        synth_timed,
  input  logic        synth_pending,

  output logic        vout_valid,
  output logic [39:0] vout_data,
  output logic        vout_frame_start,
  output logic        vout_line_start,
  output logic        vout_line_end,
  output logic        vout_config
);

  localparam int DEPTH = 16;
  localparam int ROWS = 4;

  // An event is loaded into the port registers at the end of the cycle D - 2 cycles after the
  // input unit's event_valid cycle, which reaches this unit EVENT_STAGES cycles later. The due
  // test is registered, so the replay counter runs D - 3 - EVENT_STAGES behind at the reset
  // setting, and each event's stamp adds what its own setting adds to D.
  localparam logic [STAMP_BITS-1:0] REPLAY_START = STAMP_BITS'((1 << STAMP_BITS) - (LATENCY - 3 - EVENT_STAGES));

  // A row's line start replays 296 to 308 cycles after the tick that hands the row to the
  // view side, unless it waits behind beats of a larger D. A row whose line start is no longer
  // in the FIFO is given up this long after it becomes the oldest waiting row.
  localparam logic [8:0] CLAIM_LIMIT = 9'd384;

  // Cycle counters
  logic [STAMP_BITS-1:0] stamp_count;
  logic [STAMP_BITS-1:0] replay_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_count <= '0;
      replay_count <= REPLAY_START;
    end else begin
      stamp_count <= stamp_count + 1'b1;
      replay_count <= replay_count + 1'b1;
    end
  end

  // Timestamp FIFO
  logic [STAMP_BITS-1:0] fifo_stamp [DEPTH];
  logic        fifo_config [DEPTH];
  logic [2:0]  fifo_flags [DEPTH];
  logic [39:0] fifo_data [DEPTH];
  logic [DEPTH-1:0] fifo_cut;
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  stored;
  logic        retired;
  logic        full;
  logic        row_cut_in;
  logic [3:0]  last_pixel_slot;
  logic        event_pixel;
  logic        event_start;
  logic        discard;
  logic        push;
  logic        pop;

  // A popped entry still counts as held in the next cycle. An event taken at the input 2 cycles
  // before the oldest one leaves the port then finds its slot free, and one taken 3 cycles before does not.
  assign stored = write_pointer - read_pointer;
  assign full = (stored == 5'd16) | ((stored == 5'd15) & retired);

  // Once a pixel event of a row is discarded, discard the row's later pixel events too
  assign event_pixel = event_valid & !event_config;
  assign event_start = event_pixel & event_flags[1];
  assign discard = full | (event_pixel & !event_start & row_cut_in);
  assign push = event_valid & !discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      row_cut_in <= 1'b0;
      last_pixel_slot <= '0;
      fifo_cut <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
        fifo_cut[write_pointer[3:0]] <= 1'b0;
      end
      if (event_start) begin
        row_cut_in <= full;
      end else if (event_pixel && full && !row_cut_in) begin
        row_cut_in <= 1'b1;
        fifo_cut[last_pixel_slot] <= 1'b1;
      end
      if (event_pixel && push) begin
        last_pixel_slot <= write_pointer[3:0];
      end
    end
  end

  // A pixel event's entry has its bits [25:15] free. The row's last kept event keeps there the
  // position of the row's first discarded event, where the row's output stops.
  always_ff @(posedge clk) begin
    if (push) begin
      fifo_stamp[write_pointer[3:0]] <= stamp_count + STAMP_BITS'(event_extra);
      fifo_config[write_pointer[3:0]] <= event_config;
      fifo_flags[write_pointer[3:0]] <= event_flags;
      fifo_data[write_pointer[3:0]] <= event_data;
    end
    if (event_pixel && full && !row_cut_in && !event_start) begin
      fifo_data[last_pixel_slot][25:15] <= event_data[10:0];
    end
  end

  // Line starts waiting in the FIFO, one bit for each row number
  logic [15:0] start_waiting;
  logic        handover;
  logic        arriving_lost;

  assign arriving_lost = !start_waiting[tag_output.number];

  // Replay the head event when its time comes
  logic [3:0]  head;
  logic [3:0]  head_next;
  logic        event_due;
  logic        due_late;
  logic        head_config;
  logic [2:0]  head_flags;
  logic [3:0]  head_number;
  logic [10:0] head_position;
  logic        next_pixel;
  logic [10:0] next_position;
  logic        head_cut;
  logic        hold;
  logic [STAMP_BITS-1:0] head_wait;

  assign head = read_pointer[3:0];
  assign head_next = head + 4'd1;
  assign head_cut = fifo_cut[head];

  // Register the head's kind, and the row number and position that the input unit gives each
  // pixel event. The head cannot move or be written in the two cycles after it changes, because
  // a due test waits a cycle after each replay and a new event is never due within D of its arrival.
  always_ff @(posedge clk) begin
    head_config <= fifo_config[head];
    head_flags <= fifo_flags[head];
    head_number <= fifo_data[head][14:11];
    head_position <= fifo_data[head][10:0];
    next_pixel <= (stored > 5'd1) & !fifo_config[head_next] & !fifo_flags[head_next][1];
    next_position <= fifo_data[head_next][10:0];
  end
  assign pop = event_due;

  // The head is due once the replay counter has reached its stamp. A stamp lies at most D ahead,
  // less than half the counter's range, so the sign of the difference tells a late head from an
  // early one, and a head that a smaller D has overtaken still leaves.
  assign head_wait = replay_count - fifo_stamp[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      retired <= 1'b0;
      event_due <= 1'b0;
      due_late <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {4'd0, pop};
      retired <= pop;
      event_due <= !event_due & !retired & (stored != 5'd0) & !hold & !head_wait[STAMP_BITS-1];
      due_late <= head_wait != '0;
    end
  end

  // Synthesized pixel stream: drop_count pixels to discard first, then the pixels of the row
  // being replayed, then those of the rows waiting for their line starts
  logic [ROWS-1:0] wait_valid;
  logic [3:0]  wait_number [ROWS];
  logic [10:0] wait_width [ROWS];
  logic        wait_line_end [ROWS];
  logic        wait_lost [ROWS];
  logic [2:0]  wait_count;
  logic [8:0]  wait_age;
  logic        match_found;
  logic [1:0]  match_index;
  logic [10:0] claim_width;
  logic        claim_line_end;
  logic        claim;
  logic        claim_timeout;
  logic        wait_overflow;
  logic [2:0]  remove;
  logic [13:0] given_up;
  logic [13:0] drop_count;
  logic        drop_active;
  logic        stream_ok;

  // Row being replayed
  logic        row_active;
  logic        row_cut_out;
  logic        row_line_end;
  logic [10:0] row_stop;
  logic        at_stop;
  logic [10:0] row_left;
  logic [10:0] row_index;
  logic [3:0]  beat_age;
  logic [STAMP_BITS-1:0] bound;
  logic [STAMP_BITS-1:0] bound_wait;
  logic        bound_ok;
  logic        late_mode;
  logic        held_on_time;

  // Take the row's tag one cycle after the tick, once the tags have shifted
  logic tick_delayed;

  always_ff @(posedge clk) begin
    tick_delayed <= line_tick;
  end

  assign handover = tick_delayed & tag_output.valid;

  // Beat decisions of this cycle
  logic        replay_config;
  logic        replay_pixel;
  logic        replay_start;
  logic        event_here;
  logic        event_after;
  logic        row_moving;
  logic        timed_due;
  logic        counted_due;
  logic        coded_due;
  logic        cut_stop;
  logic        take;
  logic        owe;
  logic        last_beat;
  logic        pixel_missing;
  logic [13:0] drop_add;

  assign drop_active = drop_count != 14'd0;
  assign stream_ok = synth_valid & !drop_active;

  assign replay_config = event_due & head_config;
  assign replay_pixel = event_due & !head_config;
  assign replay_start = replay_pixel & head_flags[1];

  // The head is the event of the pixel to send next
  assign event_here = (stored != 5'd0) & !head_config & !head_flags[1] & (head_position == row_index);

  // A pixel with a gap code leaves 7, 8 or 9 cycles after the beat before it. A pixel without one
  // leaves 7 cycles after the beat before it, which is never after its own time. In late mode it
  // also waits for the bound, so that it never leaves before its time.
  assign timed_due = synth_timed & (synth_gap != 2'd3) & (beat_age >= 4'd7 + {2'd0, synth_gap});
  assign counted_due = !synth_timed & !event_here & (beat_age >= 4'd7) & (bound_ok | !late_mode);
  assign coded_due = !event_due & row_active & stream_ok & !at_stop & (timed_due | counted_due);

  // Stop a row whose events the FIFO discarded at its first discarded event
  assign at_stop = row_cut_out & (row_index == row_stop);
  assign cut_stop = !event_due & row_active & at_stop;

  // Take the pixel at the head of the stream, or owe it when it is not there yet
  always_comb begin
    take = 1'b0;
    owe = 1'b0;
    if (replay_start) begin
      take = claim & stream_ok & !row_active;
      owe = claim & !take;
    end else if (replay_pixel && row_active) begin
      take = stream_ok;
      owe = !stream_ok;
    end else if (coded_due) begin
      take = 1'b1;
    end
  end

  assign synth_ready = drop_active | take;

  always_comb begin
    if (replay_start) begin
      last_beat = head_flags[0] | (claim_width == 11'd1);
    end else begin
      last_beat = (replay_pixel & head_flags[0]) | (row_left == 11'd1);
    end
  end

  // A due event waits while the row being replayed has a pixel to send before it and that pixel
  // can still leave. A configuration beat inside a row comes just before the pixel event after it.
  assign event_after = head_config ? (!next_pixel | (row_index < next_position))
                                   : (head_flags[1] | (row_index < head_position));
  assign row_moving = row_active & (stream_ok ? !(synth_timed & (synth_gap == 2'd3)) : synth_pending);
  assign hold = row_moving & event_after;

  // A line start claims its own waiting row and gives up the older ones, whose line starts
  // the FIFO no longer holds
  always_comb begin
    match_found = 1'b0;
    match_index = 2'd0;
    for (int i = ROWS - 1; i >= 0; i--) begin
      if (wait_valid[i] && wait_number[i] == head_number) begin
        match_found = 1'b1;
        match_index = 2'(i);
      end
    end
  end

  assign claim = replay_start & match_found;
  assign claim_width = wait_width[match_index];
  assign claim_line_end = wait_line_end[match_index];

  assign claim_timeout = wait_valid[0] & wait_lost[0] & (wait_age >= CLAIM_LIMIT) & !row_active
                       & !replay_start & !handover;
  assign wait_overflow = handover & (wait_count == 3'(ROWS)) & !claim;

  always_comb begin
    remove = 3'd0;
    given_up = 14'd0;
    if (claim) begin
      remove = {1'b0, match_index} + 3'd1;
      for (int i = 0; i < ROWS - 1; i++) begin
        if (i < int'(match_index)) begin
          given_up = given_up + {3'd0, wait_width[i]};
        end
      end
    end else if (claim_timeout || wait_overflow) begin
      remove = 3'd1;
      given_up = {3'd0, wait_width[0]};
    end
  end

  // Count the pixels that leave the stream without a beat
  always_comb begin
    drop_add = given_up;
    if (replay_start) begin
      drop_add = drop_add + {3'd0, row_left} + {13'd0, owe};
      if (last_beat && claim) begin
        drop_add = drop_add + {3'd0, claim_width} - 14'd1;
      end
    end else if (cut_stop) begin
      drop_add = drop_add + {3'd0, row_left};
    end else if ((replay_pixel && row_active) || coded_due) begin
      drop_add = drop_add + {13'd0, owe};
      if (last_beat) begin
        drop_add = drop_add + {3'd0, row_left} - {13'd0, take | owe};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + drop_add - {13'd0, drop_active & synth_valid};
    end
  end

  // Line starts in the FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_waiting <= '0;
    end else begin
      if (event_start && push) begin
        start_waiting[event_data[14:11]] <= 1'b1;
      end
      if (replay_start) begin
        start_waiting[head_number] <= 1'b0;
      end
    end
  end

  // Rows handed to the view side, oldest first
  always_ff @(posedge clk) begin
    logic [ROWS-1:0] valid_next;
    logic [2:0] count_next;
    if (!rst_n) begin
      wait_valid <= '0;
      wait_count <= '0;
      wait_age <= '0;
    end else begin
      valid_next = wait_valid >> remove;
      count_next = wait_count - remove;
      for (int i = 0; i < ROWS; i++) begin
        if (i + int'(remove) < ROWS) begin
          wait_number[i] <= wait_number[i + int'(remove)];
          wait_width[i] <= wait_width[i + int'(remove)];
          wait_line_end[i] <= wait_line_end[i + int'(remove)];
          wait_lost[i] <= wait_lost[i + int'(remove)];
        end
        if (handover && i == int'(count_next)) begin
          valid_next[i] = 1'b1;
          wait_number[i] <= tag_output.number;
          wait_width[i] <= tag_output.width;
          wait_line_end[i] <= tag_output.line_end;
          wait_lost[i] <= arriving_lost;
        end
      end
      wait_valid <= valid_next;
      wait_count <= count_next + {2'd0, handover};
      if (remove != 3'd0 || !wait_valid[0]) begin
        wait_age <= '0;
      end else if (wait_age != 9'h1ff) begin
        wait_age <= wait_age + 9'd1;
      end
    end
  end

  // Row being replayed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_cut_out <= 1'b0;
      row_line_end <= 1'b0;
      row_stop <= '0;
      row_left <= '0;
      row_index <= '0;
    end else if (replay_start) begin
      row_active <= claim & !last_beat;
      row_cut_out <= head_cut;
      row_stop <= fifo_data[head][25:15];
      row_line_end <= claim_line_end;
      row_left <= (claim && !last_beat) ? claim_width - 11'd1 : 11'd0;
      row_index <= 11'd1;
    end else if (cut_stop) begin
      row_active <= 1'b0;
      row_left <= '0;
    end else if ((replay_pixel && row_active) || coded_due) begin
      row_active <= !last_beat;
      row_cut_out <= row_cut_out | (replay_pixel & head_cut);
      if (replay_pixel && head_cut) begin
        row_stop <= fifo_data[head][25:15];
      end
      row_left <= last_beat ? 11'd0 : row_left - 11'd1;
      row_index <= row_index + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_age <= 4'd15;
    end else if (event_due || coded_due) begin
      beat_age <= 4'd1;
    end else if (beat_age != 4'd15) begin
      beat_age <= beat_age + 4'd1;
    end
  end

  // Earliest time of the next pixel without a gap code in late mode: an arrival no later than 9
  // cycles a pixel after the last event
  assign bound_wait = replay_count - bound;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound <= '0;
      bound_ok <= 1'b0;
    end else begin
      if (event_due) begin
        bound <= fifo_stamp[head] + STAMP_BITS'(10);
      end else if (coded_due) begin
        bound <= bound + STAMP_BITS'(9);
      end
      bound_ok <= !bound_wait[STAMP_BITS-1];
    end
  end

  // Port registers, not gated and 0 in cycles without a beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vout_valid <= 1'b0;
      vout_data <= '0;
      vout_frame_start <= 1'b0;
      vout_line_start <= 1'b0;
      vout_line_end <= 1'b0;
      vout_config <= 1'b0;
    end else begin
      vout_valid <= event_due | coded_due;
      vout_config <= replay_config;
      vout_frame_start <= replay_pixel & head_flags[2];
      vout_line_start <= replay_pixel & head_flags[1];
      vout_line_end <= (event_due & head_flags[0]) | (coded_due & last_beat & row_line_end);
      if (replay_config) begin
        vout_data <= fifo_data[head];
      end else if (take) begin
        vout_data <= synth_data;
      end else begin
        vout_data <= '0;
      end
    end
  end

  // Enter late mode when an event leaves after its time, which happens in a frame that starts
  // earlier than a fall of D allows. It lasts until the output side and the view side are idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_mode <= 1'b0;
    end else if (event_due && due_late) begin
      late_mode <= 1'b1;
    end else if (stored == 5'd0 && !row_active && !synth_valid && !synth_pending && !drop_active) begin
      late_mode <= 1'b0;
    end
  end

  // A pixel whose time has come must be waiting in the stream, and outside late mode the row
  // being replayed never holds back an event that is due
  assign pixel_missing = owe | (!event_due & row_active & !stream_ok & (beat_age == 4'd7));
  assign held_on_time = hold & !head_wait[STAMP_BITS-1] & !event_due & !retired & (stored != 5'd0);

  // Check only once reset has acted, which sets the two cycle counters REPLAY_START apart
  always_ff @(posedge clk) begin
    if (rst_n && !late_mode && replay_count - stamp_count == REPLAY_START) begin
      assert (!pixel_missing) else $error("synthesized pixel missing at its output time");
      assert (!held_on_time) else $error("due event held behind the row being replayed");
    end
  end

endmodule
