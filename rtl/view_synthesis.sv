// View synthesis
module view_synthesis
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         line_tick,
  input  row_tag_t     tag_output,

  input  logic         map_valid,
  output logic         map_ready,
  input  logic [10:0]  map_position,
  input  logic [7:0]   map_disparity0,
  input  logic [1:0]   map_kind0,
  input  logic [7:0]   map_disparity1,
  input  logic [1:0]   map_kind1,

  output logic         view_rd_valid,
  output logic [9:0]   view_rd_word,
  input  logic         view_rd_ready,
  input  logic         view_rd_data_valid,
  input  logic [127:0] view_rd_left,
  input  logic [127:0] view_rd_right,

  output logic         synth_valid,
  input  logic         synth_ready,
  output logic [39:0]  synth_data,
  output logic [1:0]   synth_gap,
  output logic         synth_timed,
  output logic         synth_pending
);

  localparam int SLOTS = 69;
  localparam int TAIL = 32;
  localparam int OUTPUT_DEPTH = 4;
  localparam logic [1:0] KIND_FILLED = 2'd1;
  localparam logic [1:0] KIND_HOLE = 2'd2;
  localparam logic [19:0] BLACK = {10'd512, 10'd64};

  // Control bits that travel with each view through the pipeline
  typedef struct packed {
    logic       filler;
    logic       view;
    logic       late;
    logic       set;
    logic [1:0] kind;
    logic       timed;
    logic [1:0] gap;
  } stage_t;

  // Row state
  logic        switch_pending;
  logic        row_active;
  logic        row_late;
  logic        row_set;
  logic [10:0] row_remaining;
  logic [10:0] issue_position;
  logic        start;
  logic        front_busy;

  // Per-row weights and limits, two sets so that a row switch never changes a view in flight
  logic [7:0]  weight_near [2];
  logic [8:0]  weight_far [2];
  logic        baseline_zero [2];
  logic [9:0]  limit_luma [2];
  logic [9:0]  limit_chroma [2];

  // Windows: left eye u-2 to u+66 with gap codes, right eye u-66 to u+2
  logic [21:0] left_window [SLOTS];
  logic [19:0] right_window [SLOTS];
  logic        window_clk;
  logic        shift;
  logic [6:0]  prime_left;
  logic        advance_pending;

  // Word feeders
  logic [131:0] left_words [2];
  logic [119:0] right_words [2];
  logic [1:0]   left_count;
  logic [1:0]   right_count;
  logic [1:0]   left_outstanding;
  logic [1:0]   right_outstanding;
  logic [2:0]   left_index;
  logic [2:0]   right_index;
  logic [1:0]   left_before;
  logic [6:0]   right_before;
  logic [10:0]  left_feed_left;
  logic [10:0]  right_feed_left;
  logic [10:0]  left_request_left;
  logic [10:0]  right_request_left;
  logic [9:0]   left_ring;
  logic [9:0]   right_ring;
  logic         left_ready;
  logic         right_ready;
  logic         left_pop;
  logic         right_pop;
  logic [21:0]  left_incoming;
  logic [19:0]  right_incoming;
  logic         request_left;
  logic         request_right;
  logic         request_taken;
  logic [3:0]   return_queue;
  logic [2:0]   return_count;
  logic         return_left;
  logic         return_right;
  logic [2:0]   outstanding;

  // Issue
  logic         issue_pixel;
  logic         issue_filler;
  logic         issue_free;
  logic [2:0]   credits;
  logic [13:0]  tail_count;
  logic [5:0]   tail_timed;
  logic [1:0]   tail_gap [TAIL];

  // Pipeline
  logic         entry_valid;
  logic         entry_phase;
  logic         entry_filler;
  logic         entry_late;
  logic         entry_set;
  logic         entry_timed;
  logic [1:0]   entry_gap;
  logic [7:0]   entry_disparity [2];
  logic [1:0]   entry_kind [2];
  logic         valid_a, valid_b, valid_c, valid_d, valid_e, valid_f, valid_g, valid_h, valid_i, valid_j;
  stage_t       ctrl_a, ctrl_b, ctrl_c, ctrl_d, ctrl_e, ctrl_f, ctrl_g, ctrl_h, ctrl_i, ctrl_j;
  stage_t       ctrl_entry;

  // Output queue
  logic [42:0]  output_queue [OUTPUT_DEPTH];
  logic [1:0]   output_write;
  logic [1:0]   output_read;
  logic [2:0]   output_count;
  logic         output_push;
  logic         output_pop;
  logic [19:0]  view0_hold;

  // Row switch: wait until no pixel still needs the window and every read has returned
  assign front_busy = (entry_valid & !entry_filler) | (valid_a & !ctrl_a.filler)
                    | (valid_b & !ctrl_b.filler) | (valid_c & !ctrl_c.filler);
  assign start = switch_pending & !front_busy & (outstanding == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_pending <= 1'b0;
    end else if (line_tick) begin
      switch_pending <= 1'b1;
    end else if (start) begin
      switch_pending <= 1'b0;
    end
  end

  // Take the new row from its tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_set <= 1'b0;
      row_remaining <= '0;
      issue_position <= '0;
    end else if (start) begin
      row_active <= tag_output.valid;
      row_set <= !row_set;
      row_remaining <= tag_output.width;
      issue_position <= '0;
    end else if (issue_pixel) begin
      row_remaining <= row_remaining - 11'd1;
      issue_position <= issue_position + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row_late <= tag_output.late;
      weight_near[!row_set] <= 8'd128 - tag_output.settings.baseline;
      weight_far[!row_set] <= 9'd128 + {1'b0, tag_output.settings.baseline};
      baseline_zero[!row_set] <= tag_output.settings.baseline == 8'd0;
      limit_luma[!row_set] <= {tag_output.settings.threshold_luma, 2'b00};
      limit_chroma[!row_set] <= {tag_output.settings.threshold_chroma, 2'b00};
    end
  end

  // Keep the gap codes of pixels not yet issued when a row is cut off by the next tick.
  // They stand at slot 2 onwards, one slot further when the last issued pixel has not
  // shifted the window yet. A row cut off while fillers of an earlier row are still due adds
  // its pixels to the fillers without their codes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_count <= '0;
      tail_timed <= '0;
    end else begin
      tail_count <= tail_count - {13'd0, issue_filler} + ((start && row_active) ? {3'd0, row_remaining} : 14'd0);
      if (start && row_active && tail_count == 14'd0) begin
        tail_timed <= (row_remaining > 11'(TAIL)) ? 6'(TAIL) : row_remaining[5:0];
      end else if (issue_filler && tail_timed != 6'd0) begin
        tail_timed <= tail_timed - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && tail_count == 14'd0) begin
      for (int k = 0; k < TAIL; k++) begin
        tail_gap[k] <= advance_pending ? left_window[k + 3][21:20] : left_window[k + 2][21:20];
      end
    end else if (issue_filler) begin
      for (int k = 0; k < TAIL - 1; k++) begin
        tail_gap[k] <= tail_gap[k + 1];
      end
      tail_gap[TAIL - 1] <= 2'd0;
    end
  end

  // Request words of the row, the left eye 64 pixels ahead of the right eye
  assign request_left = row_active & !switch_pending & (left_request_left != 11'd0)
                      & ({1'b0, left_count} + {1'b0, left_outstanding} < 3'd2);
  assign request_right = row_active & !switch_pending & (right_request_left != 11'd0)
                       & ({1'b0, right_count} + {1'b0, right_outstanding} < 3'd2);
  assign view_rd_valid = request_left | request_right;
  assign view_rd_word = request_left ? left_ring : right_ring;
  assign request_taken = view_rd_valid & view_rd_ready;

  always_ff @(posedge clk) begin
    if (start) begin
      left_ring <= {tag_output.number + {tag_output.number[1:0], 2'b00}, 6'd0};
      right_ring <= {tag_output.number + {tag_output.number[1:0], 2'b00}, 6'd0};
      left_request_left <= tag_output.width;
      right_request_left <= tag_output.width;
    end else if (request_taken) begin
      if (request_left) begin
        left_ring <= left_ring + 10'd1;
        left_request_left <= (left_request_left > 11'd6) ? left_request_left - 11'd6 : 11'd0;
      end else begin
        right_ring <= right_ring + 10'd1;
        right_request_left <= (right_request_left > 11'd6) ? right_request_left - 11'd6 : 11'd0;
      end
    end
  end

  // Route returning words by the order of their requests
  assign return_left = view_rd_data_valid & !return_queue[0];
  assign return_right = view_rd_data_valid & return_queue[0];
  assign outstanding = return_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_count <= '0;
      left_outstanding <= '0;
      right_outstanding <= '0;
    end else begin
      return_count <= return_count + {2'd0, request_taken} - {2'd0, view_rd_data_valid};
      left_outstanding <= left_outstanding + {1'b0, request_taken & request_left} - {1'b0, return_left};
      right_outstanding <= right_outstanding + {1'b0, request_taken & !request_left} - {1'b0, return_right};
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] queue;
    logic [2:0] count;
    queue = return_queue;
    count = return_count;
    if (view_rd_data_valid) begin
      queue = {1'b0, queue[3:1]};
      count = count - 3'd1;
    end
    if (request_taken) begin
      queue[count[1:0]] = !request_left;
    end
    return_queue <= queue;
  end

  // Word queues, two words per eye
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_count <= '0;
      right_count <= '0;
    end else if (start) begin
      left_count <= '0;
      right_count <= '0;
    end else begin
      left_count <= left_count + {1'b0, return_left} - {1'b0, left_pop};
      right_count <= right_count + {1'b0, return_right} - {1'b0, right_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (left_pop) begin
      left_words[0] <= left_words[1];
    end
    if (return_left) begin
      left_words[(left_pop || left_count == 2'd0) ? 0 : 1] <=
        {view_rd_right[123:120], view_rd_left[127:120], view_rd_left[119:0]};
    end
    if (right_pop) begin
      right_words[0] <= right_words[1];
    end
    if (return_right) begin
      right_words[(right_pop || right_count == 2'd0) ? 0 : 1] <= view_rd_right[119:0];
    end
  end

  // Pick pixel 0-5 of a word with its gap code
  function automatic logic [21:0] word_pixel(input logic [131:0] word, input logic [2:0] index);
    case (index)
      3'd0: return {word[121:120], word[19:0]};
      3'd1: return {word[123:122], word[39:20]};
      3'd2: return {word[125:124], word[59:40]};
      3'd3: return {word[127:126], word[79:60]};
      3'd4: return {word[129:128], word[99:80]};
      default: return {word[131:130], word[119:100]};
    endcase
  endfunction

  // Feed one pixel per shift: edge copies before column 0, the row, then edge copies after W-1.
  // Chroma copies keep the parity of the position, so Cb and Cr stay on their own grids.
  always_comb begin
    logic [119:0] word;
    logic [11:0]  gaps;
    word = left_words[0][119:0];
    gaps = left_words[0][131:120];
    if (left_before != 2'd0) begin
      left_incoming = {2'd0, left_before[0] ? word[39:30] : word[19:10], word[9:0]};
    end else if (left_feed_left != 11'd0) begin
      left_incoming = word_pixel({gaps, word}, left_index);
    end else begin
      left_incoming = {2'd0, left_window[SLOTS - 2][19:10], left_window[SLOTS - 1][9:0]};
    end
  end

  always_comb begin
    logic [119:0] word;
    word = right_words[0];
    if (right_before != 7'd0) begin
      right_incoming = {right_before[0] ? word[39:30] : word[19:10], word[9:0]};
    end else if (right_feed_left != 11'd0) begin
      right_incoming = 20'(word_pixel({12'd0, word}, right_index));
    end else begin
      right_incoming = {right_window[SLOTS - 2][19:10], right_window[SLOTS - 1][9:0]};
    end
  end

  assign left_ready = (left_before == 2'd0 && left_feed_left == 11'd0) || left_count != 2'd0;
  assign right_ready = (right_before == 7'd0 && right_feed_left == 11'd0) || right_count != 2'd0;
  assign left_pop = shift & (left_before == 2'd0) & (left_feed_left != 11'd0)
                  & (left_index == 3'd5 || left_feed_left == 11'd1);
  assign right_pop = shift & (right_before == 7'd0) & (right_feed_left != 11'd0)
                   & (right_index == 3'd5 || right_feed_left == 11'd1);

  always_ff @(posedge clk) begin
    if (start) begin
      left_before <= 2'd2;
      right_before <= 7'd66;
      left_feed_left <= tag_output.width;
      right_feed_left <= tag_output.width;
      left_index <= '0;
      right_index <= '0;
    end else if (shift) begin
      if (left_before != 2'd0) begin
        left_before <= left_before - 2'd1;
      end else if (left_feed_left != 11'd0) begin
        left_feed_left <= left_feed_left - 11'd1;
        left_index <= left_pop ? 3'd0 : left_index + 3'd1;
      end
      if (right_before != 7'd0) begin
        right_before <= right_before - 7'd1;
      end else if (right_feed_left != 11'd0) begin
        right_feed_left <= right_feed_left - 11'd1;
        right_index <= right_pop ? 3'd0 : right_index + 3'd1;
      end
    end
  end

  // Shift 69 times to fill the windows, then once per issued pixel after its last window read
  assign shift = row_active & !switch_pending & left_ready & right_ready
               & ((prime_left != 7'd0)
                  | (advance_pending & !(entry_valid & !entry_filler)
                     & !(valid_a & !ctrl_a.filler) & !(valid_b & !ctrl_b.filler)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prime_left <= '0;
      advance_pending <= 1'b0;
    end else if (start) begin
      prime_left <= 7'(SLOTS);
      advance_pending <= 1'b0;
    end else begin
      if (shift && prime_left != 7'd0) begin
        prime_left <= prime_left - 7'd1;
      end
      if (issue_pixel) begin
        advance_pending <= 1'b1;
      end else if (shift) begin
        advance_pending <= 1'b0;
      end
    end
  end

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (shift | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int k = 0; k < SLOTS - 1; k++) begin
      left_window[k] <= left_window[k + 1];
      right_window[k] <= right_window[k + 1];
    end
    left_window[SLOTS - 1] <= left_incoming;
    right_window[SLOTS - 1] <= right_incoming;
  end

  // Issue a pixel once its window is in place, or a black filler for a row cut off by the tick
  assign issue_free = !(entry_valid & !entry_phase) & (credits != 3'd0);
  assign issue_filler = issue_free & (tail_count != 14'd0);
  assign issue_pixel = issue_free & (tail_count == 14'd0) & row_active & !switch_pending
                     & (prime_left == 7'd0) & !advance_pending & (row_remaining != 11'd0) & map_valid;
  assign map_ready = issue_pixel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_phase <= 1'b0;
    end else if (issue_pixel || issue_filler) begin
      entry_valid <= 1'b1;
      entry_phase <= 1'b0;
    end else if (entry_valid && !entry_phase) begin
      entry_phase <= 1'b1;
    end else begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_pixel || issue_filler) begin
      entry_filler <= issue_filler;
      entry_late <= row_late;
      entry_set <= row_set;
      entry_timed <= !issue_filler | (tail_timed != 6'd0);
      entry_gap <= issue_filler ? tail_gap[0] : left_window[2][21:20];
      entry_disparity[0] <= map_disparity0;
      entry_disparity[1] <= map_disparity1;
      entry_kind[0] <= map_kind0;
      entry_kind[1] <= map_kind1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(OUTPUT_DEPTH);
    end else begin
      credits <= credits - {2'd0, issue_pixel | issue_filler} + {2'd0, output_pop};
    end
  end

  // Stage a: sample offsets in sixteenths before rounding
  logic [7:0]  disparity_a;
  logic [8:0]  weight_left_a;
  logic [8:0]  weight_right_a;
  logic [16:0] product_left_a;
  logic [16:0] product_right_a;
  logic [16:0] offset_left_a;
  logic [16:0] offset_right_a;

  assign ctrl_entry = '{filler: entry_filler, view: entry_phase, late: entry_late, set: entry_set,
                        kind: entry_kind[entry_phase], timed: entry_timed, gap: entry_gap};
  assign disparity_a = (entry_late | entry_filler) ? 8'd0 : entry_disparity[entry_phase];
  assign weight_left_a = entry_phase ? weight_far[entry_set] : {1'b0, weight_near[entry_set]};
  assign weight_right_a = entry_phase ? {1'b0, weight_near[entry_set]} : weight_far[entry_set];
  assign product_left_a = weight_left_a * disparity_a;
  assign product_right_a = weight_right_a * disparity_a;

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      ctrl_a <= ctrl_entry;
      offset_left_a <= product_left_a;
      offset_right_a <= product_right_a;
    end
  end

  // Stage b: round to sixteenths
  logic [9:0] offset_left_b;
  logic [9:0] offset_right_b;

  always_ff @(posedge clk) begin
    if (valid_a) begin
      ctrl_b <= ctrl_a;
      offset_left_b <= 10'((offset_left_a + 17'd32) >> 6);
      offset_right_b <= 10'((offset_right_a + 17'd32) >> 6);
    end
  end

  // Stage c: split into coarse slice, fine tap and phase per eye and component.
  // Right-eye bases lie below u, so they count from the bottom of the right window.
  logic [10:0] negative_right;
  logic [5:0]  luma_steps_right;
  logic [5:0]  chroma_steps_right;
  logic [5:0]  chroma_base_right;
  logic [3:0]  coarse_luma_left_c, coarse_luma_right_c, coarse_chroma_right_c;
  logic [2:0]  coarse_chroma_left_c;
  logic [1:0]  fine_c [4];
  logic [3:0]  phase_c [4];

  assign negative_right = 11'd0 - {1'b0, offset_right_b};
  assign luma_steps_right = 6'(({1'b0, offset_right_b} + 11'd15) >> 4);
  assign chroma_steps_right = 6'(({1'b0, offset_right_b} + 11'd31) >> 5);
  assign chroma_base_right = 6'd32 - chroma_steps_right;

  always_ff @(posedge clk) begin
    if (valid_b) begin
      ctrl_c <= ctrl_b;
      coarse_luma_left_c <= offset_left_b[9:6];
      fine_c[0] <= offset_left_b[5:4];
      phase_c[0] <= offset_left_b[3:0];
      coarse_chroma_left_c <= offset_left_b[9:7];
      fine_c[1] <= offset_left_b[6:5];
      phase_c[1] <= offset_left_b[4:1];
      coarse_luma_right_c <= ~luma_steps_right[5:2];
      fine_c[2] <= ~luma_steps_right[1:0];
      phase_c[2] <= negative_right[3:0];
      coarse_chroma_right_c <= chroma_base_right[5:2];
      fine_c[3] <= chroma_base_right[1:0];
      phase_c[3] <= negative_right[4:1];
    end
  end

  // Stage d: coarse select of seven candidate taps per eye and component
  // (order: left luma, left chroma, right luma, right chroma)
  logic [9:0] luma_left_slices [16][7];
  logic [9:0] chroma_left_slices [8][7];
  logic [9:0] luma_right_slices [16][7];
  logic [9:0] chroma_right_slices [9][7];
  logic [9:0] slice_d [4][7];
  logic [1:0] fine_d [4];
  logic [3:0] phase_d [4];

  // The right chroma slice past slot 68 only feeds a tap of weight 0, so it repeats slot 68
  always_comb begin
    for (int a = 0; a < 16; a++) begin
      for (int k = 0; k < 7; k++) begin
        luma_left_slices[a][k] = left_window[4 * a + 1 + k][9:0];
        luma_right_slices[a][k] = right_window[4 * a + 2 + k][9:0];
      end
    end
    for (int a = 0; a < 8; a++) begin
      for (int k = 0; k < 7; k++) begin
        chroma_left_slices[a][k] = left_window[8 * a + 2 * k][19:10];
      end
    end
    for (int a = 0; a < 9; a++) begin
      for (int k = 0; k < 7; k++) begin
        chroma_right_slices[a][k] = right_window[(8 * a + 2 * k > SLOTS - 1) ? SLOTS - 1 : 8 * a + 2 * k][19:10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_c) begin
      ctrl_d <= ctrl_c;
      slice_d[0] <= luma_left_slices[coarse_luma_left_c];
      slice_d[1] <= chroma_left_slices[coarse_chroma_left_c];
      slice_d[2] <= luma_right_slices[coarse_luma_right_c];
      slice_d[3] <= chroma_right_slices[(coarse_chroma_right_c > 4'd8) ? 4'd8 : coarse_chroma_right_c];
      fine_d <= fine_c;
      phase_d <= phase_c;
    end
  end

  // Stage e: fine select of four taps and the phase's coefficients
  // (outer taps as magnitudes, because they are never positive)
  logic [9:0] tap_e [4][4];
  logic [4:0] outer_first_e [4];
  logic [8:0] inner_first_e [4];
  logic [7:0] inner_second_e [4];
  logic [4:0] outer_second_e [4];

  function automatic logic [26:0] coefficients(input logic [3:0] phase);
    case (phase)
      4'd0:  return {5'd0,  9'd256, 8'd0,   5'd0};
      4'd1:  return {5'd5,  9'd248, 8'd16,  5'd3};
      4'd2:  return {5'd9,  9'd236, 8'd34,  5'd5};
      4'd3:  return {5'd12, 9'd224, 8'd52,  5'd8};
      4'd4:  return {5'd14, 9'd210, 8'd70,  5'd10};
      4'd5:  return {5'd15, 9'd194, 8'd89,  5'd12};
      4'd6:  return {5'd16, 9'd179, 8'd107, 5'd14};
      4'd7:  return {5'd16, 9'd161, 8'd126, 5'd15};
      4'd8:  return {5'd16, 9'd144, 8'd144, 5'd16};
      4'd9:  return {5'd15, 9'd125, 8'd162, 5'd16};
      4'd10: return {5'd14, 9'd107, 8'd179, 5'd16};
      4'd11: return {5'd12, 9'd88,  8'd195, 5'd15};
      4'd12: return {5'd10, 9'd70,  8'd210, 5'd14};
      4'd13: return {5'd8,  9'd52,  8'd224, 5'd12};
      4'd14: return {5'd5,  9'd34,  8'd236, 5'd9};
      default: return {5'd3, 9'd17, 8'd247, 5'd5};
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (valid_d) begin
      ctrl_e <= ctrl_d;
      for (int s = 0; s < 4; s++) begin
        for (int j = 0; j < 4; j++) begin
          tap_e[s][j] <= slice_d[s][{1'b0, fine_d[s]} + 3'(j)];
        end
        {outer_first_e[s], inner_first_e[s], inner_second_e[s], outer_second_e[s]} <= coefficients(phase_d[s]);
      end
    end
  end

  // Stage f: tap products
  logic [14:0] product_outer_first_f [4];
  logic [18:0] product_inner_first_f [4];
  logic [17:0] product_inner_second_f [4];
  logic [14:0] product_outer_second_f [4];

  always_ff @(posedge clk) begin
    if (valid_e) begin
      ctrl_f <= ctrl_e;
      for (int s = 0; s < 4; s++) begin
        product_outer_first_f[s] <= tap_e[s][0] * outer_first_e[s];
        product_inner_first_f[s] <= tap_e[s][1] * inner_first_e[s];
        product_inner_second_f[s] <= tap_e[s][2] * inner_second_e[s];
        product_outer_second_f[s] <= tap_e[s][3] * outer_second_e[s];
      end
    end
  end

  // Stage g: round, shift and limit each sample to 4-1019
  logic signed [20:0] sum_g [4];
  logic [9:0]         sample_g [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sum_g[s] = 21'sd128 + $signed({2'b00, product_inner_first_f[s]})
               + $signed({3'b000, product_inner_second_f[s]})
               - $signed({6'd0, product_outer_first_f[s]})
               - $signed({6'd0, product_outer_second_f[s]});
    end
  end

  always_ff @(posedge clk) begin
    if (valid_f) begin
      ctrl_g <= ctrl_f;
      for (int s = 0; s < 4; s++) begin
        if (sum_g[s][20] || sum_g[s][19:10] == 10'h000) begin
          sample_g[s] <= 10'd4;
        end else if (sum_g[s][19:18] != 2'b00 || sum_g[s][17:10] == 8'hFF) begin
          sample_g[s] <= 10'd1019;
        end else begin
          sample_g[s] <= sum_g[s][17:8];
        end
      end
    end
  end

  // Stage h: differences between the eyes
  logic [9:0]         luma_left_h, chroma_left_h, luma_right_h, chroma_right_h;
  logic signed [10:0] luma_difference_h;
  logic signed [10:0] chroma_difference_h;
  logic [9:0]         luma_distance_h;
  logic [9:0]         chroma_distance_h;
  logic [10:0]        luma_up, luma_down, chroma_up, chroma_down;

  assign luma_up = {1'b0, sample_g[2]} - {1'b0, sample_g[0]};
  assign luma_down = {1'b0, sample_g[0]} - {1'b0, sample_g[2]};
  assign chroma_up = {1'b0, sample_g[3]} - {1'b0, sample_g[1]};
  assign chroma_down = {1'b0, sample_g[1]} - {1'b0, sample_g[3]};

  always_ff @(posedge clk) begin
    if (valid_g) begin
      ctrl_h <= ctrl_g;
      luma_left_h <= sample_g[0];
      chroma_left_h <= sample_g[1];
      luma_right_h <= sample_g[2];
      chroma_right_h <= sample_g[3];
      luma_difference_h <= $signed(luma_up);
      chroma_difference_h <= $signed(chroma_up);
      luma_distance_h <= luma_up[10] ? luma_down[9:0] : luma_up[9:0];
      chroma_distance_h <= chroma_up[10] ? chroma_down[9:0] : chroma_up[9:0];
    end
  end

  // Stage i: threshold test and blend products, Tv (sR - sL)
  logic [9:0]         luma_left_i, chroma_left_i, luma_right_i, chroma_right_i;
  logic               differs_i;
  logic               nearer_left_i;
  logic signed [20:0] luma_product_i;
  logic signed [20:0] chroma_product_i;
  logic [8:0]         weight_h;

  assign weight_h = ctrl_h.view ? weight_far[ctrl_h.set] : {1'b0, weight_near[ctrl_h.set]};

  always_ff @(posedge clk) begin
    if (valid_h) begin
      ctrl_i <= ctrl_h;
      luma_left_i <= luma_left_h;
      chroma_left_i <= chroma_left_h;
      luma_right_i <= luma_right_h;
      chroma_right_i <= chroma_right_h;
      differs_i <= (luma_distance_h > limit_luma[ctrl_h.set]) | (chroma_distance_h > limit_chroma[ctrl_h.set]);
      nearer_left_i <= !ctrl_h.view | baseline_zero[ctrl_h.set];
      luma_product_i <= $signed({1'b0, weight_h}) * luma_difference_h;
      chroma_product_i <= $signed({1'b0, weight_h}) * chroma_difference_h;
    end
  end

  // Stage j: choose the eye or the blend. A late row passes the input pair, which the zero
  // offsets have already taken from the windows at phase 0.
  logic               take_left;
  logic               take_right;
  logic signed [20:0] luma_blend;
  logic signed [20:0] chroma_blend;
  logic [19:0]        result_j;

  // Blend as (256 sL + 128 + Tv (sR - sL)) >> 8, which stays within 4-1019
  assign luma_blend = $signed({3'b000, luma_left_i, 8'h80}) + luma_product_i;
  assign chroma_blend = $signed({3'b000, chroma_left_i, 8'h80}) + chroma_product_i;

  always_comb begin
    take_left = 1'b0;
    take_right = 1'b0;
    if (ctrl_i.late) begin
      take_left = !ctrl_i.view;
      take_right = ctrl_i.view;
    end else if (ctrl_i.kind == KIND_HOLE) begin
      take_right = 1'b1;
    end else if (ctrl_i.kind == KIND_FILLED) begin
      take_left = 1'b1;
    end else if (differs_i) begin
      take_left = nearer_left_i;
      take_right = !nearer_left_i;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_i) begin
      ctrl_j <= ctrl_i;
      if (ctrl_i.filler) begin
        result_j <= BLACK;
      end else if (take_left) begin
        result_j <= {chroma_left_i, luma_left_i};
      end else if (take_right) begin
        result_j <= {chroma_right_i, luma_right_i};
      end else begin
        result_j <= {chroma_blend[17:8], luma_blend[17:8]};
      end
    end
  end

  // Follow each view through the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {valid_a, valid_b, valid_c, valid_d, valid_e, valid_f, valid_g, valid_h, valid_i, valid_j} <= '0;
    end else begin
      {valid_a, valid_b, valid_c, valid_d, valid_e, valid_f, valid_g, valid_h, valid_i, valid_j}
        <= {entry_valid, valid_a, valid_b, valid_c, valid_d, valid_e, valid_f, valid_g, valid_h, valid_i};
    end
  end

  // Pair the views and queue the pixel
  assign output_push = valid_j & ctrl_j.view;
  assign output_pop = synth_valid & synth_ready;

  always_ff @(posedge clk) begin
    if (valid_j && !ctrl_j.view) begin
      view0_hold <= result_j;
    end
    if (output_push) begin
      output_queue[output_write] <= {ctrl_j.timed, ctrl_j.gap, result_j, view0_hold};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_write <= '0;
      output_read <= '0;
      output_count <= '0;
    end else begin
      output_write <= output_write + {1'b0, output_push};
      output_read <= output_read + {1'b0, output_pop};
      output_count <= output_count + {2'd0, output_push} - {2'd0, output_pop};
    end
  end

  assign synth_valid = output_count != 3'd0;
  assign {synth_timed, synth_gap, synth_data} = output_queue[output_read];

  // Tell the output side that more pixels are on their way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synth_pending <= 1'b0;
    end else begin
      synth_pending <= switch_pending | (tail_count != 14'd0) | (row_active & (row_remaining != 11'd0))
                     | entry_valid | valid_a | valid_b | valid_c | valid_d | valid_e | valid_f | valid_g
                     | valid_h | valid_i | valid_j;
    end
  end

  // The map must arrive in ascending positions
  always_ff @(posedge clk) begin
    if (rst_n && issue_pixel) begin
      assert (map_position == issue_position)
        else $error("map position %0d where %0d was expected", map_position, issue_position);
    end
  end

endmodule
