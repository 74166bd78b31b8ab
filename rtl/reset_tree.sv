// Reset distribution tree
module reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic input_rst_n,
  output logic front_rst_n,
  output logic core_rst_n,
  output logic back_rst_n
);

  logic edge_rst_n;
  logic west_rst_n;
  logic east_rst_n;

  // Register the port at the west edge
  always_ff @(posedge clk) begin
    edge_rst_n <= rst_n;
  end

  // Branch towards both ends of the strip
  always_ff @(posedge clk) begin
    west_rst_n <= edge_rst_n;
    east_rst_n <= edge_rst_n;
  end

  // Leaves, all at depth three
  always_ff @(posedge clk) begin
    input_rst_n <= west_rst_n;
    front_rst_n <= west_rst_n;
    core_rst_n  <= east_rst_n;
    back_rst_n  <= east_rst_n;
  end

endmodule
