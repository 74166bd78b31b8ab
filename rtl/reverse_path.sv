// Reverse path and winner
module reverse_path
  import sre_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               line_tick,
  input  logic [14:0]        schedule_count,
  input  row_tag_t           tag_reverse,
  output logic               rev_rd_valid,
  output logic [3:0]         rev_rd_bank,
  output logic [7:0]         rev_rd_address,
  input  logic [255:0]       rev_rd_data,
  input  logic               rev_rd_data_valid,
  output logic               sum_valid,
  output logic [10:0]        sum_index,
  output logic [2:0]         sum_group,
  output logic [LANES*9-1:0] sum_values,
  output logic               disp_valid,
  output logic [10:0]        disp_index,
  output logic [7:0]         disp_value
);

  localparam int GROUPS = DISPARITIES / LANES;
  localparam int STAGES = 16;
  localparam int BANKS = 15;
  localparam logic [14:0] START_COUNT = 15'(PASS_START - 1);
  localparam logic [14:0] STREAM_COUNT = 15'(PASS_START + STEP_CYCLES + 4);

  typedef logic [LANES-1:0][7:0] lanes_t;
  typedef logic [LANES-1:0][8:0] wide_lanes_t;

  typedef struct packed {
    logic [8:0] cost;
    logic [5:0] disparity;
    logic [8:0] left;
    logic [8:0] right;
  } candidate_t;

  typedef candidate_t [1:0] candidate_pair_t;

  function automatic logic [7:0] lower(input logic [7:0] first, input logic [7:0] second);
    return (second < first) ? second : first;
  endfunction

  function automatic logic [8:0] lower_wide(input logic [8:0] first, input logic [8:0] second);
    return (second < first) ? second : first;
  endfunction

  function automatic logic [4:0] lower_match(input logic [4:0] first, input logic [4:0] second);
    return (second < first) ? second : first;
  endfunction

  // min(own, side + penalty), which never exceeds own
  function automatic logic [7:0] spread(input logic [7:0] own, input logic [7:0] side,
                                        input logic [7:0] penalty);
    logic [8:0] raised;
    raised = {1'b0, side} + {1'b0, penalty};
    return (raised < {1'b0, own}) ? raised[7:0] : own;
  endfunction

  function automatic candidate_t better(input candidate_t first, input candidate_t second);
    return (second.cost < first.cost) ? second : first;
  endfunction

  // Reduce the lanes of one group to two candidates, lowest lane first on ties
  function automatic candidate_pair_t pick_pair(input candidate_t [LANES-1:0] leaves);
    candidate_t [2*LANES-1:0] tree;
    tree[LANES +: LANES] = leaves;
    for (int node = LANES - 1; node >= 2; node--)
      tree[node] = better(tree[2*node], tree[2*node+1]);
    tree[1:0] = '0;
    return tree[3:2];
  endfunction

  logic [10:0] last_pixel;
  logic [7:0]  penalty1;
  logic [7:0]  penalty2;
  logic [2:0]  pass_phase;
  logic        pass_start;

  assign last_pixel = tag_reverse.width - 11'd1;
  assign penalty1 = tag_reverse.settings.penalty1;
  assign penalty2 = tag_reverse.settings.penalty2;
  assign pass_phase = schedule_count[2:0] - 3'(PASS_START);
  assign pass_start = tag_reverse.valid && schedule_count == START_COUNT;

  // Datapath clock, on from the first read to the last disparity
  logic pass_active;
  logic pass_done;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || line_tick)
      pass_active <= 1'b0;
    else if (pass_start)
      pass_active <= 1'b1;
    else if (pass_done)
      pass_active <= 1'b0;
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (pass_active | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Locate pixel W-1 in the cost store
  logic [10:0] locate_remainder;
  logic [6:0]  locate_block;

  always_ff @(posedge clk) begin
    if (schedule_count == 15'd2) begin
      locate_remainder <= last_pixel;
      locate_block <= '0;
    end else if (locate_remainder >= 11'(BANKS)) begin
      locate_remainder <= locate_remainder - 11'(BANKS);
      locate_block <= locate_block + 7'd1;
    end
  end

  // Read launch, two words per step
  logic        reading;
  logic [10:0] read_step;
  logic        read_down;
  logic [3:0]  read_bank;
  logic [6:0]  read_block;
  logic        read_word;

  always_ff @(posedge clk) begin
    if (!rst_n || line_tick) begin
      reading <= 1'b0;
      rev_rd_valid <= 1'b0;
    end else if (pass_start) begin
      reading <= 1'b1;
      rev_rd_valid <= 1'b1;
    end else if (reading) begin
      rev_rd_valid <= pass_phase == 3'd0 || (pass_phase == 3'd7 && read_step != last_pixel);
      if (pass_phase == 3'd7 && read_step == last_pixel)
        reading <= 1'b0;
    end
  end

  // An even row reads locations W-1 down to 0, an odd row 0 up to W-1
  always_ff @(posedge clk) begin
    if (pass_start) begin
      read_step <= '0;
      read_word <= 1'b0;
      read_down <= !tag_reverse.number[0];
      read_bank <= tag_reverse.number[0] ? 4'd0 : locate_remainder[3:0];
      read_block <= tag_reverse.number[0] ? 7'd0 : locate_block;
    end else if (reading) begin
      read_word <= pass_phase == 3'd0;
      if (pass_phase == 3'd7)
        read_step <= read_step + 11'd1;
      if (pass_phase == 3'd1) begin
        if (read_down) begin
          if (read_bank == 4'd0) begin
            read_bank <= 4'(BANKS - 1);
            read_block <= read_block - 7'd1;
          end else begin
            read_bank <= read_bank - 4'd1;
          end
        end else begin
          if (read_bank == 4'(BANKS - 1)) begin
            read_bank <= 4'd0;
            read_block <= read_block + 7'd1;
          end else begin
            read_bank <= read_bank + 4'd1;
          end
        end
      end
    end
  end

  assign rev_rd_bank = read_bank;
  assign rev_rd_address = {read_block, read_word};

  // Capture the two words of the newest pixel, Lf(x-1), and keep the one before, Lf(x).
  // Each word moves on in its own capture cycle, so a group can still read Lf(x) until that word is replaced.
  // The move also runs in step W, which has no read, to bring Lf(0) forward.
  logic [DISPARITIES-1:0][7:0] cost_new;
  logic [DISPARITIES-1:0][7:0] cost_current;

  always_ff @(posedge gated_clk) begin
    if (pass_phase == 3'd3) begin
      cost_current[DISPARITIES/2-1:0] <= cost_new[DISPARITIES/2-1:0];
      if (rev_rd_data_valid)
        cost_new[DISPARITIES/2-1:0] <= rev_rd_data;
    end
    if (pass_phase == 3'd4) begin
      cost_current[DISPARITIES-1:DISPARITIES/2] <= cost_new[DISPARITIES-1:DISPARITIES/2];
      if (rev_rd_data_valid)
        cost_new[DISPARITIES-1:DISPARITIES/2] <= rev_rd_data;
    end
  end

  // Minimum of the newest pixel, three stages of four-way minima, held for one step from phase 8
  logic [15:0][7:0] new_minimum_16;
  logic [3:0][7:0]  new_minimum_4;
  logic [7:0]       new_minimum;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 16; i++)
      new_minimum_16[i] <= lower(lower(cost_new[4*i], cost_new[4*i+1]),
                                 lower(cost_new[4*i+2], cost_new[4*i+3]));
    for (int i = 0; i < 4; i++)
      new_minimum_4[i] <= lower(lower(new_minimum_16[4*i], new_minimum_16[4*i+1]),
                                lower(new_minimum_16[4*i+2], new_minimum_16[4*i+3]));
    if (pass_phase == 3'd7)
      new_minimum <= lower(lower(new_minimum_4[0], new_minimum_4[1]),
                           lower(new_minimum_4[2], new_minimum_4[3]));
  end

  // Group stream, one group a cycle from phase 5, pixels W-1 down to 0
  logic        stream_on;
  logic [2:0]  stream_slot;
  logic [10:0] stream_pixel;
  logic        stream_first;
  logic        stream_zero;

  always_ff @(posedge clk) begin
    if (!rst_n || line_tick)
      stream_on <= 1'b0;
    else if (pass_active && schedule_count == STREAM_COUNT)
      stream_on <= 1'b1;
    else if (stream_slot == 3'd7 && stream_zero)
      stream_on <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!stream_on) begin
      stream_slot <= '0;
      stream_pixel <= last_pixel;
      stream_first <= 1'b1;
      stream_zero <= 1'b0;
    end else begin
      stream_slot <= stream_slot + 3'd1;
      if (stream_slot == 3'd7) begin
        stream_pixel <= stream_pixel - 11'd1;
        stream_first <= 1'b0;
        stream_zero <= stream_pixel == 11'd1;
      end
    end
  end

  // Stage flags: stage s holds group g of pixel x in cycle B(x) + s + g
  logic       stage_on [1:STAGES];
  logic [2:0] stage_slot [1:STAGES];
  logic       stage_first [1:STAGES];
  logic       stage_zero [1:STAGES];
  logic       stage_valid [1:STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n || line_tick) begin
      for (int s = 1; s <= STAGES; s++)
        stage_on[s] <= 1'b0;
    end else begin
      stage_on[1] <= stream_on;
      for (int s = 2; s <= STAGES; s++)
        stage_on[s] <= stage_on[s-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[1] <= stream_slot;
    stage_first[1] <= stream_first;
    stage_zero[1] <= stream_zero;
    for (int s = 2; s <= STAGES; s++) begin
      stage_slot[s] <= stage_slot[s-1];
      stage_first[s] <= stage_first[s-1];
      stage_zero[s] <= stage_zero[s-1];
    end
  end

  always_comb begin
    for (int s = 1; s <= STAGES; s++)
      stage_valid[s] = stage_on[s] && {1'b0, stage_slot[s]} < 4'(GROUPS);
  end

  // Select the group and its two outer neighbours; missing neighbours read as 255
  logic [8*(DISPARITIES+2)-1:0] next_padded;
  logic [LANES+1:0][7:0]        next_window;
  lanes_t                       current_group;

  assign next_padded = {8'hFF, cost_new, 8'hFF};
  assign next_window = next_padded[8*LANES*stream_slot +: 8*(LANES+2)];
  assign current_group = cost_current[LANES*stream_slot +: LANES];

  // Rebuild the matching cost: neighbours of Lf(x-1)
  lanes_t rebuild_own;
  lanes_t rebuild_side;
  lanes_t forward_1;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < LANES; i++) begin
      rebuild_own[i] <= next_window[i+1];
      rebuild_side[i] <= lower(next_window[i], next_window[i+2]);
    end
    forward_1 <= current_group;
  end

  // Rebuild: Af
  lanes_t rebuild_spread;
  lanes_t forward_2;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < LANES; i++)
      rebuild_spread[i] <= spread(rebuild_own[i], rebuild_side[i], penalty1);
    forward_2 <= forward_1;
  end

  // Rebuild: wait for Mf(x-1), ready from phase 8
  lanes_t spread_3;
  lanes_t forward_3;

  always_ff @(posedge gated_clk) begin
    spread_3 <= rebuild_spread;
    forward_3 <= forward_2;
  end

  // Rebuild: min(Af - Mf, P2), none for pixel 0
  lanes_t rebuild_term;
  lanes_t forward_4;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [7:0] gap;
      gap = spread_3[i] - new_minimum;
      if (stage_zero[3])
        rebuild_term[i] <= '0;
      else
        rebuild_term[i] <= (gap < penalty2) ? gap : penalty2;
    end
    forward_4 <= forward_3;
  end

  // Rebuild: C = Lf - term
  logic [LANES-1:0][4:0] match_5;
  lanes_t                forward_5;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [7:0] difference;
      difference = forward_4[i] - rebuild_term[i];
      match_5[i] <= difference[4:0];
    end
    forward_5 <= forward_4;
  end

  // Reverse recursion: Lb(x+1) neighbours, held in place one group at a time
  logic [DISPARITIES-1:0][7:0]  backward;
  logic [8*(DISPARITIES+2)-1:0] backward_padded;
  logic [LANES+1:0][7:0]        backward_window;

  assign backward_padded = {8'hFF, backward, 8'hFF};
  assign backward_window = backward_padded[8*LANES*stage_slot[5] +: 8*(LANES+2)];

  wide_lanes_t           straight_6;
  lanes_t                side_6;
  wide_lanes_t           raised_6;
  logic [LANES-1:0][4:0] match_6;
  lanes_t                forward_6;
  logic [1:0][4:0]       match_pair;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < LANES; i++) begin
      straight_6[i] <= {4'd0, match_5[i]} + {1'b0, backward_window[i+1]};
      side_6[i] <= lower(backward_window[i], backward_window[i+2]);
      raised_6[i] <= {4'd0, match_5[i]} + {1'b0, penalty1};
    end
    match_6 <= match_5;
    forward_6 <= forward_5;
    for (int half = 0; half < 2; half++) begin
      logic [4:0] smallest;
      smallest = match_5[half*LANES/2];
      for (int i = 1; i < LANES / 2; i++)
        smallest = lower_match(smallest, match_5[half*LANES/2+i]);
      match_pair[half] <= smallest;
    end
  end

  // Reverse recursion: Z = C + Ab, and V = min C
  wide_lanes_t           total_7;
  logic [LANES-1:0][4:0] match_7;
  lanes_t                forward_7;
  logic [4:0]            match_minimum;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [8:0] side_total;
      side_total = raised_6[i] + {1'b0, side_6[i]};
      total_7[i] <= lower_wide(straight_6[i], side_total);
    end
    match_7 <= match_6;
    forward_7 <= forward_6;
    if (stage_valid[6]) begin
      if (stage_slot[6] == 3'd0)
        match_minimum <= lower_match(match_pair[0], match_pair[1]);
      else
        match_minimum <= lower_match(match_minimum, lower_match(match_pair[0], match_pair[1]));
    end
  end

  // Reverse recursion: U = min Z, first half; V + P2 once V is complete
  wide_lanes_t           total_8;
  logic [LANES-1:0][4:0] match_8;
  lanes_t                forward_8;
  logic [1:0][8:0]       total_pair;
  logic [7:0]            match_floor;

  always_ff @(posedge gated_clk) begin
    for (int half = 0; half < 2; half++) begin
      logic [8:0] smallest;
      smallest = total_7[half*LANES/2];
      for (int i = 1; i < LANES / 2; i++)
        smallest = lower_wide(smallest, total_7[half*LANES/2+i]);
      total_pair[half] <= smallest;
    end
    total_8 <= total_7;
    match_8 <= match_7;
    forward_8 <= forward_7;
    if (stage_on[7] && stage_slot[7] == 3'd7)
      match_floor <= stage_first[7] ? {3'd0, match_minimum} : {3'd0, match_minimum} + penalty2;
  end

  // Reverse recursion: U accumulates over the groups
  wide_lanes_t           total_9;
  logic [LANES-1:0][4:0] match_9;
  lanes_t                forward_9;
  logic [8:0]            total_minimum;

  always_ff @(posedge gated_clk) begin
    total_9 <= total_8;
    match_9 <= match_8;
    forward_9 <= forward_8;
    if (stage_valid[8]) begin
      if (stage_slot[8] == 3'd0)
        total_minimum <= lower_wide(total_pair[0], total_pair[1]);
      else
        total_minimum <= lower_wide(total_minimum, lower_wide(total_pair[0], total_pair[1]));
    end
  end

  // Reverse recursion: U - Mb(x+1) once U is complete
  wide_lanes_t           total_10;
  logic [LANES-1:0][4:0] match_10;
  lanes_t                forward_10;
  logic [7:0]            path_minimum;
  logic [8:0]            path_gap;

  always_ff @(posedge gated_clk) begin
    total_10 <= total_9;
    match_10 <= match_9;
    forward_10 <= forward_9;
    if (stage_on[9] && stage_slot[9] == 3'd7)
      path_gap <= total_minimum - {1'b0, path_minimum};
  end

  // Reverse recursion: Z - Mb(x+1), C + P2, and the scalar update of Mb(x).
  // Mb(x) is written after group 7 of pixel x has used Mb(x+1), and before group 0 of pixel x-1.
  wide_lanes_t total_11;
  lanes_t      limit_11;
  lanes_t      forward_11;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < LANES; i++) begin
      total_11[i] <= stage_first[10] ? 9'h1FF : total_10[i] - {1'b0, path_minimum};
      limit_11[i] <= stage_first[10] ? {3'd0, match_10[i]} : {3'd0, match_10[i]} + penalty2;
    end
    forward_11 <= forward_10;
    if (stage_on[10] && stage_slot[10] == 3'd7) begin
      if (stage_first[10])
        path_minimum <= match_floor;
      else
        path_minimum <= (path_gap < {1'b0, match_floor}) ? path_gap[7:0] : match_floor;
    end
  end

  // Reverse recursion: Lb = min(Z - Mb(x+1), C + P2)
  lanes_t forward_12;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[11]) begin
      for (int i = 0; i < LANES; i++)
        backward[LANES*stage_slot[11]+i] <= (total_11[i] < {1'b0, limit_11[i]}) ? total_11[i][7:0] : limit_11[i];
    end
    forward_12 <= forward_11;
  end

  // Aggregated cost S = Lf + Lb
  lanes_t backward_group;

  assign backward_group = backward[LANES*stage_slot[12] +: LANES];

  always_ff @(posedge clk) begin
    if (!rst_n || line_tick)
      sum_valid <= 1'b0;
    else
      sum_valid <= stage_valid[12];
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < LANES; i++)
      sum_values[9*i +: 9] <= {1'b0, forward_12[i]} + {1'b0, backward_group[i]};
    sum_group <= stage_slot[12];
    if (stage_valid[12] && stage_slot[12] == 3'd0)
      sum_index <= stage_first[12] ? last_pixel : sum_index - 11'd1;
  end

  // Winner: two candidates of the group
  logic [8:0]                 sum_previous;
  logic [9*(LANES+2)-1:0]     sum_padded;
  candidate_t [LANES-1:0]     leaves;
  candidate_pair_t            pair;
  logic [8:0]                 sum_first_14;
  logic [2:0]                 slot_14;

  assign sum_padded = {9'd0, sum_values, sum_previous};

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      leaves[i].cost = sum_padded[9*i+9 +: 9];
      leaves[i].disparity = 6'(LANES * sum_group + i);
      leaves[i].left = sum_padded[9*i +: 9];
      leaves[i].right = sum_padded[9*i+18 +: 9];
    end
  end

  always_ff @(posedge gated_clk) begin
    pair <= pick_pair(leaves);
    sum_previous <= sum_values[9*LANES-9 +: 9];
    sum_first_14 <= sum_values[8:0];
    slot_14 <= sum_group;
  end

  // Winner: the group's best, whose right neighbour may be in the next group
  candidate_t group_best;
  logic       group_open;
  logic [8:0] sum_first_15;

  always_ff @(posedge gated_clk) begin
    candidate_t chosen;
    chosen = better(pair[0], pair[1]);
    group_best <= chosen;
    group_open <= chosen.disparity == 6'(LANES * slot_14 + LANES - 1);
    sum_first_15 <= sum_first_14;
  end

  // Winner: running best over the groups, lowest d on ties
  candidate_t best;
  logic       best_open;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[15]) begin
      if (stage_slot[15] == 3'd0 || group_best.cost < best.cost) begin
        best <= group_best;
        best_open <= group_open;
      end else if (best_open) begin
        best.right <= sum_first_15;
        best_open <= 1'b0;
      end
    end
  end

  // Fit: den, n and the signs
  logic       fit_on_1;
  logic       fit_on_2;
  logic       fit_first_1;
  logic       fit_first_2;
  logic       fit_zero_1;
  logic       fit_zero_2;
  logic [5:0] fit_disparity_1;
  logic [5:0] fit_disparity_2;
  logic       fit_edge_1;
  logic [1:0] fit_sign_1;
  logic [1:0] fit_sign_2;
  logic [9:0] fit_den_1;
  logic [8:0] fit_n_1;

  always_ff @(posedge clk) begin
    if (!rst_n || line_tick) begin
      fit_on_1 <= 1'b0;
      fit_on_2 <= 1'b0;
      disp_valid <= 1'b0;
    end else begin
      fit_on_1 <= stage_on[16] && stage_slot[16] == 3'd7;
      fit_on_2 <= fit_on_1;
      disp_valid <= fit_on_2;
    end
  end

  assign pass_done = fit_on_2 && fit_zero_2;

  always_ff @(posedge gated_clk) begin
    logic [9:0] outer;
    logic [9:0] difference;
    outer = {1'b0, best.left} + {1'b0, best.right};
    difference = {1'b0, best.left} - {1'b0, best.right};
    fit_den_1 <= outer - {best.cost, 1'b0};
    fit_n_1 <= difference[9] ? 9'(-difference) : difference[8:0];
    fit_sign_1 <= {best.left > best.right, best.left < best.right};
    fit_edge_1 <= best.disparity == 6'd0 || best.disparity == 6'(DISPARITIES - 1);
    fit_disparity_1 <= best.disparity;
    fit_first_1 <= stage_first[16];
    fit_zero_1 <= stage_zero[16];
  end

  // Fit: k from 4n against den and 3 den
  logic [1:0] fit_step_2;

  always_ff @(posedge gated_clk) begin
    logic [11:0] quadruple;
    logic [11:0] triple;
    quadruple = {1'b0, fit_n_1, 2'b00};
    triple = {2'b00, fit_den_1} + {1'b0, fit_den_1, 1'b0};
    if (fit_edge_1 || fit_den_1 == 10'd0)
      fit_step_2 <= 2'd0;
    else if (quadruple < {2'b00, fit_den_1})
      fit_step_2 <= 2'd0;
    else if (quadruple < triple)
      fit_step_2 <= 2'd1;
    else
      fit_step_2 <= 2'd2;
    fit_sign_2 <= fit_sign_1;
    fit_disparity_2 <= fit_disparity_1;
    fit_first_2 <= fit_first_1;
    fit_zero_2 <= fit_zero_1;
  end

  // Fit: DL = 4 d* + offset
  always_ff @(posedge gated_clk) begin
    if (fit_sign_2[1])
      disp_value <= {fit_disparity_2, 2'b00} + {6'd0, fit_step_2};
    else if (fit_sign_2[0])
      disp_value <= {fit_disparity_2, 2'b00} - {6'd0, fit_step_2};
    else
      disp_value <= {fit_disparity_2, 2'b00};
    if (fit_on_2)
      disp_index <= fit_first_2 ? last_pixel : disp_index - 11'd1;
  end

endmodule
