// Census transform
module census_transform
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         line_tick,
  input  logic [14:0]  schedule_count,
  input  row_tag_t     tag_write,
  input  row_tag_t     tag_census,
  input  row_tag_t     tag_reverse,
  input  logic [8:0]   words_done,

  output logic         census_rd_valid,
  output logic [9:0]   census_rd_word,
  input  logic         census_rd_ready,
  input  logic         census_rd_data_valid,
  input  logic [127:0] census_rd_left,
  input  logic [127:0] census_rd_right,

  output logic         census_valid,
  output logic [10:0]  census_index,
  output logic [15:0]  census_left,
  output logic [15:0]  census_right,
  output logic         census_late
);

  // The first word check comes at 646, one cycle after the start
  localparam logic [14:0] START_CYCLE = 15'd645;
  localparam logic [5:0] CHECK_PERIOD_LAST = 6'd47;
  localparam logic [2:0] PHASE_OFFSET = 3'(PASS_START - 10);

  // Rows in request priority order
  localparam int MID = 0;
  localparam int UP = 1;
  localparam int DOWN = 2;

  // Window sizes: row m spans -6 to +6, rows m-1 and m+1 span -4 to +4
  localparam int MID_TAPS = 13;
  localparam int SIDE_TAPS = 9;

  // Step sequence
  logic        start;
  logic [2:0]  frame_phase;
  logic        running;
  logic signed [11:0] centre;
  logic [10:0] last_column;
  logic        shift_now;
  logic        census_now;

  // Pixel feeders, one position per row group
  logic        side_started;
  logic        mid_started;
  logic [10:0] side_remaining;
  logic [10:0] mid_remaining;
  logic        side_moves;
  logic        mid_moves;
  logic [2:0]  side_position;
  logic [2:0]  mid_position;
  logic [8:0]  side_fetch;
  logic [8:0]  mid_fetch;

  // Word requests
  logic [2:0]  wanted;
  logic [2:0]  outstanding;
  logic [1:0]  request_row;
  logic [1:0]  next_row;
  logic        request_free;
  logic        accepted;
  logic [1:0]  return_row;
  logic [3:0]  row_number [3];
  logic [8:0]  row_fetch [3];
  logic [3:0]  next_high;

  // Word check of row n
  logic        checking;
  logic [5:0]  check_timer;
  logic [8:0]  check_word;
  logic [10:0] check_column;
  logic [10:0] check_next;
  logic        check_now;
  logic        late_sent;

  // Source words and windows, index 0 left eye, 1 right eye
  logic [9:0]  word_mid [2][6];
  logic [9:0]  word_up [2][6];
  logic [9:0]  word_down [2][6];
  logic [9:0]  window_mid [2][MID_TAPS];
  logic [9:0]  window_up [2][SIDE_TAPS];
  logic [9:0]  window_down [2][SIDE_TAPS];
  logic [15:0] census_bits [2];
  logic [127:0] returned [2];

  // Gated clocks
  logic        window_clk;
  logic        mid_clk;
  logic        up_clk;
  logic        down_clk;
  logic        load_mid;
  logic        load_up;
  logic        load_down;

  // Frame phase 7 ends with a window shift, phase 0 presents the census
  assign start = schedule_count == START_CYCLE;
  assign frame_phase = schedule_count[2:0] - PHASE_OFFSET;

  // Feeders advance while their next column is inside the row
  assign side_started = centre >= -12'sd5;
  assign mid_started = centre >= -12'sd7;
  assign shift_now = running & (frame_phase == 3'd7) & (centre != $signed({1'b0, last_column}));
  assign side_moves = side_started & (side_remaining != 11'd0);
  assign mid_moves = mid_started & (mid_remaining != 11'd0);
  assign census_now = running & (frame_phase == 3'd0) & (centre >= 12'sd0);

  // Step sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (line_tick) begin
      running <= 1'b0;
    end else if (start) begin
      running <= tag_census.valid;
    end else if (census_now & (centre == $signed({1'b0, last_column}))) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      centre <= -12'sd14;
      last_column <= tag_census.width - 11'd1;
    end else if (shift_now) begin
      centre <= centre + 12'sd1;
    end
  end

  // Feeder positions
  always_ff @(posedge clk) begin
    if (start) begin
      side_remaining <= tag_census.width - 11'd1;
      mid_remaining <= tag_census.width - 11'd1;
      side_position <= 3'd0;
      mid_position <= 3'd0;
    end else if (shift_now) begin
      if (side_moves) begin
        side_remaining <= side_remaining - 11'd1;
        side_position <= (side_position == 3'd5) ? 3'd0 : side_position + 3'd1;
      end
      if (mid_moves) begin
        mid_remaining <= mid_remaining - 11'd1;
        mid_position <= (mid_position == 3'd5) ? 3'd0 : mid_position + 3'd1;
      end
    end
  end

  // Ring rows: row m-1 is row m itself on the first row, row m+1 on the last. A row after a tick
  // without a row (an internal tick inside a frame) also takes itself as the row above, because the
  // tick's ring slot was never written and its unknown words would reach the view side's fill control.
  assign row_number[MID] = tag_census.number;
  assign row_number[UP] = (tag_census.first | !tag_reverse.valid) ? tag_census.number : tag_reverse.number;
  assign row_number[DOWN] = tag_write.valid ? tag_write.number : tag_census.number;
  assign row_fetch[MID] = mid_fetch;
  assign row_fetch[UP] = side_fetch;
  assign row_fetch[DOWN] = side_fetch;

  // Ask for the next word in phase 3, so that it lands during the shift that empties the current one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wanted <= '0;
    end else if (line_tick) begin
      wanted <= '0;
    end else if (start) begin
      wanted <= {3{tag_census.valid}};
    end else begin
      if (running & (frame_phase == 3'd3) & side_moves & (side_position == 3'd5)) begin
        wanted[UP] <= 1'b1;
        wanted[DOWN] <= 1'b1;
      end
      if (running & (frame_phase == 3'd3) & mid_moves & (mid_position == 3'd5)) begin
        wanted[MID] <= 1'b1;
      end
      if (request_free & (wanted != 3'd0)) begin
        wanted[next_row] <= 1'b0;
      end
    end
  end

  // Lowest wanted row first
  always_comb begin
    next_row = 2'(DOWN);
    if (wanted[UP]) begin
      next_row = 2'(UP);
    end
    if (wanted[MID]) begin
      next_row = 2'(MID);
    end
  end

  assign accepted = census_rd_valid & census_rd_ready;
  assign request_free = ~census_rd_valid | census_rd_ready;
  assign next_high = row_number[next_row] + {row_number[next_row][1:0], 2'd0} + {1'b0, row_fetch[next_row][8:6]};

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      census_rd_valid <= 1'b0;
    end else if (request_free) begin
      census_rd_valid <= wanted != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free) begin
      request_row <= next_row;
      census_rd_word <= {next_high, row_fetch[next_row][5:0]};
    end
  end

  // Next word index of each group
  always_ff @(posedge clk) begin
    if (start) begin
      side_fetch <= 9'd0;
      mid_fetch <= 9'd0;
    end else if (request_free & (wanted != 3'd0)) begin
      if (next_row == 2'(MID)) begin
        mid_fetch <= mid_fetch + 9'd1;
      end
      if (next_row == 2'(DOWN)) begin
        side_fetch <= side_fetch + 9'd1;
      end
    end
  end

  // Words return in request order, and rows are asked for in priority order
  always_comb begin
    return_row = 2'(DOWN);
    if (outstanding[UP]) begin
      return_row = 2'(UP);
    end
    if (outstanding[MID]) begin
      return_row = 2'(MID);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      if (census_rd_data_valid) begin
        outstanding[return_row] <= 1'b0;
      end
      if (accepted) begin
        outstanding[request_row] <= 1'b1;
      end
    end
  end

  // Load the returned luma into the feeder of its row
  assign load_mid = (census_rd_data_valid & (return_row == 2'(MID))) | ~rst_n;
  assign load_up = (census_rd_data_valid & (return_row == 2'(UP))) | ~rst_n;
  assign load_down = (census_rd_data_valid & (return_row == 2'(DOWN))) | ~rst_n;

  clock_gate u_mid_gate (
    .clk       (clk),
    .enable    (load_mid),
    .scan_en   (scan_en),
    .gated_clk (mid_clk)
  );

  clock_gate u_up_gate (
    .clk       (clk),
    .enable    (load_up),
    .scan_en   (scan_en),
    .gated_clk (up_clk)
  );

  clock_gate u_down_gate (
    .clk       (clk),
    .enable    (load_down),
    .scan_en   (scan_en),
    .gated_clk (down_clk)
  );

  assign returned[0] = census_rd_left;
  assign returned[1] = census_rd_right;

  for (genvar eye = 0; eye < 2; eye++) begin : g_eye
    for (genvar i = 0; i < 6; i++) begin : g_pixel
      always_ff @(posedge mid_clk) begin
        word_mid[eye][i] <= returned[eye][20*i +: 10];
      end

      always_ff @(posedge up_clk) begin
        word_up[eye][i] <= returned[eye][20*i +: 10];
      end

      always_ff @(posedge down_clk) begin
        word_down[eye][i] <= returned[eye][20*i +: 10];
      end
    end
  end

  // Shift the windows once a step
  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (shift_now | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  for (genvar eye = 0; eye < 2; eye++) begin : g_window
    always_ff @(posedge window_clk) begin
      for (int i = 0; i < MID_TAPS - 1; i++) begin
        window_mid[eye][i] <= window_mid[eye][i + 1];
      end
      for (int i = 0; i < SIDE_TAPS - 1; i++) begin
        window_up[eye][i] <= window_up[eye][i + 1];
        window_down[eye][i] <= window_down[eye][i + 1];
      end
      window_mid[eye][MID_TAPS - 1] <= word_mid[eye][mid_position];
      window_up[eye][SIDE_TAPS - 1] <= word_up[eye][side_position];
      window_down[eye][SIDE_TAPS - 1] <= word_down[eye][side_position];
    end

    // Compare the neighbours with the centre, bit 0 first
    always_comb begin
      for (int i = 0; i < 5; i++) begin
        census_bits[eye][i] = window_up[eye][2 * i] < window_mid[eye][6];
        census_bits[eye][11 + i] = window_down[eye][2 * i] < window_mid[eye][6];
      end
      census_bits[eye][5] = window_mid[eye][0] < window_mid[eye][6];
      census_bits[eye][6] = window_mid[eye][3] < window_mid[eye][6];
      census_bits[eye][7] = window_mid[eye][5] < window_mid[eye][6];
      census_bits[eye][8] = window_mid[eye][7] < window_mid[eye][6];
      census_bits[eye][9] = window_mid[eye][9] < window_mid[eye][6];
      census_bits[eye][10] = window_mid[eye][12] < window_mid[eye][6];
    end
  end

  // Census output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      census_valid <= 1'b0;
    end else begin
      census_valid <= census_now;
    end
  end

  always_ff @(posedge clk) begin
    if (census_now) begin
      census_index <= centre[10:0];
      census_left <= census_bits[0];
      census_right <= census_bits[1];
    end
  end

  // Check word j of row n in cycle 48j + 646, once the census needs it
  assign check_now = checking & (check_timer == CHECK_PERIOD_LAST);
  assign check_next = check_column + 11'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else if (line_tick) begin
      checking <= 1'b0;
    end else if (start) begin
      checking <= tag_census.valid & tag_write.valid;
    end else if (check_now & (check_next >= tag_census.width)) begin
      checking <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      check_timer <= CHECK_PERIOD_LAST;
      check_word <= 9'd0;
      check_column <= 11'd0;
    end else if (check_now) begin
      check_timer <= 6'd0;
      check_word <= check_word + 9'd1;
      check_column <= check_next;
    end else begin
      check_timer <= check_timer + 6'd1;
    end
  end

  // Report row n late once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      census_late <= 1'b0;
      late_sent <= 1'b0;
    end else begin
      census_late <= check_now & ~late_sent & (words_done <= check_word);
      if (start) begin
        late_sent <= 1'b0;
      end else if (check_now & (words_done <= check_word)) begin
        late_sent <= 1'b1;
      end
    end
  end

endmodule
