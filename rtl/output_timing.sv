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

  output logic        vout_valid,
  output logic [39:0] vout_data,
  output logic        vout_frame_start,
  output logic        vout_line_start,
  output logic        vout_line_end,
  output logic        vout_config
);

  localparam int DEPTH = 16;

  // An event is loaded into the port registers at the end of the cycle D - 2 cycles after the
  // input unit's event_valid cycle, which reaches this unit EVENT_STAGES cycles later. The due
  // test is registered, so the replay counter runs D - 3 - EVENT_STAGES behind at the reset
  // setting, and each event's stamp adds what its own setting adds to D.
  localparam logic [STAMP_BITS-1:0] REPLAY_START = STAMP_BITS'((1 << STAMP_BITS) - (LATENCY - 3 - EVENT_STAGES));

  // A row's line start replays 296 to 308 cycles after the tick that hands the row to the
  // view side, unless it waits behind beats of a larger D. A row whose line start was discarded
  // is given up this long after its tick.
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

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_stamp[write_pointer[3:0]] <= stamp_count + STAMP_BITS'(event_extra);
      fifo_config[write_pointer[3:0]] <= event_config;
      fifo_flags[write_pointer[3:0]] <= event_flags;
      fifo_data[write_pointer[3:0]] <= event_data;
    end
  end

  // Line starts discarded by a full FIFO, one bit for each row from its line start to its tick
  logic [7:0]  start_lost;
  logic [3:0]  lost_count;
  logic        handover;
  logic        arriving_lost;

  assign arriving_lost = (lost_count == 4'd0) | start_lost[0];

  always_ff @(posedge clk) begin
    logic [7:0] queue;
    logic [3:0] count;
    if (!rst_n) begin
      start_lost <= '0;
      lost_count <= '0;
    end else begin
      queue = start_lost;
      count = lost_count;
      if (handover) begin
        queue = {1'b0, queue[7:1]};
        count = count - {3'd0, count != 4'd0};
      end
      if (event_start) begin
        queue[count[2:0]] = full;
        count = count + 4'd1;
      end
      start_lost <= queue;
      lost_count <= count;
    end
  end

  // Replay the head event when its time comes
  logic [3:0]  head;
  logic        event_due;
  logic        order_ok;
  logic        head_config;
  logic [2:0]  head_flags;
  logic        head_cut;
  logic [STAMP_BITS-1:0] head_wait;

  assign head = read_pointer[3:0];
  assign head_cut = fifo_cut[head];

  // Register the head's kind with the due test. The head cannot move or be written in between,
  // because a due head is never taken in two cycles running and a full FIFO takes no event.
  always_ff @(posedge clk) begin
    head_config <= fifo_config[head];
    head_flags <= fifo_flags[head];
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
    end else begin
      read_pointer <= read_pointer + {4'd0, pop};
      retired <= pop;
      event_due <= !event_due & (stored != 5'd0) & order_ok & !head_wait[STAMP_BITS-1];
    end
  end

  // Synthesized pixel stream: drop_count pixels to discard first, then the pixels of the row
  // being replayed (bound_left), then the rows the view side took whose line starts have not
  // replayed yet (pending, then second)
  logic        pending_valid;
  logic [10:0] pending_width;
  logic        pending_line_end;
  logic        pending_lost;
  logic [8:0]  pending_age;
  logic        second_valid;
  logic [10:0] second_width;
  logic        second_line_end;
  logic        second_lost;
  logic [1:0]  skip_starts;
  logic        claim_valid;
  logic        claim;
  logic        pending_drop;
  logic [10:0] bound_left;
  logic [11:0] drop_count;
  logic        drop_active;
  logic        stream_ok;

  // Row being replayed
  logic        row_active;
  logic        row_cut_out;
  logic        row_line_end;
  logic [10:0] row_left;
  logic [3:0]  beat_age;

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
  logic        coded_due;
  logic        cut_stop;
  logic        take;
  logic        owe;
  logic        last_beat;
  logic        claim_timeout;
  logic        pixel_missing;
  logic [11:0] drop_add;

  assign drop_active = drop_count != 12'd0;
  assign stream_ok = synth_valid & !drop_active;

  assign replay_config = event_due & head_config;
  assign replay_pixel = event_due & !head_config;
  assign replay_start = replay_pixel & head_flags[1];

  // A coded pixel leaves 7, 8 or 9 cycles after the beat before it
  assign coded_due = !event_due & row_active & stream_ok & (bound_left != 11'd0)
                   & (synth_gap != 2'd3) & (beat_age == 4'd7 + {2'd0, synth_gap});

  // In a cut row, the first pixel that waits for an event is the first discarded one
  assign cut_stop = !event_due & row_active & row_cut_out & stream_ok & (bound_left != 11'd0)
                  & (synth_gap == 2'd3);

  // Take the pixel at the head of the stream, or owe it when it is not there yet
  always_comb begin
    take = 1'b0;
    owe = 1'b0;
    if (replay_start) begin
      take = claim_valid & stream_ok & (bound_left == 11'd0);
      owe = claim_valid & !take;
    end else if (replay_pixel && row_active) begin
      take = stream_ok & (bound_left != 11'd0);
      owe = !take & (bound_left != 11'd0);
    end else if (coded_due) begin
      take = 1'b1;
    end
  end

  assign synth_ready = drop_active | take;

  always_comb begin
    if (replay_start) begin
      last_beat = head_flags[0] | (pending_width == 11'd1);
    end else begin
      last_beat = (replay_pixel & head_flags[0]) | (row_left == 11'd1);
    end
  end

  // A line start claims the oldest waiting row, unless that row was given up while its line start
  // still waited in the FIFO
  assign claim_valid = pending_valid & (skip_starts == 2'd0);
  assign claim = replay_start & claim_valid;

  assign claim_timeout = pending_valid & pending_lost & (pending_age == CLAIM_LIMIT) & (bound_left == 11'd0)
                       & !replay_start & !handover;

  // Give up the oldest waiting row when a third row arrives, or when its line start was discarded
  assign pending_drop = (handover & pending_valid & !claim & (pending_lost | second_valid)) | claim_timeout;

  // Hold a due event back while a coded pixel of the row being replayed is still to leave before it.
  // This happens only when the row's line start waited behind beats of a larger D.
  assign order_ok = !(row_active & stream_ok & (bound_left != 11'd0) & (synth_gap != 2'd3)
                      & (beat_age <= 4'd7 + {2'd0, synth_gap}));

  // Count the pixels that leave the stream without a beat
  always_comb begin
    drop_add = 12'd0;
    if (replay_start) begin
      drop_add = {1'b0, bound_left} + {11'd0, owe};
      if (last_beat && claim_valid) begin
        drop_add = drop_add + {1'b0, pending_width} - 12'd1;
      end
    end else if (cut_stop) begin
      drop_add = {1'b0, bound_left};
    end else if ((replay_pixel && row_active) || coded_due) begin
      drop_add = {11'd0, owe};
      if (last_beat) begin
        drop_add = drop_add + {1'b0, bound_left} - {11'd0, take | owe};
      end
    end
    if (pending_drop) begin
      drop_add = drop_add + {1'b0, pending_width};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + drop_add - {11'd0, drop_active & synth_valid};
    end
  end

  // Rows handed to the view side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_width <= '0;
      pending_line_end <= 1'b0;
      pending_lost <= 1'b0;
      pending_age <= '0;
      second_valid <= 1'b0;
      second_width <= '0;
      second_line_end <= 1'b0;
      second_lost <= 1'b0;
    end else if (claim || pending_drop || (handover && !pending_valid)) begin
      // Move the second row up, or take the arriving one
      if (second_valid) begin
        pending_valid <= 1'b1;
        pending_width <= second_width;
        pending_line_end <= second_line_end;
        pending_lost <= second_lost;
      end else begin
        pending_valid <= handover;
        pending_width <= tag_output.width;
        pending_line_end <= tag_output.line_end;
        pending_lost <= arriving_lost;
      end
      pending_age <= '0;
      second_valid <= second_valid & handover;
      second_width <= tag_output.width;
      second_line_end <= tag_output.line_end;
      second_lost <= arriving_lost;
    end else begin
      if (handover) begin
        second_valid <= 1'b1;
        second_width <= tag_output.width;
        second_line_end <= tag_output.line_end;
        second_lost <= arriving_lost;
      end
      if (pending_age != 9'h1ff) begin
        pending_age <= pending_age + 9'd1;
      end
    end
  end

  // Count the line starts of rows given up while they waited
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_starts <= '0;
    end else if (replay_start && skip_starts != 2'd0) begin
      skip_starts <= skip_starts - 2'd1 + {1'b0, pending_drop & !pending_lost};
    end else if (pending_drop && !pending_lost && skip_starts != 2'd3) begin
      skip_starts <= skip_starts + 2'd1;
    end
  end

  // Row being replayed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_cut_out <= 1'b0;
      row_line_end <= 1'b0;
      row_left <= '0;
      bound_left <= '0;
    end else if (replay_start) begin
      row_active <= !last_beat;
      row_cut_out <= head_cut;
      row_line_end <= pending_line_end;
      row_left <= pending_width - 11'd1;
      bound_left <= (claim_valid && !last_beat) ? pending_width - 11'd1 : 11'd0;
    end else if (cut_stop) begin
      row_active <= 1'b0;
      bound_left <= '0;
    end else if ((replay_pixel && row_active) || coded_due) begin
      row_active <= !last_beat;
      row_cut_out <= row_cut_out | (replay_pixel & head_cut);
      row_left <= row_left - 11'd1;
      bound_left <= last_beat ? 11'd0 : bound_left - {10'd0, take | owe};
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

  // A pixel whose time has come must be waiting in the stream
  assign pixel_missing = owe | (!event_due & row_active & (bound_left != 11'd0) & !stream_ok & (beat_age == 4'd7));

  // Check only once reset has acted, which sets the two cycle counters REPLAY_START apart
  always_ff @(posedge clk) begin
    if (rst_n && replay_count - stamp_count == REPLAY_START) begin
      assert (!pixel_missing) else $error("synthesized pixel missing at its output time");
    end
  end

endmodule
