// Stereo baseline re-rendering engine
module stereo_rerender
  import sre_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vin_valid,
  input  logic [39:0] vin_data,
  input  logic        vin_frame_start,
  input  logic        vin_line_start,
  input  logic        vin_line_end,
  input  logic        vin_config,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  output logic        vout_valid,
  output logic [39:0] vout_data,
  output logic        vout_frame_start,
  output logic        vout_line_start,
  output logic        vout_line_end,
  output logic        vout_config,

  input  logic [63:0] gfx_plane_in,
  output logic [63:0] gfx_plane_out
);

  // Reset leaves
  logic input_rst_n;
  logic line_store_rst_n;
  logic census_rst_n;
  logic forward_rst_n;
  logic cost_store_rst_n;
  logic reverse_rst_n;
  logic check_rst_n;
  logic reorder_rst_n;
  logic view_rst_n;
  logic synthesis_rst_n;
  logic output_rst_n;

  // Schedule and row tags
  logic        line_tick;
  logic        tick_real;
  logic [14:0] schedule_count;
  row_tag_t    tag_write;
  row_tag_t    tag_census;
  row_tag_t    tag_reverse;
  row_tag_t    tag_output;

  // Line period setting and the pass schedule
  schedule_t   schedule_active;
  schedule_t   schedule_next;
  logic        pass_tick;
  logic        pass_real;
  logic [14:0] pass_count;

  // Schedule copies for the core and the east end
  logic        core_tick;
  logic        core_tick_real;
  logic [14:0] core_count;
  row_tag_t    core_tag_census;
  row_tag_t    core_tag_reverse;
  row_tag_t    core_tag_output;
  logic        east_tick;
  logic        east_tick_real;
  logic [14:0] east_count;
  row_tag_t    east_tag_census;
  row_tag_t    east_tag_reverse;
  row_tag_t    east_tag_output;

  // Census after its register stages
  logic        staged_census_valid;
  logic [10:0] staged_census_index;
  logic [15:0] staged_census_left;
  logic [15:0] staged_census_right;

  // Events after their register stages
  logic        staged_event_valid;
  logic        staged_event_config;
  logic [2:0]  staged_event_flags;
  logic [39:0] staged_event_data;
  logic [15:0] staged_event_extra;

  // View read port at the line store
  logic         store_view_valid;
  logic [9:0]   store_view_word;
  logic         store_view_ready;
  logic         store_view_data_valid;
  logic [127:0] store_view_left;
  logic [127:0] store_view_right;

  // Input beats
  logic        pixel_valid;
  logic [10:0] pixel_index;
  logic [19:0] pixel_left;
  logic [19:0] pixel_right;
  logic [1:0]  pixel_gap;
  logic        pixel_last;
  logic        event_valid;
  logic        event_config;
  logic [2:0]  event_flags;
  logic [39:0] event_data;
  logic        config_valid;
  logic [39:0] config_data;
  logic        frame_taken;
  config_t     settings_active;

  // Line store ports
  logic [8:0]   words_done;
  logic         census_rd_valid;
  logic [9:0]   census_rd_word;
  logic         census_rd_ready;
  logic         census_rd_data_valid;
  logic [127:0] census_rd_left;
  logic [127:0] census_rd_right;
  logic         view_rd_valid;
  logic [9:0]   view_rd_word;
  logic         view_rd_ready;
  logic         view_rd_data_valid;
  logic [127:0] view_rd_left;
  logic [127:0] view_rd_right;

  // Census to forward path
  logic        census_valid;
  logic [10:0] census_index;
  logic [15:0] census_left;
  logic [15:0] census_right;
  logic        census_late;

  // Cost store ports
  logic         fwd_wr_valid;
  logic [3:0]   fwd_wr_bank;
  logic [7:0]   fwd_wr_address;
  logic [255:0] fwd_wr_data;
  logic         rev_rd_valid;
  logic [3:0]   rev_rd_bank;
  logic [7:0]   rev_rd_address;
  logic [255:0] rev_rd_data;
  logic         rev_rd_data_valid;

  // Aggregated costs to the consistency check
  logic                 sum_valid;
  logic [10:0]          sum_index;
  logic [2:0]           sum_group;
  logic [LANES*9-1:0]   sum_values;
  logic                 disp_valid;
  logic [10:0]          disp_index;
  logic [7:0]           disp_value;

  // Checked disparities
  logic        check_valid;
  logic [10:0] check_index;
  logic [7:0]  check_disparity;

  // Reorder read port
  logic        reorder_rd_valid;
  logic [7:0]  reorder_rd_group;
  logic        reorder_rd_ready;
  logic        reorder_rd_data_valid;
  logic [63:0] reorder_rd_data;

  // View disparity stream
  logic        map_valid;
  logic        map_ready;
  logic [10:0] map_position;
  logic [7:0]  map_disparity0;
  logic [1:0]  map_kind0;
  logic [7:0]  map_disparity1;
  logic [1:0]  map_kind1;

  // Synthesized pixels
  logic        synth_valid;
  logic        synth_ready;
  logic [39:0] synth_data;
  logic [1:0]  synth_gap;
  logic        synth_timed;
  logic        synth_pending;

  reset_tree u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .input_rst_n      (input_rst_n),
    .line_store_rst_n (line_store_rst_n),
    .census_rst_n     (census_rst_n),
    .forward_rst_n    (forward_rst_n),
    .cost_store_rst_n (cost_store_rst_n),
    .reverse_rst_n    (reverse_rst_n),
    .check_rst_n      (check_rst_n),
    .reorder_rst_n    (reorder_rst_n),
    .view_rst_n       (view_rst_n),
    .synthesis_rst_n  (synthesis_rst_n),
    .output_rst_n     (output_rst_n)
  );

  video_input u_input (
    .clk             (clk),
    .rst_n           (input_rst_n),
    .vin_valid       (vin_valid),
    .vin_data        (vin_data),
    .vin_frame_start (vin_frame_start),
    .vin_line_start  (vin_line_start),
    .vin_line_end    (vin_line_end),
    .vin_config      (vin_config),
    .settings_active (settings_active),
    .period_last     (schedule_active.period_last),
    .census_late     (census_late),
    .line_tick       (line_tick),
    .tick_real       (tick_real),
    .schedule_count  (schedule_count),
    .tag_write       (tag_write),
    .tag_census      (tag_census),
    .tag_reverse     (tag_reverse),
    .tag_output      (tag_output),
    .pixel_valid     (pixel_valid),
    .pixel_index     (pixel_index),
    .pixel_left      (pixel_left),
    .pixel_right     (pixel_right),
    .pixel_gap       (pixel_gap),
    .pixel_last      (pixel_last),
    .event_valid     (event_valid),
    .event_config    (event_config),
    .event_flags     (event_flags),
    .event_data      (event_data),
    .config_valid    (config_valid),
    .config_data     (config_data),
    .frame_taken     (frame_taken)
  );

  config_registers u_config (
    .clk             (clk),
    .rst_n           (input_rst_n),
    .config_valid    (config_valid),
    .config_schedule (event_flags[0]),
    .config_data     (config_data),
    .frame_taken     (frame_taken),
    .settings_active (settings_active),
    .schedule_active (schedule_active),
    .schedule_next   (schedule_next)
  );

  // Start the passes of each period the pass delay after its tick
  pass_schedule u_pass_schedule (
    .clk            (clk),
    .rst_n          (input_rst_n),
    .line_tick      (line_tick),
    .tick_real      (tick_real),
    .schedule_count (schedule_count),
    .pass_delay     (schedule_next.pass_delay),
    .pass_tick      (pass_tick),
    .pass_real      (pass_real),
    .pass_count     (pass_count)
  );

  // Carry the schedule to the core and to the east end. Every unit there runs
  // SCHEDULE_STAGES cycles behind the input unit, so their offsets stay in step.
  // The core follows the pass schedule, and the east end the line tick.
  schedule_stage u_core_schedule (
    .clk               (clk),
    .rst_n             (forward_rst_n),
    .line_tick_in      (pass_tick),
    .tick_real_in      (pass_real),
    .schedule_count_in (pass_count),
    .tag_census_in     (tag_census),
    .tag_reverse_in    (tag_reverse),
    .tag_output_in     (tag_output),
    .line_tick         (core_tick),
    .tick_real         (core_tick_real),
    .schedule_count    (core_count),
    .tag_census        (core_tag_census),
    .tag_reverse       (core_tag_reverse),
    .tag_output        (core_tag_output)
  );

  schedule_stage u_east_schedule (
    .clk               (clk),
    .rst_n             (output_rst_n),
    .line_tick_in      (line_tick),
    .tick_real_in      (tick_real),
    .schedule_count_in (schedule_count),
    .tag_census_in     (tag_census),
    .tag_reverse_in    (tag_reverse),
    .tag_output_in     (tag_output),
    .line_tick         (east_tick),
    .tick_real         (east_tick_real),
    .schedule_count    (east_count),
    .tag_census        (east_tag_census),
    .tag_reverse       (east_tag_reverse),
    .tag_output        (east_tag_output)
  );

  source_line_store u_line_store (
    .clk                  (clk),
    .rst_n                (line_store_rst_n),
    .scan_en              (scan_en),
    .line_tick            (line_tick),
    .tick_real            (tick_real),
    .tag_write            (tag_write),
    .pixel_valid          (pixel_valid),
    .pixel_index          (pixel_index),
    .pixel_left           (pixel_left),
    .pixel_right          (pixel_right),
    .pixel_gap            (pixel_gap),
    .pixel_last           (pixel_last),
    .words_done           (words_done),
    .census_rd_valid      (census_rd_valid),
    .census_rd_word       (census_rd_word),
    .census_rd_ready      (census_rd_ready),
    .census_rd_data_valid (census_rd_data_valid),
    .census_rd_left       (census_rd_left),
    .census_rd_right      (census_rd_right),
    .view_rd_valid        (store_view_valid),
    .view_rd_word         (store_view_word),
    .view_rd_ready        (store_view_ready),
    .view_rd_data_valid   (store_view_data_valid),
    .view_rd_left         (store_view_left),
    .view_rd_right        (store_view_right)
  );

  census_transform u_census (
    .clk                  (clk),
    .rst_n                (census_rst_n),
    .scan_en              (scan_en),
    .line_tick            (pass_tick),
    .schedule_count       (pass_count),
    .tag_write            (tag_write),
    .tag_census           (tag_census),
    .tag_reverse          (tag_reverse),
    .words_done           (words_done),
    .census_rd_valid      (census_rd_valid),
    .census_rd_word       (census_rd_word),
    .census_rd_ready      (census_rd_ready),
    .census_rd_data_valid (census_rd_data_valid),
    .census_rd_left       (census_rd_left),
    .census_rd_right      (census_rd_right),
    .census_valid         (census_valid),
    .census_index         (census_index),
    .census_left          (census_left),
    .census_right         (census_right),
    .census_late          (census_late)
  );

  // Carry the census to the core, where it arrives in the forward path's cycle S + 8k - 1
  signal_pipeline #(
    .WIDTH  (43),
    .STAGES (SCHEDULE_STAGES)
  ) u_census_stage (
    .clk       (clk),
    .rst_n     (forward_rst_n),
    .in_valid  (census_valid),
    .in_data   ({census_index, census_left, census_right}),
    .out_valid (staged_census_valid),
    .out_data  ({staged_census_index, staged_census_left, staged_census_right})
  );

  forward_path #(
    .LANES (LANES)
  ) u_forward (
    .clk            (clk),
    .rst_n          (forward_rst_n),
    .scan_en        (scan_en),
    .line_tick      (core_tick),
    .schedule_count (core_count),
    .tag_census     (core_tag_census),
    .census_valid   (staged_census_valid),
    .census_index   (staged_census_index),
    .census_left    (staged_census_left),
    .census_right   (staged_census_right),
    .fwd_wr_valid   (fwd_wr_valid),
    .fwd_wr_bank    (fwd_wr_bank),
    .fwd_wr_address (fwd_wr_address),
    .fwd_wr_data    (fwd_wr_data)
  );

  cost_store u_cost_store (
    .clk               (clk),
    .rst_n             (cost_store_rst_n),
    .scan_en           (scan_en),
    .fwd_wr_valid      (fwd_wr_valid),
    .fwd_wr_bank       (fwd_wr_bank),
    .fwd_wr_address    (fwd_wr_address),
    .fwd_wr_data       (fwd_wr_data),
    .rev_rd_valid      (rev_rd_valid),
    .rev_rd_bank       (rev_rd_bank),
    .rev_rd_address    (rev_rd_address),
    .rev_rd_data       (rev_rd_data),
    .rev_rd_data_valid (rev_rd_data_valid)
  );

  reverse_path #(
    .LANES (LANES)
  ) u_reverse (
    .clk               (clk),
    .rst_n             (reverse_rst_n),
    .scan_en           (scan_en),
    .line_tick         (core_tick),
    .schedule_count    (core_count),
    .tag_reverse       (core_tag_reverse),
    .rev_rd_valid      (rev_rd_valid),
    .rev_rd_bank       (rev_rd_bank),
    .rev_rd_address    (rev_rd_address),
    .rev_rd_data       (rev_rd_data),
    .rev_rd_data_valid (rev_rd_data_valid),
    .sum_valid         (sum_valid),
    .sum_index         (sum_index),
    .sum_group         (sum_group),
    .sum_values        (sum_values),
    .disp_valid        (disp_valid),
    .disp_index        (disp_index),
    .disp_value        (disp_value)
  );

  consistency_check #(
    .LANES (LANES)
  ) u_check (
    .clk             (clk),
    .rst_n           (check_rst_n),
    .scan_en         (scan_en),
    .line_tick       (core_tick),
    .tag_reverse     (core_tag_reverse),
    .sum_valid       (sum_valid),
    .sum_index       (sum_index),
    .sum_group       (sum_group),
    .sum_values      (sum_values),
    .disp_valid      (disp_valid),
    .disp_index      (disp_index),
    .disp_value      (disp_value),
    .check_valid     (check_valid),
    .check_index     (check_index),
    .check_disparity (check_disparity)
  );

  disparity_reorder u_reorder (
    .clk                   (clk),
    .rst_n                 (reorder_rst_n),
    .scan_en               (scan_en),
    .line_tick             (east_tick),
    .tag_reverse           (east_tag_reverse),
    .tag_output            (east_tag_output),
    .check_valid           (check_valid),
    .check_index           (check_index),
    .check_disparity       (check_disparity),
    .reorder_rd_valid      (reorder_rd_valid),
    .reorder_rd_group      (reorder_rd_group),
    .reorder_rd_ready      (reorder_rd_ready),
    .reorder_rd_data_valid (reorder_rd_data_valid),
    .reorder_rd_data       (reorder_rd_data)
  );

  view_disparity u_view_disparity (
    .clk                   (clk),
    .rst_n                 (view_rst_n),
    .scan_en               (scan_en),
    .line_tick             (east_tick),
    .tag_output            (east_tag_output),
    .reorder_rd_valid      (reorder_rd_valid),
    .reorder_rd_group      (reorder_rd_group),
    .reorder_rd_ready      (reorder_rd_ready),
    .reorder_rd_data_valid (reorder_rd_data_valid),
    .reorder_rd_data       (reorder_rd_data),
    .map_valid             (map_valid),
    .map_ready             (map_ready),
    .map_position          (map_position),
    .map_disparity0        (map_disparity0),
    .map_kind0             (map_kind0),
    .map_disparity1        (map_disparity1),
    .map_kind1             (map_kind1)
  );

  // Carry the line store reads across the strip
  view_read_bridge u_view_read (
    .clk              (clk),
    .rst_n            (synthesis_rst_n),
    .request_valid    (view_rd_valid),
    .request_word     (view_rd_word),
    .request_ready    (view_rd_ready),
    .return_valid     (view_rd_data_valid),
    .return_left      (view_rd_left),
    .return_right     (view_rd_right),
    .store_valid      (store_view_valid),
    .store_word       (store_view_word),
    .store_ready      (store_view_ready),
    .store_data_valid (store_view_data_valid),
    .store_left       (store_view_left),
    .store_right      (store_view_right)
  );

  view_synthesis u_synthesis (
    .clk                (clk),
    .rst_n              (synthesis_rst_n),
    .scan_en            (scan_en),
    .line_tick          (east_tick),
    .tag_output         (east_tag_output),
    .map_valid          (map_valid),
    .map_ready          (map_ready),
    .map_position       (map_position),
    .map_disparity0     (map_disparity0),
    .map_kind0          (map_kind0),
    .map_disparity1     (map_disparity1),
    .map_kind1          (map_kind1),
    .view_rd_valid      (view_rd_valid),
    .view_rd_word       (view_rd_word),
    .view_rd_ready      (view_rd_ready),
    .view_rd_data_valid (view_rd_data_valid),
    .view_rd_left       (view_rd_left),
    .view_rd_right      (view_rd_right),
    .synth_valid        (synth_valid),
    .synth_ready        (synth_ready),
    .synth_data         (synth_data),
    .synth_gap          (synth_gap),
    .synth_timed        (synth_timed),
    .synth_pending      (synth_pending)
  );

  // Carry the events to the east end; output timing counts their stages into D
  signal_pipeline #(
    .WIDTH  (60),
    .STAGES (EVENT_STAGES)
  ) u_event_stage (
    .clk       (clk),
    .rst_n     (output_rst_n),
    .in_valid  (event_valid),
    .in_data   ({schedule_next.latency_extra, event_config, event_flags, event_data}),
    .out_valid (staged_event_valid),
    .out_data  ({staged_event_extra, staged_event_config, staged_event_flags, staged_event_data})
  );

  output_timing u_output (
    .clk              (clk),
    .rst_n            (output_rst_n),
    .line_tick        (east_tick),
    .tick_real        (east_tick_real),
    .tag_output       (east_tag_output),
    .event_valid      (staged_event_valid),
    .event_config     (staged_event_config),
    .event_flags      (staged_event_flags),
    .event_data       (staged_event_data),
    .event_extra      (staged_event_extra),
    .synth_valid      (synth_valid),
    .synth_ready      (synth_ready),
    .synth_data       (synth_data),
    .synth_gap        (synth_gap),
    .synth_timed      (synth_timed),
    .synth_pending    (synth_pending),
    .vout_valid       (vout_valid),
    .vout_data        (vout_data),
    .vout_frame_start (vout_frame_start),
    .vout_line_start  (vout_line_start),
    .vout_line_end    (vout_line_end),
    .vout_config      (vout_config)
  );

  // Plane bus feedthrough
  assign gfx_plane_out = gfx_plane_in;

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
