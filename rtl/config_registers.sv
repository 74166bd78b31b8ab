// Configuration registers
module config_registers
  import sre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_valid,
  input  logic [39:0] config_data,
  input  logic        frame_taken,
  output config_t     settings_active
);

  config_t received;
  config_t limited;
  config_t pending;

  // Split the packet
  assign received.baseline         = config_data[7:0];
  assign received.penalty1         = config_data[15:8];
  assign received.penalty2         = config_data[23:16];
  assign received.threshold_luma   = config_data[31:24];
  assign received.threshold_chroma = config_data[39:32];

  // Limit B to 128, P2 to 239 and then P1 to P2
  always_comb begin
    limited = received;
    if (received.baseline > 8'd128) begin
      limited.baseline = 8'd128;
    end
    if (received.penalty2 > 8'd239) begin
      limited.penalty2 = 8'd239;
    end
    if (received.penalty1 > limited.penalty2) begin
      limited.penalty1 = limited.penalty2;
    end
  end

  // Take packets into the pending set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending.baseline         <= 8'd64;
      pending.penalty1         <= 8'd8;
      pending.penalty2         <= 8'd96;
      pending.threshold_luma   <= 8'd16;
      pending.threshold_chroma <= 8'd16;
    end else if (config_valid) begin
      pending <= limited;
    end
  end

  // Activate the pending set at a frame start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_active.baseline         <= 8'd64;
      settings_active.penalty1         <= 8'd8;
      settings_active.penalty2         <= 8'd96;
      settings_active.threshold_luma   <= 8'd16;
      settings_active.threshold_chroma <= 8'd16;
    end else if (frame_taken) begin
      settings_active <= pending;
    end
  end

endmodule
