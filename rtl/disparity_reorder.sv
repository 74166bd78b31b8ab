// Disparity reorder memory
module disparity_reorder
  import sre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        line_tick,
  input  row_tag_t    tag_reverse,
  input  row_tag_t    tag_output,
  input  logic        check_valid,
  input  logic [10:0] check_index,
  input  logic [7:0]  check_disparity,
  input  logic        reorder_rd_valid,
  input  logic [7:0]  reorder_rd_group,
  output logic        reorder_rd_ready,
  output logic        reorder_rd_data_valid,
  output logic [63:0] reorder_rd_data
);

  // Word addressing: an even row stores word g at g, an odd row at K-1-g
  logic [10:0] write_last_pixel;
  logic [10:0] read_last_pixel;
  logic [7:0]  write_group;
  logic [7:0]  write_address;
  logic [7:0]  read_address;

  assign write_last_pixel = tag_reverse.width - 11'd1;
  assign read_last_pixel = tag_output.width - 11'd1;
  assign write_group = check_index[10:3];
  assign write_address = tag_reverse.number[0] ? write_last_pixel[10:3] - write_group : write_group;
  assign read_address = tag_output.number[0] ? read_last_pixel[10:3] - reorder_rd_group : reorder_rd_group;

  // Assemble eight disparities, which arrive in descending order; pixel 8g closes word g
  logic            write_request;
  logic [7:1][7:0] word_lanes;

  assign write_request = check_valid && check_index[2:0] == 3'd0;

  always_ff @(posedge clk) begin
    if (line_tick || write_request)
      word_lanes <= '0;
    else if (check_valid)
      word_lanes[check_index[2:0]] <= check_disparity;
  end

  // Memory port: a write goes first and a read that meets it follows in the next cycle
  logic        read_accept;
  logic        read_pending;
  logic [7:0]  pending_address;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;

  assign reorder_rd_ready = !read_pending;
  assign read_accept = reorder_rd_valid && reorder_rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      read_pending <= 1'b0;
      reorder_rd_data_valid <= 1'b0;
    end else begin
      memory_enable <= write_request || read_pending || read_accept;
      read_pending <= write_request && (read_pending || read_accept);
      reorder_rd_data_valid <= memory_enable && !memory_write;
    end
  end

  always_ff @(posedge clk) begin
    memory_write <= write_request;
    if (write_request) begin
      memory_address <= write_address;
      memory_write_data <= {word_lanes, check_disparity};
    end else begin
      memory_address <= read_pending ? pending_address : read_address;
    end
    if (read_accept)
      pending_address <= read_address;
  end

  sram_256x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (reorder_rd_data)
  );

endmodule
