// 256 x 256 single-port SRAM
module sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clk;

  // Clock the macro only in the cycles it is accessed, since its view charges every clock edge
  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

endmodule
