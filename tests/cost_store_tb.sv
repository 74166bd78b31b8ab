// Cost store testbench
`timescale 1ns/1ps

module cost_store_tb;

  localparam int BANKS = 15;
  localparam int PER_BANK = 6;
  localparam int LOCATIONS = BANKS * PER_BANK;
  localparam int STEPS = LOCATIONS / 2;
  localparam int READ_LATENCY = 4;
  localparam int RESET_CYCLES = 8;
  localparam int REPORT_LIMIT = 10;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fwd_wr_valid = 1'b0;
  logic [3:0] fwd_wr_bank = '0;
  logic [7:0] fwd_wr_address = '0;
  logic [255:0] fwd_wr_data = '0;
  logic rev_rd_valid = 1'b0;
  logic [3:0] rev_rd_bank = '0;
  logic [7:0] rev_rd_address = '0;
  logic [255:0] rev_rd_data;
  logic rev_rd_data_valid;

  cost_store dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .fwd_wr_valid      (fwd_wr_valid),
    .fwd_wr_bank       (fwd_wr_bank),
    .fwd_wr_address    (fwd_wr_address),
    .fwd_wr_data       (fwd_wr_data),
    .rev_rd_valid      (rev_rd_valid),
    .rev_rd_bank       (rev_rd_bank),
    .rev_rd_address    (rev_rd_address),
    .rev_rd_data       (rev_rd_data),
    .rev_rd_data_valid (rev_rd_data_valid)
  );

  // Drive the clock, 909 ps unless +period_ns sets it
  initial begin
    real period_ns;
    int period_ps;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // Test locations and contents
  logic [3:0] location_bank [LOCATIONS];
  logic [7:0] location_address [LOCATIONS];
  logic [255:0] contents [BANKS][256];

  // Make the data word of a location for one write generation
  function automatic logic [255:0] pattern(logic [3:0] bank, logic [7:0] address, logic [3:0] generation);
    logic [255:0] word;
    logic [31:0] part;

    for (int i = 0; i < 8; i++) begin
      part = {generation, bank, address, 4'(i), 12'h5a3};
      part = part * 32'h9e37_79b1;
      part = part ^ (part >> 15);
      part = part * 32'h85eb_ca6b;
      part = part ^ (part >> 13);
      word[32 * i +: 32] = part;
    end
    return word;
  endfunction

  // Pick six addresses per bank: the first and last word pairs and one pair in the middle
  initial begin
    int index;
    int pair;

    for (int bank = 0; bank < BANKS; bank++) begin
      pair = 10 + 8 * bank;
      for (int k = 0; k < PER_BANK; k++) begin
        index = bank * PER_BANK + k;
        location_bank[index] = 4'(bank);
        case (k)
          0: location_address[index] = 8'd0;
          1: location_address[index] = 8'd1;
          2: location_address[index] = 8'(2 * pair);
          3: location_address[index] = 8'(2 * pair + 1);
          4: location_address[index] = 8'd254;
          default: location_address[index] = 8'd255;
        endcase
      end
    end
  end

  // Step plan
  localparam int FIRST_STEP_CYCLE = 8;
  localparam int PHASE_CYCLES = 8 * STEPS;
  localparam int END_CYCLE = FIRST_STEP_CYCLE + 3 * PHASE_CYCLES + 16;

  int drive_cycle = -RESET_CYCLES;
  int monitor_cycle = -RESET_CYCLES;
  int errors = 0;
  int reported = 0;
  int old_data_reads = 0;

  // Pending reads, in launch order
  int pending_cycle [$];
  int pending_bank [$];
  bit pending_before_write [$];
  logic [255:0] pending_data [$];
  int latency_low [BANKS];
  int latency_high [BANKS];
  int reads_checked [BANKS];

  // Count an error and report the first few
  task automatic fail(string message);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $display("ERROR: %s", message);
      reported++;
    end
  endtask

  // Map a step to its two locations
  function automatic int step_location(int phase, int step, int slot);
    int index;

    index = 2 * step + slot;
    if (phase == 2) begin
      // Pair locations of different banks
      return (index % BANKS) * PER_BANK + index / BANKS;
    end
    return index;
  endfunction

  // Drive the requests of each cycle after the edge before it
  always @(posedge clk) begin
    int offset;
    int phase;
    int step;
    int step_cycle;
    int index;

    drive_cycle++;
    fwd_wr_valid <= 1'b0;
    rev_rd_valid <= 1'b0;
    fwd_wr_bank <= '0;
    fwd_wr_address <= '0;
    fwd_wr_data <= '0;
    rev_rd_bank <= '0;
    rev_rd_address <= '0;
    rst_n <= drive_cycle >= 0;

    // Fill, then read and overwrite in one step, then read back
    if (drive_cycle >= FIRST_STEP_CYCLE) begin
      offset = drive_cycle - FIRST_STEP_CYCLE;
      phase = offset / PHASE_CYCLES;
      step = (offset % PHASE_CYCLES) / 8;
      step_cycle = offset % 8;
      if (offset == 0) begin
        $display("cycle %0d: fill %0d locations", drive_cycle, LOCATIONS);
      end
      if (offset == PHASE_CYCLES) begin
        $display("cycle %0d: read each location, then overwrite it in the same step", drive_cycle);
      end
      if (offset == 2 * PHASE_CYCLES) begin
        $display("cycle %0d: read back", drive_cycle);
      end

      // Read in step cycles 0 and 1
      if ((phase == 1 || phase == 2) && step_cycle < 2) begin
        index = step_location(phase, step, step_cycle);
        rev_rd_valid <= 1'b1;
        rev_rd_bank <= location_bank[index];
        rev_rd_address <= location_address[index];
      end

      // Write in step cycles 4 and 5
      if ((phase == 0 || phase == 1) && (step_cycle == 4 || step_cycle == 5)) begin
        index = step_location(phase, step, step_cycle - 4);
        fwd_wr_valid <= 1'b1;
        fwd_wr_bank <= location_bank[index];
        fwd_wr_address <= location_address[index];
        fwd_wr_data <= pattern(location_bank[index], location_address[index], 4'(phase + 1));
      end
    end
  end

  // Check each cycle at the edge that ends it
  always @(posedge clk) begin
    int cycle;
    int launched;
    int bank;
    bit before_write;
    bit all_four;

    cycle = monitor_cycle;
    monitor_cycle++;

    if (cycle >= 0) begin
      // Record each read launch with the data it must return. The launch counts from the edge that loaded
      // rev_rd_valid, one before this one, and the capture at the edge that samples the data, as in the reverse path.
      if (rev_rd_valid) begin
        pending_cycle.push_back(cycle - 1);
        pending_bank.push_back(int'(rev_rd_bank));
        pending_data.push_back(contents[rev_rd_bank][rev_rd_address]);
        pending_before_write.push_back(cycle >= FIRST_STEP_CYCLE + PHASE_CYCLES
                                       && cycle < FIRST_STEP_CYCLE + 2 * PHASE_CYCLES);
      end

      // Track the written contents
      if (fwd_wr_valid) begin
        contents[fwd_wr_bank][fwd_wr_address] = fwd_wr_data;
      end

      // Match returning data to the oldest launch
      if (rev_rd_data_valid === 1'b1) begin
        if (pending_cycle.size() == 0) begin
          fail($sformatf("cycle %0d: read data with no read launched", cycle));
        end else begin
          launched = pending_cycle.pop_front();
          bank = pending_bank.pop_front();
          before_write = pending_before_write.pop_front();
          if (reads_checked[bank] == 0 || cycle - launched < latency_low[bank]) begin
            latency_low[bank] = cycle - launched;
          end
          if (reads_checked[bank] == 0 || cycle - launched > latency_high[bank]) begin
            latency_high[bank] = cycle - launched;
          end
          reads_checked[bank]++;
          if (rev_rd_data !== pending_data.pop_front()) begin
            fail($sformatf("cycle %0d: bank %0d read launched in cycle %0d returned wrong data",
                           cycle, bank, launched));
          end else if (before_write) begin
            old_data_reads++;
          end
        end
      end else if (rev_rd_data_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: rev_rd_data_valid is unknown", cycle));
      end

      // Drop a read that has waited too long
      if (pending_cycle.size() > 0 && cycle - pending_cycle[0] > 2 * READ_LATENCY) begin
        fail($sformatf("cycle %0d: bank %0d read launched in cycle %0d never returned",
                       cycle, pending_bank[0], pending_cycle[0]));
        void'(pending_cycle.pop_front());
        void'(pending_bank.pop_front());
        void'(pending_before_write.pop_front());
        void'(pending_data.pop_front());
      end
    end

    // Report each bank and end
    if (cycle == END_CYCLE) begin
      all_four = 1'b1;
      for (int k = 0; k < BANKS; k++) begin
        if (reads_checked[k] != 2 * PER_BANK) begin
          fail($sformatf("bank %0d returned %0d reads, not %0d", k, reads_checked[k], 2 * PER_BANK));
          all_four = 1'b0;
        end else if (latency_low[k] != READ_LATENCY || latency_high[k] != READ_LATENCY) begin
          fail($sformatf("bank %0d read latency %0d to %0d cycles, not %0d",
                         k, latency_low[k], latency_high[k], READ_LATENCY));
          all_four = 1'b0;
        end else begin
          $display("bank %0d read latency %0d cycles", k, latency_low[k]);
        end
      end
      $display("%0d of %0d reads before a write to the same location in the same step returned the old data",
               old_data_reads, LOCATIONS);
      if (old_data_reads != LOCATIONS) begin
        fail("a read before a write in the same step did not return the old data");
      end
      $display("cycle %0d: end, %0d errors", cycle, errors);
      if (errors == 0 && all_four) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  end

  // Clear the latency records
  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      reads_checked[bank] = 0;
      latency_low[bank] = 0;
      latency_high[bank] = 0;
    end
  end

endmodule
