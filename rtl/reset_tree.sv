// Reset distribution tree
module reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic input_rst_n,
  output logic line_store_rst_n,
  output logic census_rst_n,
  output logic forward_rst_n,
  output logic cost_store_rst_n,
  output logic reverse_rst_n,
  output logic check_rst_n,
  output logic reorder_rst_n,
  output logic view_rst_n,
  output logic synthesis_rst_n,
  output logic output_rst_n
);

  logic edge_rst_n;
  logic west_rst_n;
  logic core_rst_n;
  logic east_rst_n;

  // Register the port at the west edge
  always_ff @(posedge clk) begin
    edge_rst_n <= rst_n;
  end

  // Branch to the three regions of the strip
  always_ff @(posedge clk) begin
    west_rst_n <= edge_rst_n;
    core_rst_n <= edge_rst_n;
    east_rst_n <= edge_rst_n;
  end

  // Leaves, one a unit, all at depth three
  always_ff @(posedge clk) begin
    input_rst_n <= west_rst_n;
    line_store_rst_n <= west_rst_n;
    census_rst_n <= west_rst_n;
    forward_rst_n <= core_rst_n;
    cost_store_rst_n <= core_rst_n;
    reverse_rst_n <= core_rst_n;
    check_rst_n <= core_rst_n;
    reorder_rst_n <= east_rst_n;
    view_rst_n <= east_rst_n;
    synthesis_rst_n <= east_rst_n;
    output_rst_n <= east_rst_n;
  end

endmodule
