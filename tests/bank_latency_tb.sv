// Cost store bank latency in the whole design
`timescale 1ns/1ps

module bank_latency_tb;

  localparam int BANKS = 15;
  localparam int WORDS = 256;
  localparam int READ_LATENCY = 4;
  localparam int LOST_AFTER = 16;
  localparam int REPORT_LIMIT = 10;

  // Top bench, with its own stimulus and output checks
  stereo_rerender_tb bench ();

  // Reverse path read port
  wire clock = bench.dut.u_reverse.clk;
  wire reverse_reset_n = bench.dut.u_reverse.rst_n;
  wire launch_valid = bench.dut.u_reverse.rev_rd_valid;
  wire [3:0] launch_bank = bench.dut.u_reverse.rev_rd_bank;
  wire [7:0] launch_address = bench.dut.u_reverse.rev_rd_address;
  wire capture_valid = bench.dut.u_reverse.rev_rd_data_valid;
  wire [255:0] capture_data = bench.dut.u_reverse.rev_rd_data;

  // Forward path write port
  wire store_reset_n = bench.dut.u_cost_store.rst_n;
  wire write_valid = bench.dut.u_forward.fwd_wr_valid;
  wire [3:0] write_bank = bench.dut.u_forward.fwd_wr_bank;
  wire [7:0] write_address = bench.dut.u_forward.fwd_wr_address;
  wire [255:0] write_data = bench.dut.u_forward.fwd_wr_data;

  // Words written so far, to compare each captured word with
  logic [255:0] written [BANKS][WORDS];
  bit known [BANKS][WORDS];

  // Reads in flight, oldest first
  typedef struct {
    int launch_edge;
    int bank;
    int address;
    bit compare;
    logic [255:0] word;
  } read_t;
  read_t in_flight [$];

  // Results by bank
  int reads [BANKS];
  int latency_low [BANKS];
  int latency_high [BANKS];
  int wrong_words [BANKS];
  int lost [BANKS];
  int uncompared = 0;
  int dropped = 0;
  int stray_captures = 0;
  int port_errors = 0;
  int reported = 0;
  bit first_read = 1'b0;

  task automatic report(string message);
    if (reported < REPORT_LIMIT) begin
      $display("ERROR: %s", message);
      reported++;
    end
  endtask

  // Clear the counts
  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      reads[bank] = 0;
      latency_low[bank] = 0;
      latency_high[bank] = 0;
      wrong_words[bank] = 0;
      lost[bank] = 0;
      for (int address = 0; address < WORDS; address++) begin
        known[bank][address] = 1'b0;
      end
    end
  end

  // Sample in mid-cycle, away from the edges. Edge e is the bench's cycle e: a launch seen in the
  // cycle after edge e left the reverse path at edge e, and data seen valid in the cycle after
  // edge e is captured by the reverse path at edge e+1.
  always @(negedge clock) begin
    int edge_now;
    int latency;
    read_t read;

    edge_now = bench.monitor_cycle - 1;

    // Capture the data of the oldest read
    if (store_reset_n === 1'b1 && reverse_reset_n === 1'b1) begin
      if (capture_valid === 1'b1) begin
        if (in_flight.size() == 0) begin
          stray_captures++;
          report($sformatf("cycle %0d: data valid at the reverse path without a read in flight", edge_now));
        end else begin
          read = in_flight.pop_front();
          latency = edge_now + 1 - read.launch_edge;
          reads[read.bank]++;
          if (reads[read.bank] == 1 || latency < latency_low[read.bank]) begin
            latency_low[read.bank] = latency;
          end
          if (reads[read.bank] == 1 || latency > latency_high[read.bank]) begin
            latency_high[read.bank] = latency;
          end
          if (!read.compare) begin
            uncompared++;
          end else if (capture_data !== read.word) begin
            wrong_words[read.bank]++;
            report($sformatf("cycle %0d: bank %0d address %0d launched at cycle %0d captured another word",
                             edge_now + 1, read.bank, read.address, read.launch_edge));
          end
        end
      end else if (capture_valid !== 1'b0) begin
        port_errors++;
        report($sformatf("cycle %0d: rev_rd_data_valid is %b", edge_now, capture_valid));
      end
    end else if (in_flight.size() != 0) begin
      // Reads in flight die with a reset
      dropped += in_flight.size();
      in_flight.delete();
    end

    // Give up on reads that were never captured
    while (in_flight.size() != 0 && edge_now - in_flight[0].launch_edge >= LOST_AFTER) begin
      read = in_flight.pop_front();
      lost[read.bank]++;
      report($sformatf("bank %0d address %0d launched at cycle %0d was never captured",
                       read.bank, read.address, read.launch_edge));
    end

    // Take a new read with the word it must return
    if (reverse_reset_n === 1'b1) begin
      if (launch_valid === 1'b1) begin
        if ($isunknown({launch_bank, launch_address}) || launch_bank >= BANKS) begin
          port_errors++;
          report($sformatf("cycle %0d: read launched with bank %0d address %0d", edge_now, launch_bank, launch_address));
        end else begin
          read.launch_edge = edge_now;
          read.bank = int'(launch_bank);
          read.address = int'(launch_address);
          read.compare = known[launch_bank][launch_address];
          read.word = written[launch_bank][launch_address];
          in_flight.push_back(read);
          if (!first_read) begin
            $display("cycle %0d: first cost store read, bank %0d", edge_now, launch_bank);
            first_read = 1'b1;
          end
        end
      end else if (launch_valid !== 1'b0) begin
        port_errors++;
        report($sformatf("cycle %0d: rev_rd_valid is %b", edge_now, launch_valid));
      end
    end

    // Record writes after reads, since a read comes before a write to its location
    if (write_valid === 1'b1 && !$isunknown({write_bank, write_address}) && write_bank < BANKS) begin
      written[write_bank][write_address] = write_data;
      known[write_bank][write_address] = 1'b1;
    end
  end

  // Report by bank once the top bench ends
  final begin
    int failures;
    int bench_passed;
    int total;
    int slowest;
    int fastest;

    failures = 0;
    total = 0;
    fastest = -1;
    slowest = -1;
    for (int bank = 0; bank < BANKS; bank++) begin
      total += reads[bank];
      if (reads[bank] == 0 && lost[bank] == 0) begin
        $display("bank %2d: never read", bank);
      end else if (reads[bank] == 0) begin
        $display("bank %2d: no read captured, %0d lost", bank, lost[bank]);
      end else if (latency_low[bank] == latency_high[bank]) begin
        $display("bank %2d: latency %0d cycles, %0d reads", bank, latency_low[bank], reads[bank]);
      end else begin
        $display("bank %2d: latency %0d to %0d cycles, %0d reads", bank, latency_low[bank], latency_high[bank],
                 reads[bank]);
      end
      if (reads[bank] != 0) begin
        if (fastest < 0 || latency_low[bank] < fastest) fastest = latency_low[bank];
        if (slowest < 0 || latency_high[bank] > slowest) slowest = latency_high[bank];
      end
    end
    $display("reads: %0d captured, %0d compared with the word written, %0d in flight at the end",
             total, total - uncompared, in_flight.size());

    // Judge the banks
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reads[bank] == 0 && lost[bank] == 0) begin
        $display("FAIL: bank %0d was never read", bank);
        failures++;
      end
      if (reads[bank] != 0 && (latency_low[bank] != READ_LATENCY || latency_high[bank] != READ_LATENCY)) begin
        if (latency_low[bank] == latency_high[bank]) begin
          $display("FAIL: bank %0d reads take %0d cycles, not %0d", bank, latency_low[bank], READ_LATENCY);
        end else begin
          $display("FAIL: bank %0d reads take %0d to %0d cycles, not %0d", bank, latency_low[bank],
                   latency_high[bank], READ_LATENCY);
        end
        failures++;
      end
      if (wrong_words[bank] != 0) begin
        $display("FAIL: bank %0d captured another word than the one read in %0d of %0d reads", bank,
                 wrong_words[bank], reads[bank]);
        failures++;
      end
      if (lost[bank] != 0) begin
        $display("FAIL: bank %0d had %0d reads that were never captured", bank, lost[bank]);
        failures++;
      end
    end
    if (fastest != slowest) begin
      $display("FAIL: the banks differ, reads take %0d to %0d cycles", fastest, slowest);
      failures++;
    end
    if (stray_captures != 0 || port_errors != 0) begin
      $display("FAIL: %0d captures without a read, %0d unknown or out-of-range port values", stray_captures,
               port_errors);
      failures++;
    end
    if (in_flight.size() != 0) begin
      $display("FAIL: %0d reads still in flight when the bench ended", in_flight.size());
      failures++;
    end
    if (dropped != 0) begin
      $display("%0d reads in flight were dropped by a reset", dropped);
    end

    // Take the top bench's own verdict on every beat
    bench_passed = bench.finished && bench.load_problem == "" && bench.monitor_cycle == bench.end_cycle + 1
                   && bench.errors == 0 && bench.expected_beats > 0 && bench.beats_seen == bench.expected_beats;
    if (bench_passed && bench.latency_constant) begin
      $display("end-to-end latency %0d cycles on all %0d beats, top bench passed", bench.latency_first,
               bench.beats_seen);
    end else begin
      $display("FAIL: the top bench did not pass, %0d errors, %0d of %0d beats seen", bench.errors,
               bench.beats_seen, bench.expected_beats);
      failures++;
    end

    if (failures != 0) begin
      $error("%0d bank latency failures", failures);
      $display("BANK LATENCY FAIL");
    end else begin
      $display("BANK LATENCY PASS");
    end
  end

endmodule
