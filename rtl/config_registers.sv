// Configuration registers
module config_registers
  import sre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_valid,
  input  logic        config_schedule,
  input  logic [39:0] config_data,
  input  logic        frame_taken,
  output config_t     settings_active,
  output schedule_t   schedule_active,
  output schedule_t   schedule_next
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
    end else if (config_valid && !config_schedule) begin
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

  // Schedule packet fields, registered before they are limited
  logic        schedule_taken;
  logic [14:0] period_raw;
  logic [8:0]  delay_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_taken <= 1'b0;
    end else begin
      schedule_taken <= config_valid & config_schedule;
    end
  end

  always_ff @(posedge clk) begin
    if (config_valid && config_schedule) begin
      period_raw <= config_data[14:0];
      delay_raw <= config_data[24:16];
    end
  end

  // Limit L to 16,300 and up, then E to min(296, L - 16,300)
  logic [14:0] period;
  logic [14:0] delay_room;
  logic [8:0]  delay_limit;
  logic [8:0]  delay;
  schedule_t   schedule_limited;
  schedule_t   schedule_pending;

  assign period = (period_raw < 15'(PERIOD_MIN)) ? 15'(PERIOD_MIN) : period_raw;
  assign delay_room = period - 15'(DELAY_SPAN);
  assign delay_limit = (delay_room < 15'(DELAY_MAX)) ? delay_room[8:0] : 9'(DELAY_MAX);
  assign delay = (delay_raw > delay_limit) ? delay_limit : delay_raw;

  always_comb begin
    schedule_limited.period_last = period - 15'd1;
    schedule_limited.pass_delay = delay;
    schedule_limited.latency_extra = 16'({1'b0, period, 1'b0} + {2'b0, period} - 17'(3 * PERIOD_MIN));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_pending <= SCHEDULE_RESET;
    end else if (schedule_taken) begin
      schedule_pending <= schedule_limited;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_active <= SCHEDULE_RESET;
    end else if (frame_taken) begin
      schedule_active <= schedule_pending;
    end
  end

  // A frame-start beat already follows the setting that it activates
  assign schedule_next = frame_taken ? schedule_pending : schedule_active;

endmodule
