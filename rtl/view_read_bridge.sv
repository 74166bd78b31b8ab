// Line store read path to view synthesis
module view_read_bridge
  import sre_pkg::*;
#(
  parameter int STAGES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // View synthesis side
  input  logic         request_valid,
  input  logic [9:0]   request_word,
  output logic         request_ready,
  output logic         return_valid,
  output logic [127:0] return_left,
  output logic [127:0] return_right,

  // Line store side
  output logic         store_valid,
  output logic [9:0]   store_word,
  input  logic         store_ready,
  input  logic         store_data_valid,
  input  logic [127:0] store_left,
  input  logic [127:0] store_right
);

  // Take at most one request every three cycles. The line store serves its view
  // slot once every three cycles, so the held request always leaves before the next arrives.
  logic [1:0] holdoff;
  logic       request_taken;

  assign request_ready = holdoff == 2'd0;
  assign request_taken = request_valid & request_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (request_taken) begin
      holdoff <= 2'd2;
    end else if (holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end
  end

  // Carry the request across the strip
  logic       arrived_valid;
  logic [9:0] arrived_word;

  signal_pipeline #(
    .WIDTH  (10),
    .STAGES (STAGES)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (request_taken),
    .in_data   (request_word),
    .out_valid (arrived_valid),
    .out_data  (arrived_word)
  );

  // Hold it until the view slot comes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else if (arrived_valid) begin
      store_valid <= 1'b1;
    end else if (store_ready) begin
      store_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived_valid) begin
      store_word <= arrived_word;
    end
  end

  // Carry the words back
  signal_pipeline #(
    .WIDTH  (256),
    .STAGES (STAGES)
  ) u_return (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (store_data_valid),
    .in_data   ({store_right, store_left}),
    .out_valid (return_valid),
    .out_data  ({return_right, return_left})
  );

endmodule
