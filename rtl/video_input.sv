// Video input and line schedule
module video_input
  import sre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vin_valid,
  input  logic [39:0] vin_data,
  input  logic        vin_frame_start,
  input  logic        vin_line_start,
  input  logic        vin_line_end,
  input  logic        vin_config,

  input  config_t     settings_active,
  input  logic [14:0] period_last,
  input  logic        census_late,

  output logic        line_tick,
  output logic        tick_real,
  output logic [14:0] schedule_count,
  output row_tag_t    tag_write,
  output row_tag_t    tag_census,
  output row_tag_t    tag_reverse,
  output row_tag_t    tag_output,

  output logic        pixel_valid,
  output logic [10:0] pixel_index,
  output logic [19:0] pixel_left,
  output logic [19:0] pixel_right,
  output logic [1:0]  pixel_gap,
  output logic        pixel_last,

  output logic        event_valid,
  output logic        event_config,
  output logic [2:0]  event_flags,
  output logic [39:0] event_data,

  output logic        config_valid,
  output logic [39:0] config_data,
  output logic        frame_taken
);

  localparam logic [14:0] COUNT_LIMIT = '1;
  localparam logic [10:0] LAST_INDEX = 11'(MAX_WIDTH - 1);

  // Port registers
  logic        port_valid;
  logic [39:0] port_data;
  logic        port_frame_start;
  logic        port_line_start;
  logic        port_line_end;
  logic        port_config;

  // Beat spacing and row state
  logic [3:0]  gap_count;
  logic        spacing_ok;
  logic        after_config;
  logic        frame_open;
  logic        row_open;

  // Schedule state
  logic [14:0] count;
  logic        timer_running;
  logic        internal_tick;

  // Beat decisions
  logic        beat;
  logic        pixel_allowed;
  logic        taken_config;
  logic        taken_pixel;
  logic        taken;
  logic        pixel_event;
  row_tag_t    tag_next;

  // Capture the port every cycle
  always_ff @(posedge clk) begin
    port_data        <= vin_data;
    port_frame_start <= vin_frame_start;
    port_line_start  <= vin_line_start;
    port_line_end    <= vin_line_end;
    port_config      <= vin_config;
  end

  // Close the port in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= vin_valid;
    end
  end

  // Decide whether the sampled beat is taken
  assign beat = port_valid & spacing_ok;
  assign pixel_allowed = port_line_start ? (frame_open | port_frame_start) : row_open;
  assign taken_config = beat & port_config;
  assign taken_pixel = beat & ~port_config & pixel_allowed;
  assign taken = taken_config | taken_pixel;

  // Ticks
  assign tick_real = taken_pixel & port_line_start;
  assign line_tick = tick_real | internal_tick;
  assign frame_taken = tick_real & port_frame_start;

  // Pixel beat for the line store
  assign pixel_valid = taken_pixel;
  assign pixel_index = port_line_start ? 11'd0 : tag_write.width;
  assign pixel_left = port_data[19:0];
  assign pixel_right = port_data[39:20];
  assign pixel_last = port_line_end | (pixel_index == LAST_INDEX);

  // Gaps of 7 to 9 cycles are coded, anything else is an event
  assign pixel_event = port_line_start | after_config | (gap_count > 4'd9);
  assign pixel_gap = pixel_event ? 2'd3 : gap_count[1:0] + 2'd1;

  // Timestamped events
  assign event_valid = taken_config | (taken_pixel & pixel_event);
  assign event_config = port_config;
  assign event_flags = {port_frame_start, port_line_start, port_line_end};
  assign event_data = port_config ? port_data
                                   : {25'd0, tag_write.number + {3'd0, port_line_start}, pixel_index};

  // Configuration packet
  assign config_valid = taken_config;
  assign config_data = port_data;

  // Count cycles since the last taken beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_count <= 4'd15;
      spacing_ok <= 1'b1;
      after_config <= 1'b0;
    end else if (taken) begin
      gap_count <= 4'd1;
      spacing_ok <= 1'b0;
      after_config <= port_config;
    end else begin
      if (gap_count != 4'd15) begin
        gap_count <= gap_count + 4'd1;
      end
      spacing_ok <= gap_count >= 4'd6;
    end
  end

  // Frame and row state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      row_open <= 1'b0;
    end else begin
      if (frame_taken) begin
        frame_open <= 1'b1;
      end
      if (taken_pixel) begin
        row_open <= ~pixel_last;
      end else if (internal_tick) begin
        row_open <= 1'b0;
      end
    end
  end

  // Schedule count, 0 in the tick cycle
  assign schedule_count = line_tick ? 15'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= COUNT_LIMIT;
    end else if (line_tick) begin
      count <= 15'd1;
    end else if (count != COUNT_LIMIT) begin
      count <= count + 15'd1;
    end
  end

  // Line timer, started by the first real tick after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_running <= 1'b0;
      internal_tick <= 1'b0;
    end else begin
      if (tick_real) begin
        timer_running <= 1'b1;
      end
      internal_tick <= timer_running & ~line_tick & (count == period_last);
    end
  end

  // Tag of the row that starts at this tick
  always_comb begin
    tag_next = '0;
    tag_next.valid = tick_real;
    tag_next.number = tag_write.number + 4'd1;
    tag_next.first = frame_taken;
    tag_next.width = {10'd0, tick_real};
    tag_next.line_end = tick_real & port_line_end;
    tag_next.settings = settings_active;
  end

  // Row tags shift at every tick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_census <= '0;
      tag_reverse <= '0;
      tag_output <= '0;
    end else if (line_tick) begin
      tag_write <= tag_next;
      tag_census <= tag_write;
      tag_reverse <= tag_census;
      tag_reverse.late <= tag_census.late | census_late;
      tag_output <= tag_reverse;
    end else begin
      tag_write.settings <= settings_active;
      if (taken_pixel) begin
        tag_write.width <= tag_write.width + 11'd1;
        tag_write.line_end <= port_line_end;
      end
      if (census_late) begin
        tag_census.late <= 1'b1;
      end
    end
  end

endmodule
