// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0] gfx_plane_out;
  logic [39:0] vout_data;
  logic vout_valid;
  logic vout_frame_start;
  logic vout_line_start;
  logic vout_line_end;
  logic vout_config;

  stereo_rerender dut (
    .clk(clk),
    .rst_n(rst_n),
    .vin_valid(1'b0),
    .vin_data(40'd0),
    .vin_frame_start(1'b0),
    .vin_line_start(1'b0),
    .vin_line_end(1'b0),
    .vin_config(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .vout_valid(vout_valid),
    .vout_data(vout_data),
    .vout_frame_start(vout_frame_start),
    .vout_line_start(vout_line_start),
    .vout_line_end(vout_line_end),
    .vout_config(vout_config),
    .gfx_plane_in(64'd0),
    .gfx_plane_out(gfx_plane_out)
  );

  // Drive the clock
  always #(PERIOD_NS / 2.0) clk = ~clk;

  int listed_length [CHAINS];
  int listed_inversion [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int errors = 0;

  // Step the pseudo-random pattern of one chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Find the shift delay and inversion at which the output repeats the whole pattern
  function automatic int find_delay(int chain, int cycles, int pattern, output int inversion);
    for (int delay = 1; delay <= cycles - pattern; delay++) begin
      logic polarity;
      bit matched;
      polarity = seen[chain][delay] ^ sent[chain][0];
      matched = !$isunknown(seen[chain][delay]);
      for (int t = delay; matched && t < cycles; t++) begin
        if ($isunknown(seen[chain][t]) || seen[chain][t] !== (sent[chain][t - delay] ^ polarity)) begin
          matched = 0;
        end
      end
      if (matched) begin
        inversion = polarity;
        return delay;
      end
    end
    inversion = 0;
    return -1;
  endfunction

  initial begin
    string list_path;
    int list_file;
    int chain;
    int length;
    int inversion;
    int longest;
    int pattern;
    int cycles;
    logic [31:0] state [CHAINS];

    // Read the chain list
    if (!$value$plusargs("chains=%s", list_path)) begin
      $display("ERROR: no chain list given (+chains=FILE)");
      $fatal(1);
    end
    list_file = $fopen(list_path, "r");
    if (list_file == 0) begin
      $display("ERROR: cannot open the chain list %s", list_path);
      $fatal(1);
    end
    for (int k = 0; k < CHAINS; k++) begin
      listed_length[k] = -1;
    end
    while ($fscanf(list_file, "%d %d %d\n", chain, length, inversion) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        listed_length[chain] = length;
        listed_inversion[chain] = inversion;
      end
    end
    $fclose(list_file);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (listed_length[k] < 1) begin
        $display("ERROR: chain %0d is not in the chain list %s", k, list_path);
        $fatal(1);
      end
      if (listed_length[k] > longest) begin
        longest = listed_length[k];
      end
    end

    // Size the run so that every pattern bit leaves the longest chain, with margin
    pattern = longest + MARGIN;
    cycles = pattern + longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR: chains of %0d flops need %0d cycles, more than %0d", longest, cycles, MAX_CYCLES);
      $fatal(1);
    end
    $display("Shifting %0d pattern bits through %0d chains of up to %0d flops in %0d cycles",
             pattern, CHAINS, longest, cycles);

    // Seed each chain differently, so that crossed chains show
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9e3779b9 * (k + 1);
    end

    // Drive a bit after each rising edge and take the output just before the next one
    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = next_state(state[k]);
        sent[k][t] = (t < pattern) ? state[k][0] : 1'b0;
        scan_in[k] = sent[k][t];
        seen[k][t] = scan_out[k];
      end
      @(negedge clk);
      if (t > 0 && t % 1000 == 0) begin
        $display("cycle %0d of %0d", t, cycles);
      end
    end

    // Compare each chain with the list
    for (int k = 0; k < CHAINS; k++) begin
      length = find_delay(k, cycles, pattern, inversion);
      if (length < 0) begin
        $display("chain %2d: FAIL, the %0d pattern bits never leave scan_out[%0d] (listed %0d flops)",
                 k, pattern, k, listed_length[k]);
        errors++;
      end else if (length != listed_length[k] || inversion != listed_inversion[k]) begin
        $display("chain %2d: FAIL, %0d flops %s, listed %0d flops %s", k,
                 length, inversion ? "inverting" : "not inverting",
                 listed_length[k], listed_inversion[k] ? "inverting" : "not inverting");
        errors++;
      end else begin
        $display("chain %2d: %0d flops, %s, all %0d bits out, as listed", k,
                 length, inversion ? "inverting" : "not inverting", pattern);
      end
    end

    // Report the result
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
