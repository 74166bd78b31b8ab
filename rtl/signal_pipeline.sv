// Valid and data register stages
module signal_pipeline #(
  parameter int WIDTH = 8,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             valid_stage [STAGES + 1];
  logic [WIDTH-1:0] data_stage [STAGES + 1];

  assign valid_stage[0] = in_valid;
  assign data_stage[0] = in_data;

  // Load data only with a valid beat
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_stage[stage] <= 1'b0;
      end else begin
        valid_stage[stage] <= valid_stage[stage - 1];
      end
    end

    always_ff @(posedge clk) begin
      if (valid_stage[stage - 1]) begin
        data_stage[stage] <= data_stage[stage - 1];
      end
    end
  end

  assign out_valid = valid_stage[STAGES];
  assign out_data = data_stage[STAGES];

endmodule
