// Shared types and constants
package sre_pkg;

  // Schedule
  localparam int STEP_CYCLES = 8;
  localparam int PASS_START = 760;
  localparam int LATENCY = 49200;
  localparam int COUNT_BITS = 15;
  localparam int MAX_WIDTH = 1920;
  localparam int DISPARITIES = 64;

  // Register stages between the input unit and the units that follow its schedule or its events
  localparam int SCHEDULE_STAGES = 2;
  localparam int EVENT_STAGES = 2;

  // Configuration set
  typedef struct packed {
    logic [7:0] baseline;
    logic [7:0] penalty1;
    logic [7:0] penalty2;
    logic [7:0] threshold_luma;
    logic [7:0] threshold_chroma;
  } config_t;

  // Line period setting: timer period less one, pass delay, and D less its reset value
  localparam int PERIOD_MIN = 16300;
  localparam int DELAY_MAX = 296;
  localparam int DELAY_SPAN = 16300;
  localparam int STAMP_BITS = 18;

  typedef struct packed {
    logic [14:0] period_last;
    logic [8:0]  pass_delay;
    logic [15:0] latency_extra;
  } schedule_t;

  localparam schedule_t SCHEDULE_RESET = '{
    period_last: 15'(PERIOD_MIN - 1),
    pass_delay: 9'd0,
    latency_extra: 16'd0
  };

  // Row tag, one per row in flight
  typedef struct packed {
    logic valid;
    logic [3:0] number;
    logic first;
    logic late;
    logic [10:0] width;
    logic line_end;
    config_t settings;
  } row_tag_t;

endpackage
