// Forward path
module forward_path
  import sre_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         line_tick,
  input  logic [14:0]  schedule_count,
  input  row_tag_t     tag_census,
  input  logic         census_valid,
  input  logic [10:0]  census_index,
  input  logic [15:0]  census_left,
  input  logic [15:0]  census_right,
  output logic         fwd_wr_valid,
  output logic [3:0]   fwd_wr_bank,
  output logic [7:0]   fwd_wr_address,
  output logic [255:0] fwd_wr_data
);

  localparam int GROUPS = DISPARITIES / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int WORD_COSTS = DISPARITIES / 2;

  // Group 0 of a step is issued in step cycle 6, so that the last group's costs are complete
  // before step cycle 3 two steps later and the first group's are not yet overwritten.
  localparam logic [2:0] SHIFT_PHASE = 3'd5;
  localparam logic [2:0] LOAD_PHASE = 3'd3;

  typedef logic [7:0] cost_t;
  typedef logic [8:0] sum_t;
  typedef logic [4:0] match_t;

  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      count = count + {3'b0, bits[bit_index]};
    end
    return count;
  endfunction

  function automatic sum_t lower_sum(input sum_t first, input sum_t second);
    return first <= second ? first : second;
  endfunction

  function automatic match_t lower_match(input match_t first, input match_t second);
    return first <= second ? first : second;
  endfunction

  logic [2:0] phase;
  assign phase = 3'(schedule_count - 15'(PASS_START));

  // Row parameters
  logic  tick_delayed;
  cost_t penalty1;
  cost_t penalty2;
  logic  mirrored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_delayed <= 1'b0;
    end else begin
      tick_delayed <= line_tick;
    end
  end

  always_ff @(posedge clk) begin
    if (tick_delayed) begin
      penalty1 <= tag_census.settings.penalty1;
      penalty2 <= tag_census.settings.penalty2;
      mirrored <= tag_census.number[0];
    end
  end

  // Hold the census until its step starts
  logic        census_clk;
  logic        census_pending;
  logic [15:0] left_held;
  logic [15:0] right_held;
  logic [10:0] index_held;
  logic        shift;

  assign shift = census_pending && phase == SHIFT_PHASE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      census_pending <= 1'b0;
    end else if (census_valid) begin
      census_pending <= 1'b1;
    end else if (shift) begin
      census_pending <= 1'b0;
    end
  end

  clock_gate u_census_gate (
    .clk       (clk),
    .enable    (census_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (census_clk)
  );

  always_ff @(posedge census_clk) begin
    left_held  <= census_left;
    right_held <= census_right;
    index_held <= census_index;
  end

  // Right census window, entry d holds cR(x-d)
  logic        window_clk;
  logic [15:0] window [DISPARITIES];
  logic [15:0] left_census;
  logic        pixel_first;
  logic        pixel_near;
  logic [5:0]  pixel_low;

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (shift || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window[0] <= right_held;
    for (int entry = 1; entry < DISPARITIES; entry++) begin
      window[entry] <= window[entry - 1];
    end
    left_census <= left_held;
    pixel_first <= index_held == '0;
    pixel_near  <= index_held < 11'(DISPARITIES);
    pixel_low   <= index_held[5:0];
  end

  // Issue one group of lanes a cycle
  logic                  issue_valid;
  logic [GROUP_BITS-1:0] issue_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_group <= '0;
    end else if (shift) begin
      issue_valid <= 1'b1;
      issue_group <= '0;
    end else if (issue_valid) begin
      issue_valid <= issue_group != GROUP_BITS'(GROUPS - 1);
      issue_group <= issue_group + 1'b1;
    end
  end

  // Pipeline valid flags
  logic s0_valid;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s0_valid <= issue_valid;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  logic pipeline_clk;

  clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (issue_valid || s0_valid || s1_valid || s2_valid || s3_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // Forward costs of the previous pixel, entry d holds L(x-1,d)
  wire [7:0] path_cost [DISPARITIES];

  // Stage 0: census distance halves, previous costs plus P1
  logic [3:0] count_low  [LANES];
  logic [3:0] count_high [LANES];
  logic       outside    [LANES];
  cost_t      previous   [LANES + 2];
  logic       missing    [LANES + 2];
  cost_t      centre     [LANES];
  sum_t       neighbour  [LANES + 2];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] right;
      logic [5:0]  disparity;
      right     = '0;
      disparity = 6'({issue_group, LANE_BITS'(lane)});
      for (int group = 0; group < GROUPS; group++) begin
        right = right | (window[group * LANES + lane] & {16{issue_group == GROUP_BITS'(group)}});
      end
      count_low[lane]  = ones(left_census[7:0] ^ right[7:0]);
      count_high[lane] = ones(left_census[15:8] ^ right[15:8]);
      outside[lane]    = pixel_near && pixel_low < disparity;
    end

    // Position j holds L(x-1, d-1) for lane j-1, so lanes take j, j+1 and j+2
    // The first pixel takes no neighbour, because the slots still hold the previous row or are unwritten.
    for (int position = 0; position < LANES + 2; position++) begin
      previous[position] = '0;
      missing[position]  = 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        if (group * LANES + position - 1 < 0 || group * LANES + position - 1 >= DISPARITIES) begin
          missing[position] = missing[position] | issue_group == GROUP_BITS'(group);
        end else begin
          previous[position] = previous[position]
                             | (path_cost[group * LANES + position - 1] & {8{issue_group == GROUP_BITS'(group)}});
        end
      end
      neighbour[position] = (missing[position] || pixel_first) ? '1 : {1'b0, previous[position]} + {1'b0, penalty1};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      centre[lane] = pixel_first ? '0 : previous[lane + 1];
    end
  end

  logic [GROUP_BITS-1:0] s0_group;
  logic [3:0]            s0_count_low  [LANES];
  logic [3:0]            s0_count_high [LANES];
  logic                  s0_outside    [LANES];
  cost_t                 s0_centre     [LANES];
  sum_t                  s0_neighbour  [LANES + 2];

  always_ff @(posedge pipeline_clk) begin
    s0_group      <= issue_group;
    s0_count_low  <= count_low;
    s0_count_high <= count_high;
    s0_outside    <= outside;
    s0_centre     <= centre;
    s0_neighbour  <= neighbour;
  end

  // Stage 1: matching cost C and the best predecessor A
  logic [GROUP_BITS-1:0] s1_group;
  match_t                s1_match [LANES];
  cost_t                 s1_prior [LANES];

  always_ff @(posedge pipeline_clk) begin
    s1_group <= s0_group;
    for (int lane = 0; lane < LANES; lane++) begin
      logic centre_low;
      logic left_low;
      centre_low = {1'b0, s0_centre[lane]} <= s0_neighbour[lane]
                && {1'b0, s0_centre[lane]} <= s0_neighbour[lane + 2];
      left_low   = s0_neighbour[lane] <= s0_neighbour[lane + 2];
      if (centre_low) begin
        s1_prior[lane] <= s0_centre[lane];
      end else if (left_low) begin
        s1_prior[lane] <= s0_neighbour[lane][7:0];
      end else begin
        s1_prior[lane] <= s0_neighbour[lane + 2][7:0];
      end
      if (s0_outside[lane]) begin
        s1_match[lane] <= 5'd16;
      end else begin
        s1_match[lane] <= {1'b0, s0_count_low[lane]} + {1'b0, s0_count_high[lane]};
      end
    end
  end

  // Stage 2: C + A
  logic [GROUP_BITS-1:0] s2_group;
  match_t                s2_match [LANES];
  sum_t                  s2_sum   [LANES];

  always_ff @(posedge pipeline_clk) begin
    s2_group <= s1_group;
    s2_match <= s1_match;
    for (int lane = 0; lane < LANES; lane++) begin
      s2_sum[lane] <= {4'b0, s1_match[lane]} + {1'b0, s1_prior[lane]};
    end
  end

  // Stage 3: reduce the lane minima to two
  logic [GROUP_BITS-1:0] s3_group;
  match_t                s3_match     [LANES];
  sum_t                  s3_sum       [LANES];
  match_t                s3_match_min [2];
  sum_t                  s3_sum_min   [2];

  always_ff @(posedge pipeline_clk) begin
    match_t match_level [LANES];
    sum_t   sum_level   [LANES];
    match_level = s2_match;
    sum_level   = s2_sum;
    for (int width = LANES / 2; width >= 2; width = width / 2) begin
      for (int lane = 0; lane < width; lane++) begin
        match_level[lane] = lower_match(match_level[2 * lane], match_level[2 * lane + 1]);
        sum_level[lane]   = lower_sum(sum_level[2 * lane], sum_level[2 * lane + 1]);
      end
    end
    s3_group        <= s2_group;
    s3_match        <= s2_match;
    s3_sum          <= s2_sum;
    s3_match_min[0] <= match_level[0];
    s3_match_min[1] <= match_level[1];
    s3_sum_min[0]   <= sum_level[0];
    s3_sum_min[1]   <= sum_level[1];
  end

  // Stage 4: running minima U and V over the step
  logic [GROUP_BITS-1:0] s4_group;
  match_t                s4_match [LANES];
  sum_t                  s4_sum   [LANES];
  match_t                step_match_min;
  sum_t                  step_sum_min;

  always_ff @(posedge pipeline_clk) begin
    match_t match_pair;
    sum_t   sum_pair;
    match_pair = lower_match(s3_match_min[0], s3_match_min[1]);
    sum_pair   = lower_sum(s3_sum_min[0], s3_sum_min[1]);
    s4_group   <= s3_group;
    s4_match   <= s3_match;
    s4_sum     <= s3_sum;
    if (s3_group == '0) begin
      step_match_min <= match_pair;
      step_sum_min   <= sum_pair;
    end else begin
      step_match_min <= lower_match(step_match_min, match_pair);
      step_sum_min   <= lower_sum(step_sum_min, sum_pair);
    end
  end

  // Stage 5: L = min(C + A - M(x-1), C + P2)
  cost_t path_minimum;
  cost_t path_next [LANES];
  logic  last_group;

  assign last_group = s4_valid && s4_group == GROUP_BITS'(GROUPS - 1);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum_t reduced;
      sum_t capped;
      reduced = s4_sum[lane] - {1'b0, path_minimum};
      capped  = {4'b0, s4_match[lane]} + {1'b0, penalty2};
      path_next[lane] = reduced <= capped ? reduced[7:0] : capped[7:0];
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((s4_valid && s4_group == GROUP_BITS'(group)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    cost_t slot_cost [LANES];

    always_ff @(posedge slot_clk) begin
      slot_cost <= path_next;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign path_cost[group * LANES + lane] = slot_cost[lane];
    end
  end

  // M(x) = min(U(x) - M(x-1), V(x) + P2), with M(-1) = 0
  always_ff @(posedge clk) begin
    sum_t reduced;
    sum_t capped;
    reduced = step_sum_min - {1'b0, path_minimum};
    capped  = {4'b0, step_match_min} + {1'b0, penalty2};
    if (tick_delayed) begin
      path_minimum <= '0;
    end else if (last_group) begin
      path_minimum <= reduced <= capped ? reduced[7:0] : capped[7:0];
    end
  end

  // Write timing
  logic pixel_complete;
  logic load_first;
  logic load_second;

  assign load_first = pixel_complete && phase == LOAD_PHASE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_complete <= 1'b0;
      load_second    <= 1'b0;
      fwd_wr_valid   <= 1'b0;
    end else begin
      if (last_group) begin
        pixel_complete <= 1'b1;
      end else if (load_first) begin
        pixel_complete <= 1'b0;
      end
      load_second  <= load_first;
      fwd_wr_valid <= load_first || load_second;
    end
  end

  // Write location, p = k or W-1-k
  logic [10:0] remainder;
  logic [6:0]  quotient;

  always_ff @(posedge clk) begin
    if (tick_delayed) begin
      remainder <= tag_census.number[0] ? tag_census.width - 1'b1 : '0;
      quotient  <= '0;
    end else if (remainder >= 11'd15) begin
      remainder <= remainder - 11'd15;
      quotient  <= quotient + 1'b1;
    end else if (load_second) begin
      if (!mirrored && remainder == 11'd14) begin
        remainder <= '0;
        quotient  <= quotient + 1'b1;
      end else if (!mirrored) begin
        remainder <= remainder + 1'b1;
      end else if (remainder == '0) begin
        remainder <= 11'd14;
        quotient  <= quotient - 1'b1;
      end else begin
        remainder <= remainder - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fwd_wr_bank    <= remainder[3:0];
    fwd_wr_address <= {quotient, load_second};
  end

  // Write data
  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load_first || load_second || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int entry = 0; entry < WORD_COSTS; entry++) begin
      fwd_wr_data[8 * entry +: 8] <= load_second ? path_cost[WORD_COSTS + entry] : path_cost[entry];
    end
  end

endmodule
