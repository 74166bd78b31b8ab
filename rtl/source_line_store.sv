// Source line store
module source_line_store
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         line_tick,
  input  logic         tick_real,
  input  row_tag_t     tag_write,

  input  logic         pixel_valid,
  input  logic [10:0]  pixel_index,
  input  logic [19:0]  pixel_left,
  input  logic [19:0]  pixel_right,
  input  logic [1:0]   pixel_gap,
  input  logic         pixel_last,

  output logic [8:0]   words_done,

  input  logic         census_rd_valid,
  input  logic [9:0]   census_rd_word,
  output logic         census_rd_ready,
  output logic         census_rd_data_valid,
  output logic [127:0] census_rd_left,
  output logic [127:0] census_rd_right,

  input  logic         view_rd_valid,
  input  logic [9:0]   view_rd_word,
  output logic         view_rd_ready,
  output logic         view_rd_data_valid,
  output logic [127:0] view_rd_left,
  output logic [127:0] view_rd_right
);

  localparam int SLOTS = 6;

  // Word assembly
  logic [2:0]  slot_count;
  logic [2:0]  slot;
  logic        word_complete;
  logic [19:0] field_left [SLOTS];
  logic [19:0] field_right [SLOTS];
  logic [1:0]  field_gap [SLOTS];
  logic [127:0] write_left;
  logic [127:0] write_right;

  // Write tracking
  logic        write_pending;
  logic        flush_pending;
  logic        flush_data;
  logic [9:0]  flush_word;
  logic [19:0] flush_left;
  logic [19:0] flush_right;
  logic [1:0]  flush_gap;
  logic        flush_clk;
  logic [4:0]  done_delay;
  logic [3:0]  write_high;
  logic [9:0]  write_word;

  // Access slots: write, census read, view read
  logic [2:0]  phase;
  logic        write_now;
  logic        census_now;
  logic        view_now;
  logic        access_now;
  logic [9:0]  access_word;

  // Macro inputs and read pipeline
  logic [3:0]   mem_enable;
  logic         mem_write;
  logic [7:0]   mem_address;
  logic [127:0] mem_read [8];
  logic         census_issued;
  logic         view_issued;
  logic [1:0]   macro_issued;
  logic         census_access;
  logic         view_access;
  logic [1:0]   macro_access;
  logic [127:0] read_left;
  logic [127:0] read_right;

  // Place each beat in its slot, restarting at beat 0
  assign slot = (pixel_index == 11'd0) ? 3'd0 : slot_count;
  assign word_complete = pixel_valid & ((slot == 3'(SLOTS - 1)) | pixel_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= 3'd0;
    end else if (word_complete) begin
      slot_count <= 3'd0;
    end else if (pixel_valid) begin
      slot_count <= slot + 3'd1;
    end else if (line_tick) begin
      slot_count <= 3'd0;
    end
  end

  // A row that ends at a tick without a line end still owes its last part word. The line start
  // that brings the tick overwrites slot 0 in the same edge, so slot 0 is kept aside for that write.
  clock_gate u_flush_gate (
    .clk       (clk),
    .enable    (line_tick | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    flush_left <= field_left[0];
    flush_right <= field_right[0];
    flush_gap <= field_gap[0];
    flush_word <= write_word;
  end

  // Gate each slot field on its own beat
  for (genvar i = 0; i < SLOTS; i++) begin : g_field
    logic field_enable;
    logic field_clk;
    logic [19:0] left;
    logic [19:0] right;
    logic [1:0] gap;

    assign field_enable = (pixel_valid & (slot == 3'(i))) | ~rst_n;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (field_enable),
      .scan_en   (scan_en),
      .gated_clk (field_clk)
    );

    always_ff @(posedge field_clk) begin
      left <= pixel_left;
      right <= pixel_right;
      gap <= pixel_gap;
    end

    assign field_left[i] = left;
    assign field_right[i] = right;
    assign field_gap[i] = gap;
  end

  // Left word carries the gap codes of beats 0-3, right word those of beats 4-5
  assign write_left = {field_gap[3], field_gap[2], field_gap[1], flush_data ? flush_gap : field_gap[0],
                       field_left[5], field_left[4], field_left[3],
                       field_left[2], field_left[1], flush_data ? flush_left : field_left[0]};
  assign write_right = {4'd0, field_gap[5], field_gap[4],
                        field_right[5], field_right[4], field_right[3],
                        field_right[2], field_right[1], flush_data ? flush_right : field_right[0]};

  // Rotate the access slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'b001;
    end else begin
      phase <= {phase[1:0], phase[2]};
    end
  end

  assign census_rd_ready = phase[1];
  assign view_rd_ready = phase[2];

  // Row start is 320 x number mod 1,024, which is 64 x (5 x number mod 16)
  assign write_high = tag_write.number + {tag_write.number[1:0], 2'd0} + {1'b0, words_done[8:6]};
  assign write_word = {write_high, words_done[5:0]};

  // Pick the request of this slot
  assign write_now = phase[0] & (write_pending | flush_pending);
  assign census_now = phase[1] & census_rd_valid;
  assign view_now = phase[2] & view_rd_valid;
  assign access_now = write_now | census_now | view_now;

  always_comb begin
    access_word = flush_pending ? flush_word : write_word;
    if (phase[1]) begin
      access_word = census_rd_word;
    end
    if (phase[2]) begin
      access_word = view_rd_word;
    end
  end

  // Hold a finished word until its slot comes, a flushed part word first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (word_complete) begin
      write_pending <= 1'b1;
    end else if (write_now && !flush_pending) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      flush_data <= 1'b0;
    end else begin
      if (line_tick && slot_count != 3'd0) begin
        flush_pending <= 1'b1;
      end else if (write_now) begin
        flush_pending <= 1'b0;
      end
      flush_data <= write_now & flush_pending;
    end
  end

  // Count a word as done six cycles after its last beat, when it is in the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_delay <= '0;
      words_done <= '0;
    end else begin
      done_delay <= {done_delay[3:0], word_complete};
      if (line_tick & tick_real) begin
        words_done <= '0;
      end else if (done_delay[4]) begin
        words_done <= words_done + 9'd1;
      end
    end
  end

  // Register the macro inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_enable <= '0;
      mem_write <= 1'b0;
      census_issued <= 1'b0;
      view_issued <= 1'b0;
    end else begin
      mem_enable <= access_now ? 4'(1 << access_word[9:8]) : 4'd0;
      mem_write <= write_now;
      census_issued <= census_now;
      view_issued <= view_now;
    end
  end

  always_ff @(posedge clk) begin
    mem_address <= access_word[7:0];
    macro_issued <= access_word[9:8];
  end

  // Macros 0-3 hold the left eye, 4-7 the right eye
  for (genvar k = 0; k < 8; k++) begin : g_macro
    sram_256x128 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (mem_enable[k % 4]),
      .write      (mem_write),
      .address    (mem_address),
      .write_data ((k < 4) ? write_left : write_right),
      .read_data  (mem_read[k])
    );
  end

  // Follow the read through the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      census_access <= 1'b0;
      view_access <= 1'b0;
      census_rd_data_valid <= 1'b0;
      view_rd_data_valid <= 1'b0;
    end else begin
      census_access <= census_issued;
      view_access <= view_issued;
      census_rd_data_valid <= census_access;
      view_rd_data_valid <= view_access;
    end
  end

  // Register the read word of the addressed macro, only in the cycle a read comes out
  always_ff @(posedge clk) begin
    macro_access <= macro_issued;
  end

  always_ff @(posedge clk) begin
    if (census_access || view_access) begin
      read_left <= mem_read[{1'b0, macro_access}];
      read_right <= mem_read[{1'b1, macro_access}];
    end
  end

  // Both ports share the read register, told apart by their valid
  assign census_rd_left = read_left;
  assign census_rd_right = read_right;
  assign view_rd_left = read_left;
  assign view_rd_right = read_right;

endmodule
