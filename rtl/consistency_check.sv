// Left-right consistency check
module consistency_check
  import sre_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               line_tick,
  input  row_tag_t           tag_reverse,
  input  logic               sum_valid,
  input  logic [10:0]        sum_index,
  input  logic [2:0]         sum_group,
  input  logic [LANES*9-1:0] sum_values,
  input  logic               disp_valid,
  input  logic [10:0]        disp_index,
  input  logic [7:0]         disp_value,
  output logic               check_valid,
  output logic [10:0]        check_index,
  output logic [7:0]         check_disparity
);

  // The windows are GROUPS blocks of LANES entries, entry xr at xr mod 64
  localparam int GROUPS = DISPARITIES / LANES;
  localparam int OFFSET_BITS = (LANES == 16) ? 4 : 3;
  localparam int BLOCK_BITS = 6 - OFFSET_BITS;

  typedef logic [OFFSET_BITS-1:0] offset_t;
  typedef logic [BLOCK_BITS-1:0]  block_t;

  logic [10:0] last_pixel;

  assign last_pixel = tag_reverse.width - 11'd1;

  // Datapath clock, on from the first aggregated cost to the last check
  logic busy;
  logic last_check;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || line_tick)
      busy <= 1'b0;
    else if (sum_valid)
      busy <= 1'b1;
    else if (last_check)
      busy <= 1'b0;
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (busy | sum_valid | disp_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Left disparities wait here until their check
  logic [7:0] left_line [DISPARITIES];

  always_ff @(posedge gated_clk) begin
    if (disp_valid)
      left_line[disp_index[5:0]] <= disp_value;
  end

  // Turn the lanes so that each window column takes exactly one candidate
  logic [5:0] window_base;
  offset_t    turn;
  block_t     block_now;
  logic       pass_first;

  assign window_base = sum_index[5:0] - 6'(LANES * sum_group);
  assign turn = window_base[OFFSET_BITS-1:0];
  assign block_now = window_base[5:OFFSET_BITS];
  assign pass_first = sum_index == last_pixel;

  logic       candidate_on;
  logic       candidate_final_event;
  logic [10:0] candidate_pixel;
  logic [8:0] candidate_cost [LANES];
  logic [5:0] candidate_disparity [LANES];
  block_t     candidate_block [LANES];
  logic       candidate_force [LANES];
  logic       candidate_final [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n || line_tick)
      candidate_on <= 1'b0;
    else
      candidate_on <= sum_valid;
  end

  always_ff @(posedge gated_clk) begin
    candidate_final_event <= sum_group == 3'd0;
    candidate_pixel <= sum_index;
    for (int column = 0; column < LANES; column++) begin
      offset_t    lane;
      logic [5:0] disparity;
      lane = turn - offset_t'(column);
      disparity = 6'(LANES * sum_group) + 6'(lane);
      candidate_cost[column] <= sum_values[9*lane +: 9];
      candidate_disparity[column] <= disparity;
      candidate_block[column] <= (offset_t'(column) <= turn) ? block_now : block_now - block_t'(1);
      candidate_force[column] <= pass_first || disparity == 6'(DISPARITIES - 1);
      candidate_final[column] <= sum_group == 3'd0 && offset_t'(column) == turn;
    end
  end

  // Running minima of S(xr+d, d), lowest d on ties; the later candidate has the lower d
  logic [8:0] window_cost [GROUPS][LANES];
  logic [5:0] window_disparity [GROUPS][LANES];
  logic [5:0] right_final [GROUPS][LANES];

  always_ff @(posedge gated_clk) begin
    if (candidate_on) begin
      for (int column = 0; column < LANES; column++) begin
        logic [8:0] held_cost;
        logic [5:0] held_disparity;
        logic       take;
        held_cost = window_cost[candidate_block[column]][column];
        held_disparity = window_disparity[candidate_block[column]][column];
        take = candidate_force[column] || candidate_cost[column] <= held_cost;
        if (take) begin
          window_cost[candidate_block[column]][column] <= candidate_cost[column];
          window_disparity[candidate_block[column]][column] <= candidate_disparity[column];
        end
        if (candidate_final[column])
          right_final[candidate_block[column]][column] <= take ? candidate_disparity[column] : held_disparity;
      end
    end
  end

  // DR(x) is final: check pixel x+63, or after pixel 0 drain the rest one a cycle
  logic        final_event;
  logic        issue_valid;
  logic        draining;
  logic [10:0] issue_index;
  logic [10:0] drain_start;
  logic [11:0] reach;

  assign final_event = candidate_on && candidate_final_event;
  assign drain_start = (last_pixel < 11'(DISPARITIES - 1)) ? last_pixel : 11'(DISPARITIES - 1);
  assign reach = {1'b0, candidate_pixel} + 12'(DISPARITIES);

  always_ff @(posedge clk) begin
    if (!rst_n || line_tick) begin
      issue_valid <= 1'b0;
      draining <= 1'b0;
    end else if (final_event) begin
      issue_valid <= candidate_pixel == 11'd0 || reach <= {1'b0, tag_reverse.width};
      draining <= candidate_pixel == 11'd0 && drain_start != 11'd0;
    end else if (draining) begin
      issue_valid <= 1'b1;
      draining <= issue_index != 11'd1;
    end else begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (final_event)
      issue_index <= (candidate_pixel == 11'd0) ? drain_start : candidate_pixel + 11'(DISPARITIES - 1);
    else if (draining)
      issue_index <= issue_index - 11'd1;
  end

  // Check: xr = x - floor((DL + 2) / 4)
  logic        step_on_1;
  logic        step_on_2;
  logic        step_on_3;
  logic [10:0] step_index_1;
  logic [10:0] step_index_2;
  logic [10:0] step_index_3;
  logic [7:0]  step_left_1;
  logic [7:0]  step_left_2;
  logic [7:0]  step_left_3;
  logic [5:0]  step_shift_1;
  logic        step_outside_2;
  logic        step_outside_3;
  logic [5:0]  step_slot_2;
  logic [5:0]  step_right_3;

  always_ff @(posedge clk) begin
    if (!rst_n || line_tick) begin
      step_on_1 <= 1'b0;
      step_on_2 <= 1'b0;
      step_on_3 <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      step_on_1 <= issue_valid;
      step_on_2 <= step_on_1;
      step_on_3 <= step_on_2;
      check_valid <= step_on_3;
    end
  end

  assign last_check = step_on_3 && step_index_3 == 11'd0;

  always_ff @(posedge gated_clk) begin
    logic [7:0] rounded;
    rounded = left_line[issue_index[5:0]] + 8'd2;
    step_index_1 <= issue_index;
    step_left_1 <= left_line[issue_index[5:0]];
    step_shift_1 <= rounded[7:2];
  end

  always_ff @(posedge gated_clk) begin
    step_index_2 <= step_index_1;
    step_left_2 <= step_left_1;
    step_outside_2 <= step_index_1 < {5'd0, step_shift_1};
    step_slot_2 <= step_index_1[5:0] - step_shift_1;
  end

  always_ff @(posedge gated_clk) begin
    step_index_3 <= step_index_2;
    step_left_3 <= step_left_2;
    step_outside_3 <= step_outside_2;
    step_right_3 <= right_final[step_slot_2[5:OFFSET_BITS]][step_slot_2[OFFSET_BITS-1:0]];
  end

  // Keep DL when abs(DL - 4 DR) <= 4
  always_ff @(posedge gated_clk) begin
    logic [8:0] difference;
    logic       near;
    difference = {1'b0, step_left_3} - {1'b0, step_right_3, 2'b00};
    near = difference[8] ? difference >= 9'h1FC : difference <= 9'd4;
    check_index <= step_index_3;
    check_disparity <= (!step_outside_3 && near) ? step_left_3 : 8'hFF;
  end

endmodule
