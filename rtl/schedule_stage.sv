// Schedule and row tag copy
module schedule_stage
  import sre_pkg::*;
#(
  parameter int STAGES = SCHEDULE_STAGES
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        line_tick_in,
  input  logic        tick_real_in,
  input  logic [14:0] schedule_count_in,
  input  row_tag_t    tag_census_in,
  input  row_tag_t    tag_reverse_in,
  input  row_tag_t    tag_output_in,

  output logic        line_tick,
  output logic        tick_real,
  output logic [14:0] schedule_count,
  output row_tag_t    tag_census,
  output row_tag_t    tag_reverse,
  output row_tag_t    tag_output
);

  logic        tick_stage [STAGES + 1];
  logic        real_stage [STAGES + 1];
  logic [14:0] count_stage [STAGES + 1];
  row_tag_t    census_stage [STAGES + 1];
  row_tag_t    reverse_stage [STAGES + 1];
  row_tag_t    output_stage [STAGES + 1];

  assign tick_stage[0] = line_tick_in;
  assign real_stage[0] = tick_real_in;
  assign count_stage[0] = schedule_count_in;
  assign census_stage[0] = tag_census_in;
  assign reverse_stage[0] = tag_reverse_in;
  assign output_stage[0] = tag_output_in;

  // Delay every field by the same number of cycles
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tick_stage[stage] <= 1'b0;
      end else begin
        tick_stage[stage] <= tick_stage[stage - 1];
      end
    end

    always_ff @(posedge clk) begin
      real_stage[stage] <= real_stage[stage - 1];
      count_stage[stage] <= count_stage[stage - 1];
      census_stage[stage] <= census_stage[stage - 1];
      reverse_stage[stage] <= reverse_stage[stage - 1];
      output_stage[stage] <= output_stage[stage - 1];
    end
  end

  assign line_tick = tick_stage[STAGES];
  assign tick_real = real_stage[STAGES];
  assign schedule_count = count_stage[STAGES];
  assign tag_census = census_stage[STAGES];
  assign tag_reverse = reverse_stage[STAGES];
  assign tag_output = output_stage[STAGES];

endmodule
