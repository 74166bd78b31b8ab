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

  // An event is loaded into the port registers at the end of the cycle D - 2 cycles after its
  // event_valid cycle. The due test is registered, so the replay counter runs D - 3 behind.
  localparam logic [15:0] REPLAY_START = 16'(65536 - (LATENCY - 3));

  // A row's line start replays 298 to 310 cycles after the tick that hands the row to the
  // view side. A row still unclaimed well after that lost its line start to a full FIFO.
  localparam logic [8:0] CLAIM_LIMIT = 9'd384;

  // Cycle counters
  logic [15:0] stamp_count;
  logic [15:0] replay_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_count <= '0;
      replay_count <= REPLAY_START;
    end else begin
      stamp_count <= stamp_count + 16'd1;
      replay_count <= replay_count + 16'd1;
    end
  end

  // Timestamp FIFO
  logic [15:0] fifo_stamp [DEPTH];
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

  // A popped entry still counts as held in the next cycle, so that a slot frees exactly D
  // cycles after its event arrived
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
      fifo_stamp[write_pointer[3:0]] <= stamp_count;
      fifo_config[write_pointer[3:0]] <= event_config;
      fifo_flags[write_pointer[3:0]] <= event_flags;
      fifo_data[write_pointer[3:0]] <= event_data;
    end
  end

  // Replay the head event when its time comes
  logic [3:0]  head;
  logic        event_due;
  logic        head_config;
  logic [2:0]  head_flags;
  logic        head_cut;

  assign head = read_pointer[3:0];
  assign head_config = fifo_config[head];
  assign head_flags = fifo_flags[head];
  assign head_cut = fifo_cut[head];
  assign pop = event_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      retired <= 1'b0;
      event_due <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {4'd0, pop};
      retired <= pop;
      event_due <= (stored != 5'd0) & (fifo_stamp[head] == replay_count);
    end
  end

  // Synthesized pixel stream: drop_count pixels to discard first, then the pixels of the row
  // being replayed (bound_left), then the row the view side took at the last tick (pending)
  logic        pending_valid;
  logic [10:0] pending_width;
  logic [8:0]  pending_age;
  logic [10:0] bound_left;
  logic [11:0] drop_count;
  logic        drop_active;
  logic        stream_ok;

  // Row being replayed
  logic        row_active;
  logic        row_cut_out;
  logic [10:0] row_left;
  logic [3:0]  beat_age;

  // Take the row's tag one cycle after the tick, once the tags have shifted
  logic tick_delayed;

  always_ff @(posedge clk) begin
    tick_delayed <= line_tick;
  end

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
      take = pending_valid & stream_ok & (bound_left == 11'd0);
      owe = pending_valid & !take;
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

  assign claim_timeout = pending_valid & (pending_age == CLAIM_LIMIT) & (bound_left == 11'd0) & !replay_start;

  // Count the pixels that leave the stream without a beat
  always_comb begin
    drop_add = 12'd0;
    if (replay_start) begin
      drop_add = {1'b0, bound_left} + {11'd0, owe};
      if (last_beat && pending_valid) begin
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
    if (tick_delayed && tag_output.valid && pending_valid && !replay_start) begin
      drop_add = drop_add + {1'b0, pending_width};
    end else if (claim_timeout) begin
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
      pending_age <= '0;
    end else if (tick_delayed && tag_output.valid) begin
      pending_valid <= 1'b1;
      pending_width <= tag_output.width;
      pending_age <= '0;
    end else begin
      if (replay_start || claim_timeout) begin
        pending_valid <= 1'b0;
      end
      if (pending_age != 9'h1ff) begin
        pending_age <= pending_age + 9'd1;
      end
    end
  end

  // Row being replayed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_cut_out <= 1'b0;
      row_left <= '0;
      bound_left <= '0;
    end else if (replay_start) begin
      row_active <= !last_beat;
      row_cut_out <= head_cut;
      row_left <= pending_width - 11'd1;
      bound_left <= (pending_valid && !last_beat) ? pending_width - 11'd1 : 11'd0;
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
      vout_line_end <= (replay_pixel & head_flags[0]) | ((replay_start | (replay_pixel & row_active) | coded_due) & last_beat);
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
