// One view's disparity map
module view_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        step,
  input  logic        pixel_valid,
  input  logic [7:0]  pixel_disparity,
  input  logic        pixel_filled,
  input  logic [5:0]  pixel_shift,
  input  logic        emit,
  output logic [7:0]  map_disparity,
  output logic [1:0]  map_kind
);

  localparam logic [1:0] KIND_HOLE = 2'd2;

  // Decode a thermometer, bit i set when i >= value
  function automatic logic [63:0] at_or_above(input logic [5:0] value);
    logic [7:0] high_above;
    logic [7:0] high_equal;
    logic [7:0] low_at_or_above;
    for (int part = 0; part < 8; part++) begin
      high_above[part] = 3'(part) > value[5:3];
      high_equal[part] = 3'(part) == value[5:3];
      low_at_or_above[part] = 3'(part) >= value[2:0];
    end
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      at_or_above[bit_index] = high_above[bit_index / 8] || (high_equal[bit_index / 8] && low_at_or_above[bit_index % 8]);
    end
  endfunction

  // Window of positions x-63 .. x-1 before the step of pixel x
  // Odd offsets hold their entry inverted. Each shift then takes the neighbour's inverted
  // flip-flop output as it is, which saves one inverter per bit in a library whose flip-flops
  // have an inverted output only.
  logic       window_clk;
  logic [7:0] window_disparity [63];
  logic       window_filled [63];
  logic       window_hole [63];

  // Frontier F as the offset F - x + 64, which stays within 0 .. 63 while pixels arrive
  logic signed [6:0] frontier;

  logic [5:0]  landing;
  logic        frontier_moves;
  logic [63:0] from_frontier;
  logic [63:0] to_landing;
  logic [63:0] at_landing;
  logic [63:0] entry_write;
  logic [7:0]  entry_disparity [64];
  logic        entry_filled [64];
  logic        entry_hole [64];
  logic        unassigned;

  // Find the offsets of the landing position p = x - s and of the range F+1 .. p-1
  assign landing = ~pixel_shift;
  assign frontier_moves = pixel_valid && frontier[5:0] <= landing;
  assign from_frontier = at_or_above(frontier[5:0]);
  assign to_landing = ~(at_or_above(landing) << 1);
  assign at_landing = to_landing & ~(to_landing >> 1);

  // Write the holes F+1 .. p-1 and the landed position p
  // A later pixel that lands on an assigned position always has the larger disparity, because
  // s grows with the disparity and p(x1) = p(x2) with x1 < x2 needs s(x2) > s(x1). The landed
  // write therefore needs no compare with the entry it replaces. The range is empty when
  // p <= F. A pixel with p < 0 writes an entry of a negative position, which is never emitted.
  assign entry_write = {64{pixel_valid}} & to_landing & (from_frontier | at_landing);

  always_comb begin
    for (int offset = 0; offset < 63; offset++) begin
      entry_disparity[offset] = entry_write[offset] ? pixel_disparity : window_disparity[offset] ^ {8{offset[0]}};
      entry_filled[offset] = entry_write[offset] ? pixel_filled : window_filled[offset] ^ offset[0];
      entry_hole[offset] = entry_write[offset] ? !at_landing[offset] : window_hole[offset] ^ offset[0];
    end
    entry_disparity[63] = pixel_disparity;
    entry_filled[63] = pixel_filled;
    entry_hole[63] = 1'b0;
  end

  // Gate the window on steps
  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (step || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // Shift the window by one position
  always_ff @(posedge window_clk) begin
    for (int offset = 0; offset < 63; offset++) begin
      window_disparity[offset] <= entry_disparity[offset + 1] ^ {8{offset[0]}};
      window_filled[offset] <= entry_filled[offset + 1] ^ offset[0];
      window_hole[offset] <= entry_hole[offset + 1] ^ offset[0];
    end
  end

  // Track the frontier
  always_ff @(posedge clk) begin
    if (restart) begin
      frontier <= 7'sd63;
    end else if (step) begin
      if (frontier_moves) begin
        frontier <= {1'b0, landing};
      end else begin
        frontier <= frontier - 7'sd1;
      end
    end
  end

  // Emit position x-63
  // Past the frontier at the end of the row, the hole repeats the disparity of the last
  // position emitted, which is position F, or the restart value 0 when F is -1.
  assign unassigned = !pixel_valid && frontier <= 7'sd0;

  always_ff @(posedge clk) begin
    if (restart) begin
      map_disparity <= 8'd0;
    end else if (emit) begin
      if (unassigned || entry_hole[0]) begin
        map_kind <= KIND_HOLE;
      end else begin
        map_kind <= {1'b0, entry_filled[0]};
      end
      if (!unassigned) begin
        map_disparity <= entry_disparity[0];
      end
    end
  end

endmodule
