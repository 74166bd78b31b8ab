// Shared types and constants
package sre_pkg;

  // Schedule
  localparam int STEP_CYCLES = 8;
  localparam int PASS_START = 760;
  localparam int LINE_TIMEOUT = 16300;
  localparam int LATENCY = 49200;
  localparam int MAX_WIDTH = 1920;
  localparam int DISPARITIES = 64;

  // Configuration set
  typedef struct packed {
    logic [7:0] baseline;
    logic [7:0] penalty1;
    logic [7:0] penalty2;
    logic [7:0] threshold_luma;
    logic [7:0] threshold_chroma;
  } config_t;

  // Row tag, one per row in flight
  typedef struct packed {
    logic valid;
    logic [3:0] number;
    logic first;
    logic late;
    logic [10:0] width;
    config_t settings;
  } row_tag_t;

endpackage
