// Reset from an unknown state
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int LATENCY = 49200;
  localparam int LINE_PERIOD = 16296;
  localparam int BEAT_SPACING = 8;
  localparam int WIDTH = 16;
  localparam int ROWS = 2;
  localparam int BEATS = 1 + ROWS * WIDTH;
  localparam int REPORT_LIMIT = 10;
  localparam int PROGRESS_INTERVAL = 10000;

  // Sample rst_n low only at edges 21 to 24, so that the engine first runs from its unknown start state
  localparam int RESET_FIRST = 21;
  localparam int RESET_LAST = 24;
  localparam int ACTED = RESET_FIRST + 4;
  localparam int FIRST_BEAT = RESET_LAST + 8;
  localparam int FIRST_OUTPUT = FIRST_BEAT + LATENCY;
  localparam int LAST_BEAT = FIRST_BEAT + BEAT_SPACING + (ROWS - 1) * LINE_PERIOD + (WIDTH - 1) * BEAT_SPACING;
  localparam int END_EDGE = LAST_BEAT + LATENCY + 20;

  localparam logic [39:0] SETTINGS = 40'h10_10_60_08_40;

  // Design ports
  logic clk = 1'b0;
  logic rst_n;
  logic vin_valid;
  logic [39:0] vin_data;
  logic vin_frame_start;
  logic vin_line_start;
  logic vin_line_end;
  logic vin_config;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic vout_valid;
  logic [39:0] vout_data;
  logic vout_frame_start;
  logic vout_line_start;
  logic vout_line_end;
  logic vout_config;
  logic [63:0] gfx_plane_in;
  logic [63:0] gfx_plane_out;

  stereo_rerender dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .vin_valid        (vin_valid),
    .vin_data         (vin_data),
    .vin_frame_start  (vin_frame_start),
    .vin_line_start   (vin_line_start),
    .vin_line_end     (vin_line_end),
    .vin_config       (vin_config),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .vout_valid       (vout_valid),
    .vout_data        (vout_data),
    .vout_frame_start (vout_frame_start),
    .vout_line_start  (vout_line_start),
    .vout_line_end    (vout_line_end),
    .vout_config      (vout_config),
    .gfx_plane_in     (gfx_plane_in),
    .gfx_plane_out    (gfx_plane_out)
  );

  // Drive a 909 ps clock
  always begin
    #0.454 clk = 1'b1;
    #0.455 clk = 1'b0;
  end

  // Schedule one configuration packet, then a frame of two rows
  int beat_edge [BEATS];
  logic [3:0] beat_flags [BEATS];
  logic [39:0] beat_data [BEATS];

  initial begin
    beat_edge[0] = FIRST_BEAT;
    beat_flags[0] = 4'b1000;
    beat_data[0] = SETTINGS;
    for (int row = 0; row < ROWS; row++) begin
      for (int x = 0; x < WIDTH; x++) begin
        int index;
        index = 1 + row * WIDTH + x;
        beat_edge[index] = FIRST_BEAT + BEAT_SPACING + row * LINE_PERIOD + x * BEAT_SPACING;
        beat_flags[index] = {1'b0, x == WIDTH - 1, x == 0, row == 0 && x == 0};
        beat_data[index] = {20'(37 * index + 5 * row), 20'(101 * index + x)};
      end
    end
  end

  // Checker state
  int errors = 0;
  int reported = 0;
  int next_input = 0;
  int next_output = 0;
  int edge_index = 0;

  // Count an error and report the first few
  task automatic fail(string message);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $display("ERROR: edge %0d: %s", edge_index, message);
      reported++;
    end
  endtask

  // Drive the inputs and check the outputs between edges, for the edge that comes next
  always @(negedge clk) begin
    logic [3:0] seen_flags;

    edge_index++;

    // Drive reset and the inputs
    rst_n <= !(edge_index >= RESET_FIRST && edge_index <= RESET_LAST);
    scan_en <= 1'b0;
    scan_in <= '0;
    gfx_plane_in <= '0;
    vin_valid <= 1'b0;
    vin_data <= '0;
    {vin_config, vin_line_end, vin_line_start, vin_frame_start} <= 4'b0000;
    if (next_input < BEATS && beat_edge[next_input] == edge_index) begin
      vin_valid <= 1'b1;
      vin_data <= beat_data[next_input];
      {vin_config, vin_line_end, vin_line_start, vin_frame_start} <= beat_flags[next_input];
      next_input++;
    end

    // Report progress
    if (edge_index == RESET_FIRST) begin
      $display("edge %0d: rst_n low for %0d cycles", edge_index, RESET_LAST - RESET_FIRST + 1);
    end
    if (edge_index == ACTED) begin
      $display("edge %0d: reset has acted, checking the control outputs", edge_index);
    end
    if (edge_index == FIRST_BEAT) begin
      $display("edge %0d: feeding %0d beats", edge_index, BEATS);
    end
    if (edge_index % PROGRESS_INTERVAL == 0) begin
      $display("edge %0d: %0d of %0d beats out, %0d errors", edge_index, next_output, BEATS, errors);
    end

    // Check the outputs as the edge samples them
    seen_flags = {vout_config, vout_line_end, vout_line_start, vout_frame_start};
    if (edge_index >= ACTED) begin
      if ($isunknown({vout_valid, seen_flags, scan_out})) begin
        fail($sformatf("unknown control output: valid %b, config %b, line_end %b, line_start %b, frame_start %b, scan_out %h",
                       vout_valid, vout_config, vout_line_end, vout_line_start, vout_frame_start, scan_out));
      end else if (edge_index < FIRST_OUTPUT) begin
        if (vout_valid !== 1'b0 || seen_flags !== 4'b0000 || vout_data !== '0) begin
          fail($sformatf("output not idle after reset: valid %b, flags %b, data %h", vout_valid, seen_flags, vout_data));
        end
      end else if (next_output < BEATS && beat_edge[next_output] + LATENCY == edge_index) begin
        if (vout_valid !== 1'b1 || seen_flags !== beat_flags[next_output]) begin
          fail($sformatf("beat %0d expected with flags %b, seen valid %b, flags %b",
                         next_output, beat_flags[next_output], vout_valid, seen_flags));
        end else if (beat_flags[next_output][3] && vout_data !== beat_data[next_output]) begin
          fail($sformatf("configuration beat carries %h, not %h", vout_data, beat_data[next_output]));
        end
        if (next_output == 0) begin
          $display("edge %0d: first beat out", edge_index);
        end
        next_output++;
      end else if (vout_valid !== 1'b0) begin
        fail("unexpected output beat");
      end
    end

    // End the run
    if (edge_index == END_EDGE) begin
      if (next_output != BEATS) begin
        fail($sformatf("%0d of %0d beats came out", next_output, BEATS));
      end
      $display("edge %0d: end, %0d of %0d beats out, %0d errors", edge_index, next_output, BEATS, errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $error("reset check failed");
        $display("BENCH FAIL");
      end
      $finish;
    end
  end

endmodule
