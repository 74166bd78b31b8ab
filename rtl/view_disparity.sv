// View disparity
module view_disparity
  import sre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        line_tick,
  input  row_tag_t    tag_output,

  output logic        reorder_rd_valid,
  output logic [7:0]  reorder_rd_group,
  input  logic        reorder_rd_ready,
  input  logic        reorder_rd_data_valid,
  input  logic [63:0] reorder_rd_data,

  output logic        map_valid,
  input  logic        map_ready,
  output logic [10:0] map_position,
  output logic [7:0]  map_disparity0,
  output logic [1:0]  map_kind0,
  output logic [7:0]  map_disparity1,
  output logic [1:0]  map_kind1
);

  localparam logic [7:0] OCCLUDED = 8'd255;

  // Start the row one cycle after the tick, once the tags have shifted
  logic        started;
  logic [10:0] width_next;
  logic [10:0] width_last;
  logic [7:0]  baseline;
  logic        late;
  logic        follows_short;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= line_tick;
    end
  end

  // Guard the row after a short row, which reads the words that the short row left out. Internal ticks
  // leave width_last at 2047, so the first row of a frame is never guarded. Bit 0 is left out of the
  // comparison, because two widths whose last indices differ in bit 0 alone have the same number of words.
  assign width_next = tag_output.width - 11'd1;
  assign follows_short = width_last < 11'(MAX_WIDTH) && width_next[10:1] != width_last[10:1];

  always_ff @(posedge clk) begin
    if (started) begin
      width_last <= width_next;
      baseline <= tag_output.settings.baseline;
      late <= tag_output.late | follows_short;
    end
  end

  // Advance while the map output is free or being taken
  logic advance;
  assign advance = !map_valid || map_ready;

  // Request the groups one at a time
  logic       requesting;
  logic [7:0] request_group;
  logic       group_owed;
  logic       request_taken;
  logic       group_pop;

  assign reorder_rd_valid = requesting && !group_owed;
  assign reorder_rd_group = request_group;
  assign request_taken = reorder_rd_valid && reorder_rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requesting <= 1'b0;
    end else if (started) begin
      requesting <= tag_output.valid;
    end else if (request_taken && request_group == width_last[10:3]) begin
      requesting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      request_group <= 8'd0;
    end else if (request_taken) begin
      request_group <= request_group + 8'd1;
    end
  end

  // Hold the returned group for the fill
  logic [63:0] head;
  logic        head_valid;

  always_ff @(posedge clk) begin
    if (started) begin
      group_owed <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (request_taken) begin
        group_owed <= 1'b1;
      end else if (group_pop) begin
        group_owed <= 1'b0;
      end
      if (reorder_rd_data_valid) begin
        head_valid <= 1'b1;
      end else if (group_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // A pass-through row's census read words that the late row had not yet written, and the census of
  // the row after a short row read the words that the short row left out. Such a row's fill takes
  // every pixel as kept at disparity 0, so no control state depends on those words.
  always_ff @(posedge clk) begin
    if (reorder_rd_data_valid) begin
      head <= late ? '0 : reorder_rd_data;
    end
  end

  // Track the occlusion fill
  // The leading run of occluded pixels takes one value, so the scan of groups 0 to 7 only
  // finds the first kept pixel f, and the run is replayed from a count.
  logic        scanning;
  logic        capturing;
  logic        emitting;
  logic [2:0]  scan_group;
  logic [6:0]  run_end;
  logic [7:0]  run_disparity;
  logic [7:0]  last_kept;
  logic [10:0] fill_index;

  logic        scan_last_group;
  logic        scan_end;
  logic [7:0]  lane_kept;
  logic        lane_found;
  logic [2:0]  first_lane;
  logic [2:0]  lane_index;
  logic [7:0]  lane_disparity;
  logic        in_run;
  logic        fill_fire;
  logic [7:0]  fill_disparity;
  logic        fill_filled;

  // Find the first kept pixel of the scanned group
  // Pixels past the end of the row read as 0, which gives the same run as no kept pixel.
  assign scan_last_group = width_last[10:6] == 5'd0 && width_last[5:3] == scan_group;
  assign scan_end = scan_last_group || scan_group == 3'd7;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_kept[lane] = head[8*lane +: 8] != OCCLUDED;
    end
  end

  always_comb begin
    first_lane = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (lane_kept[lane]) begin
        first_lane = 3'(lane);
      end
    end
  end

  assign lane_found = |lane_kept;

  // Read pixel f in the cycle after the scan, then the pixel at the fill index
  assign lane_index = emitting ? fill_index[2:0] : run_end[2:0];
  assign lane_disparity = head[8*lane_index +: 8];

  // Fill the current pixel
  assign in_run = fill_index[10:7] == 4'd0 && fill_index[6:0] < run_end;
  assign fill_fire = emitting && advance && (in_run || head_valid);

  always_comb begin
    if (in_run) begin
      fill_disparity = run_disparity;
      fill_filled = 1'b1;
    end else if (lane_disparity == OCCLUDED) begin
      fill_disparity = last_kept;
      fill_filled = 1'b1;
    end else begin
      fill_disparity = lane_disparity;
      fill_filled = 1'b0;
    end
  end

  assign group_pop = (scanning && head_valid && !lane_found)
                  || (fill_fire && !in_run && fill_index[2:0] == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      capturing <= 1'b0;
      emitting <= 1'b0;
    end else if (started) begin
      scanning <= tag_output.valid;
      capturing <= 1'b0;
      emitting <= 1'b0;
    end else if (scanning && head_valid && lane_found) begin
      scanning <= 1'b0;
      capturing <= 1'b1;
    end else if (scanning && head_valid && scan_end) begin
      scanning <= 1'b0;
      emitting <= 1'b1;
    end else if (capturing) begin
      capturing <= 1'b0;
      emitting <= 1'b1;
    end else if (fill_fire && fill_index == width_last) begin
      emitting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      scan_group <= 3'd0;
    end else if (scanning && head_valid && !lane_found) begin
      scan_group <= scan_group + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (scanning && head_valid) begin
      if (lane_found) begin
        run_end <= {1'b0, scan_group, first_lane};
      end else begin
        run_end <= {scan_group, 3'd0} + 7'd8;
        run_disparity <= 8'd0;
      end
    end
    if (capturing) begin
      run_disparity <= lane_disparity;
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      fill_index <= 11'd0;
      last_kept <= 8'd0;
    end else if (fill_fire) begin
      fill_index <= fill_index + 11'd1;
      if (!fill_filled) begin
        last_kept <= fill_disparity;
      end
    end
  end

  // Pipe the filled disparity to the maps
  logic        pipe_clk;
  logic        mapping;
  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic [7:0]  disparity1;
  logic [7:0]  disparity2;
  logic [7:0]  disparity3;
  logic        filled1;
  logic        filled2;
  logic        filled3;
  logic [10:0] product_low;
  logic [10:0] product_high;
  logic [14:0] product;
  logic [15:0] scaled0;
  logic [15:0] scaled1;
  logic [5:0]  shift0;
  logic [5:0]  shift1;

  always_ff @(posedge clk) begin
    if (!rst_n || started) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else if (advance) begin
      valid1 <= fill_fire;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    ((advance && mapping) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // Form Tv DF as 128 DF - B DF for view 0 and 128 DF + B DF for view 1
  assign product = 15'(product_low) + {product_high, 4'd0};
  assign scaled0 = {1'b0, disparity2, 7'd0} - {1'b0, product} + 16'd512;
  assign scaled1 = {1'b0, disparity2, 7'd0} + {1'b0, product} + 16'd512;

  always_ff @(posedge pipe_clk) begin
    disparity1 <= fill_disparity;
    filled1 <= fill_filled;

    // Multiply in two halves, each below 2048 because B is at most 128
    disparity2 <= disparity1;
    filled2 <= filled1;
    product_low <= baseline * disparity1[3:0];
    product_high <= baseline * disparity1[7:4];

    // Round the shift to whole pixels
    disparity3 <= disparity2;
    filled3 <= filled2;
    shift0 <= scaled0[15:10];
    shift1 <= scaled1[15:10];
  end

  // Step both maps once per pixel, then 63 times to drain them
  logic        draining;
  logic [10:0] map_index;
  logic [10:0] emit_position;
  logic        step;
  logic        emit;

  assign step = advance && mapping && (valid3 || draining);
  assign emit = step && (map_index[10:6] != 5'd0 || map_index[5:0] == 6'd63);
  assign emit_position = map_index - 11'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mapping <= 1'b0;
      draining <= 1'b0;
    end else if (started) begin
      mapping <= tag_output.valid;
      draining <= 1'b0;
    end else begin
      if (step && valid3 && map_index == width_last) begin
        draining <= 1'b1;
      end
      if (emit && emit_position == width_last) begin
        mapping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      map_index <= 11'd0;
    end else if (step) begin
      map_index <= map_index + 11'd1;
    end
  end

  // Withdraw the output entry from the tick on
  always_ff @(posedge clk) begin
    if (!rst_n || line_tick || started) begin
      map_valid <= 1'b0;
    end else if (emit) begin
      map_valid <= 1'b1;
    end else if (map_ready) begin
      map_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      map_position <= emit_position;
    end
  end

  view_map u_view0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .restart         (started),
    .step            (step),
    .pixel_valid     (valid3),
    .pixel_disparity (disparity3),
    .pixel_filled    (filled3),
    .pixel_shift     (shift0),
    .emit            (emit),
    .map_disparity   (map_disparity0),
    .map_kind        (map_kind0)
  );

  view_map u_view1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .restart         (started),
    .step            (step),
    .pixel_valid     (valid3),
    .pixel_disparity (disparity3),
    .pixel_filled    (filled3),
    .pixel_shift     (shift1),
    .emit            (emit),
    .map_disparity   (map_disparity1),
    .map_kind        (map_kind1)
  );

endmodule
