// Pass schedule
module pass_schedule
  import sre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        line_tick,
  input  logic        tick_real,
  input  logic [14:0] schedule_count,
  input  logic [8:0]  pass_delay,

  output logic        pass_tick,
  output logic        pass_real,
  output logic [14:0] pass_count
);

  localparam logic [14:0] COUNT_LIMIT = '1;

  logic        armed;
  logic        armed_real;
  logic [8:0]  target;
  logic        direct;
  logic        delayed_tick;
  logic [14:0] count;

  // Without a delay the passes take the line tick itself, as in every release before the setting
  assign direct = line_tick & (pass_delay == 9'd0);
  assign delayed_tick = armed & !line_tick & (schedule_count[8:0] == target) & (schedule_count[14:9] == 6'd0);

  assign pass_tick = direct | delayed_tick;
  assign pass_real = direct ? tick_real : armed_real;
  assign pass_count = pass_tick ? 15'd0 : count;

  // Hold a tick until its delay has passed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      armed_real <= 1'b0;
      target <= '0;
    end else if (line_tick) begin
      armed <= pass_delay != 9'd0;
      armed_real <= tick_real;
      target <= pass_delay;
    end else if (delayed_tick) begin
      armed <= 1'b0;
    end
  end

  // Count the pass schedule, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= COUNT_LIMIT;
    end else if (pass_tick) begin
      count <= 15'd1;
    end else if (count != COUNT_LIMIT) begin
      count <= count + 15'd1;
    end
  end

endmodule
