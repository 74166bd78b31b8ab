// Stereo re-rendering engine testbench
`timescale 1ns/1ps

module stereo_rerender_tb;

  localparam int LATENCY = 49200;
  localparam int RESET_CYCLES = 16;
  localparam int ENTRIES = 65536;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int CYCLE_LIMIT = 4000000;
  localparam int REPORT_LIMIT = 10;
  localparam int PROGRESS_INTERVAL = 100000;

  localparam logic [3:0] KIND_BEAT = 4'd1;
  localparam logic [3:0] KIND_RESET = 4'd2;
  localparam logic [3:0] KIND_UNSPECIFIED = 4'd3;
  localparam logic [3:0] KIND_FREE = 4'd4;
  localparam logic [3:0] KIND_LOOSE = 4'd5;
  localparam logic [3:0] KIND_END = 4'd15;

  // Display link video codes
  localparam logic [9:0] CODE_LOWEST = 10'd4;
  localparam logic [9:0] CODE_HIGHEST = 10'd1019;

  // Cut-off rows: line timer, reset depth, and how far the view side issues ahead and after a tick
  localparam int LINE_TIMER = 16300;
  localparam int RESET_DEPTH = 3;
  localparam int ISSUE_AHEAD = 4;
  localparam int ISSUE_STOP = 3;
  localparam logic [39:0] BLACK_PAIR = {10'd512, 10'd64, 10'd512, 10'd64};

  // Line period setting (Specification, Line period setting): reset L, range, E limit, D = 3L + 300
  localparam int LINE_PERIOD_LOWEST = 16300;
  localparam int PASS_DELAY_LIMIT = 296;
  localparam int PASS_DELAY_MARGIN = 16300;
  localparam int VIEW_LEAD = 300;
  localparam int MAX_WIDTH = 1920;
  localparam int MIN_SPACING = 7;

  // Run options. A run can name several cases, separated by commas, which run one after another, each
  // from a reset of RESET_CYCLES cycles.
  string test_list;
  string test_names [$];
  int test_index = 0;
  string test_name;
  string case_directory;
  string stimulus_path;
  string expected_path;
  real period_ns;
  int cycle_limit;

  // Design ports
  logic clk = 1'b0;
  logic rst_n;
  logic vin_valid;
  logic [39:0] vin_data;
  logic vin_frame_start;
  logic vin_line_start;
  logic vin_line_end;
  logic vin_config;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic vout_valid;
  logic [39:0] vout_data;
  logic vout_frame_start;
  logic vout_line_start;
  logic vout_line_end;
  logic vout_config;
  logic [63:0] gfx_plane_in;
  logic [63:0] gfx_plane_out;

  stereo_rerender dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .vin_valid        (vin_valid),
    .vin_data         (vin_data),
    .vin_frame_start  (vin_frame_start),
    .vin_line_start   (vin_line_start),
    .vin_line_end     (vin_line_end),
    .vin_config       (vin_config),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .vout_valid       (vout_valid),
    .vout_data        (vout_data),
    .vout_frame_start (vout_frame_start),
    .vout_line_start  (vout_line_start),
    .vout_line_end    (vout_line_end),
    .vout_config      (vout_config),
    .gfx_plane_in     (gfx_plane_in),
    .gfx_plane_out    (gfx_plane_out)
  );

  // Vector tables
  logic [127:0] stimulus [ENTRIES];
  logic [127:0] expected [ENTRIES];
  int stimulus_count = 0;
  int expected_beats = 0;
  int end_cycle = 0;
  int shortest_line = 0;
  bit loaded = 1'b0;
  string load_problem = "";

  // Checker state
  int errors = 0;
  int reported = 0;
  bit finished = 1'b0;
  int expected_index = 0;
  int beats_seen = 0;
  int monitor_cycle = -RESET_CYCLES;
  int latency_first = -1;
  bit latency_constant = 1'b1;
  int range_beats = 0;
  int range_unspecified = 0;
  int range_errors = 0;
  int range_unspecified_errors = 0;
  bit filler [ENTRIES];
  int tick_cycle [ENTRIES];
  bit tick_reset [ENTRIES];
  int tick_count = 0;
  int row_tick [ENTRIES];
  int cut_rows = 0;
  int filler_compared = 0;
  int filler_black = 0;

  // Line period setting decoded from the stimulus: D of each taken input beat (0 when discarded), the
  // active L of each taken line start, and the shortest line period of each beat's frame
  int beat_latency [ENTRIES];
  int beat_period [ENTRIES];
  int beat_shortest [ENTRIES];
  int expected_latency [ENTRIES];
  int frames_decoded = 0;
  int missing_beats = 0;
  int wrong_beats = 0;
  int unexpected_beats = 0;
  int first_error_cycle = -1;

  // Frames that start before the output of a beat taken with a larger D (Specification, Where the setting
  // meets traffic). Their beats need only leave in order, each at or after its D, and before the next
  // beat whose time is fixed.
  bit early [ENTRIES];
  int early_limit [ENTRIES];
  int early_frames = 0;
  int early_beats = 0;
  int early_seen = 0;
  int early_delay = 0;
  int early_ahead = 0;

  // Beats whose pixel values are free (any code). Only their times and sideband bits are judged.
  int free_beats = 0;
  int free_seen = 0;
  int free_wrong = 0;

  // Loose beats, of a row later than 48j + 890 and of the row before it (Specification, Video timing and the
  // input window). Each may leave at any time before the next beat whose time is fixed, or not at all.
  bit loose [ENTRIES];
  int loose_beats = 0;
  int loose_seen = 0;
  int loose_lost = 0;

  function automatic int field_cycle(logic [127:0] word);
    return int'(word[95:64]);
  endfunction

  function automatic int field_input_cycle(logic [127:0] word);
    return int'(word[127:96]);
  endfunction

  function automatic logic [3:0] field_kind(logic [127:0] word);
    return word[63:60];
  endfunction

  function automatic logic [3:0] field_flags(logic [127:0] word);
    return word[47:44];
  endfunction

  function automatic logic [39:0] field_data(logic [127:0] word);
    return word[39:0];
  endfunction

  function automatic string describe(logic [3:0] flags, logic [39:0] data);
    return $sformatf("config %0b frame_start %0b line_start %0b line_end %0b data %010h",
                     flags[3], flags[0], flags[1], flags[2], data);
  endfunction

  function automatic string describe_beat(logic [127:0] word);
    if (field_kind(word) == KIND_FREE) begin
      return $sformatf("config %0b frame_start %0b line_start %0b line_end %0b data free", word[47], word[44],
                       word[45], word[46]);
    end
    return describe(field_flags(word), field_data(word));
  endfunction

  task automatic fail(string message);
    errors++;
    if (first_error_cycle < 0 && loaded) begin
      first_error_cycle = monitor_cycle - 1;
    end
    if (reported < REPORT_LIMIT) begin
      $display("ERROR: %s", message);
      reported++;
      if (reported == REPORT_LIMIT) begin
        $display("ERROR: further errors are counted but not printed");
      end
    end
  endtask

  // Check that every component of a pixel beat is a video code. Its errors have their own report
  // limit, so that they show beside the comparison's errors on the same beats.
  task automatic check_range(int cycle, logic [127:0] word, logic [39:0] data);
    string beat;
    string part;
    logic [9:0] component;

    beat = "pixel";
    range_beats++;
    if (field_kind(word) == KIND_UNSPECIFIED) begin
      beat = "unspecified";
      range_unspecified++;
    end
    for (int index = 0; index < 4; index++) begin
      component = data[10 * index +: 10];
      if (component < CODE_LOWEST || component > CODE_HIGHEST) begin
        part = "luma";
        if (index % 2 == 1) begin
          part = "chroma";
        end
        errors++;
        range_errors++;
        if (field_kind(word) == KIND_UNSPECIFIED) begin
          range_unspecified_errors++;
        end
        if (range_errors <= REPORT_LIMIT) begin
          $display("ERROR: cycle %0d: %s beat of input cycle %0d, view %0d %s %0d outside %0d to %0d",
                   cycle, beat, field_input_cycle(word), index / 2, part, component, CODE_LOWEST, CODE_HIGHEST);
          if (range_errors == REPORT_LIMIT) begin
            $display("ERROR: further components out of range are counted but not printed");
          end
        end
      end
    end
  endtask

  // Take the stimulus through the input rules (Interface, Input beats) and the line period setting, and note
  // for every taken beat its D = 3L + 300 of the setting active when it is taken. A schedule packet updates
  // the pending setting, a taken frame-start beat makes it active, and a reset returns both to 16,300 and 0.
  task automatic decode_settings();
    int pending_period;
    int pending_delay;
    int active_period;
    int active_delay;
    int previous_taken;
    int row_beats;
    bit in_frame;
    bit in_row;
    int reset_from [$];
    int reset_to [$];
    int reset_next;
    int frame_first;
    int frame_last_start;
    int shortest;
    int raw_period;
    int raw_delay;
    int cycle;
    logic [3:0] flags;
    logic [39:0] data;

    pending_period = LINE_PERIOD_LOWEST;
    pending_delay = 0;
    active_period = LINE_PERIOD_LOWEST;
    active_delay = 0;
    previous_taken = -1000;
    in_frame = 1'b0;
    in_row = 1'b0;
    row_beats = 0;
    frame_first = -1;
    frame_last_start = -1;
    shortest = 0;
    frames_decoded = 0;

    for (int index = 0; index < stimulus_count; index++) begin
      beat_latency[index] = 0;
      beat_period[index] = 0;
      beat_shortest[index] = 0;
      if (field_kind(stimulus[index]) == KIND_RESET) begin
        reset_from.push_back(field_cycle(stimulus[index]) + RESET_DEPTH);
        reset_to.push_back(field_cycle(stimulus[index]) + int'(stimulus[index][31:0]) - 1 + RESET_DEPTH);
      end
    end
    reset_next = 0;

    for (int index = 0; index < stimulus_count; index++) begin
      cycle = field_cycle(stimulus[index]);
      flags = field_flags(stimulus[index]);
      data = field_data(stimulus[index]);

      // Apply the resets that act at or before this edge
      while (reset_next < reset_from.size() && reset_from[reset_next] <= cycle) begin
        reset_next++;
        pending_period = LINE_PERIOD_LOWEST;
        pending_delay = 0;
        active_period = LINE_PERIOD_LOWEST;
        active_delay = 0;
        previous_taken = -1000;
        in_frame = 1'b0;
        in_row = 1'b0;
        close_frame(frame_first, index, shortest);
        frame_first = -1;
      end
      if (field_kind(stimulus[index]) != KIND_BEAT) begin
        continue;
      end

      // Discard beats in reset, too close to the previous taken beat, or outside a frame or row
      if (reset_next > 0 && cycle <= reset_to[reset_next - 1]) begin
        continue;
      end
      if (cycle - previous_taken < MIN_SPACING) begin
        continue;
      end
      if (!flags[3]) begin
        if (flags[1] && flags[0]) begin
          close_frame(frame_first, index, shortest);
          active_period = pending_period;
          active_delay = pending_delay;
          in_frame = 1'b1;
          frame_first = index;
          frame_last_start = -1;
          shortest = 0;
          frames_decoded++;
          $display("setting: frame %0d starts at input cycle %0d with L %0d, E %0d, D %0d",
                   frames_decoded, cycle, active_period, active_delay, 3 * active_period + VIEW_LEAD);
        end
        if (!in_frame) begin
          continue;
        end
        if (flags[1]) begin
          if (frame_last_start >= 0 && (shortest == 0 || cycle - frame_last_start < shortest)) begin
            shortest = cycle - frame_last_start;
          end
          frame_last_start = cycle;
          in_row = 1'b1;
          row_beats = 0;
          beat_period[index] = active_period;
        end else if (!in_row || row_beats >= MAX_WIDTH) begin
          continue;
        end
        row_beats++;
        if (flags[2]) begin
          in_row = 1'b0;
        end
      end else if (flags[2]) begin
        raw_period = int'(data[14:0]);
        raw_delay = int'(data[24:16]);
        pending_period = raw_period < LINE_PERIOD_LOWEST ? LINE_PERIOD_LOWEST : raw_period;
        pending_delay = raw_delay;
        if (pending_delay > PASS_DELAY_LIMIT) begin
          pending_delay = PASS_DELAY_LIMIT;
        end
        if (pending_delay > pending_period - PASS_DELAY_MARGIN) begin
          pending_delay = pending_period - PASS_DELAY_MARGIN;
        end
        $display("setting: schedule packet at input cycle %0d, L %0d E %0d taken as L %0d E %0d",
                 cycle, raw_period, raw_delay, pending_period, pending_delay);
      end
      previous_taken = cycle;
      beat_latency[index] = 3 * active_period + VIEW_LEAD;
    end
    close_frame(frame_first, stimulus_count, shortest);
  endtask

  // Give each pixel beat of a frame the frame's shortest line period
  task automatic close_frame(int first, int next, int shortest);
    if (first < 0) begin
      return;
    end
    for (int index = first; index < next; index++) begin
      if (field_kind(stimulus[index]) == KIND_BEAT && stimulus[index][47] == 1'b0) begin
        beat_shortest[index] = shortest;
      end
    end
  endtask

  // Read and check both vector files
  task automatic load_vectors(output string problem);
    int handle;
    int previous;
    int previous_input;
    int previous_line_start;
    int stimulus_index;
    int latest_output;
    int limit;
    bit in_early;
    logic [127:0] word;
    logic [3:0] flags;

    problem = "";
    for (int i = 0; i < ENTRIES; i++) begin
      stimulus[i] = '0;
      expected[i] = '0;
    end

    handle = $fopen(stimulus_path, "r");
    if (handle == 0) begin
      problem = $sformatf("cannot open %s", stimulus_path);
      return;
    end
    $fclose(handle);
    handle = $fopen(expected_path, "r");
    if (handle == 0) begin
      problem = $sformatf("cannot open %s", expected_path);
      return;
    end
    $fclose(handle);
    $readmemh(stimulus_path, stimulus);
    $readmemh(expected_path, expected);
    missing_beats = 0;
    wrong_beats = 0;
    unexpected_beats = 0;

    // Walk the stimulus up to its end entry
    stimulus_count = 0;
    previous = -1;
    previous_line_start = -1;
    shortest_line = 0;
    while (stimulus_count < ENTRIES) begin
      word = stimulus[stimulus_count];
      stimulus_count++;
      if (word[127:96] != '0 || word[59:48] != '0 || word[43:40] != '0) begin
        problem = $sformatf("stimulus entry %0d has nonzero reserved bits", stimulus_count - 1);
        return;
      end
      if (field_cycle(word) < previous) begin
        problem = $sformatf("stimulus entry %0d is out of cycle order", stimulus_count - 1);
        return;
      end
      previous = field_cycle(word);
      if (field_kind(word) == KIND_END) begin
        break;
      end
      flags = field_flags(word);
      if (field_kind(word) == KIND_BEAT) begin
        if (flags == 4'b0010 && previous_line_start >= 0) begin
          if (shortest_line == 0 || field_cycle(word) - previous_line_start < shortest_line) begin
            shortest_line = field_cycle(word) - previous_line_start;
          end
        end
        if (flags[1] && !flags[3]) begin
          previous_line_start = field_cycle(word);
        end
      end else if (field_kind(word) != KIND_RESET) begin
        problem = $sformatf("stimulus entry %0d has kind %0d", stimulus_count - 1, field_kind(word));
        return;
      end
    end
    if (field_kind(word) != KIND_END) begin
      problem = "stimulus has no end entry";
      return;
    end
    end_cycle = field_cycle(word);
    decode_settings();

    // Walk the expected beats, matching each to its input beat
    expected_beats = 0;
    previous = -1;
    latest_output = -1;
    in_early = 1'b0;
    early_frames = 0;
    early_beats = 0;
    free_beats = 0;
    loose_beats = 0;
    previous_input = -1;
    stimulus_index = 0;
    while (expected_beats < ENTRIES) begin
      word = expected[expected_beats];
      if (field_kind(word) == KIND_END) begin
        break;
      end
      if (field_kind(word) != KIND_BEAT && field_kind(word) != KIND_UNSPECIFIED && field_kind(word) != KIND_FREE
          && field_kind(word) != KIND_LOOSE) begin
        problem = $sformatf("expected entry %0d has kind %0d", expected_beats, field_kind(word));
        return;
      end
      if (word[59:48] != '0 || word[43:40] != '0) begin
        problem = $sformatf("expected entry %0d has nonzero reserved bits", expected_beats);
        return;
      end

      // Mark a frame that starts early, and every later beat up to the next frame start
      flags = field_flags(word);
      if (flags[0] && flags[1] && !flags[3]) begin
        in_early = field_cycle(word) < latest_output + MIN_SPACING;
        if (in_early) begin
          early_frames++;
          $display("early frame: frame start of input cycle %0d is due at cycle %0d, before cycle %0d",
                   field_input_cycle(word), field_cycle(word), latest_output + MIN_SPACING);
        end
      end
      early[expected_beats] = in_early;
      if (in_early) begin
        early_beats++;
      end
      loose[expected_beats] = field_kind(word) == KIND_LOOSE;
      if (loose[expected_beats]) begin
        loose_beats++;
      end
      if (field_cycle(word) > latest_output) begin
        latest_output = field_cycle(word);
      end

      if ((!in_early && field_cycle(word) <= previous) || field_input_cycle(word) <= previous_input) begin
        problem = $sformatf("expected entry %0d is out of cycle order", expected_beats);
        return;
      end
      if (field_cycle(word) > end_cycle) begin
        problem = $sformatf("expected entry %0d leaves at cycle %0d, after the end cycle %0d",
                        expected_beats, field_cycle(word), end_cycle);
        return;
      end
      if (!in_early) begin
        previous = field_cycle(word);
      end
      previous_input = field_input_cycle(word);

      while (stimulus_index < stimulus_count
             && (field_kind(stimulus[stimulus_index]) != KIND_BEAT
                 || field_cycle(stimulus[stimulus_index]) < field_input_cycle(word))) begin
        stimulus_index++;
      end
      if (stimulus_index == stimulus_count
          || field_cycle(stimulus[stimulus_index]) != field_input_cycle(word)) begin
        problem = $sformatf("expected entry %0d names input cycle %0d, which carries no beat",
                        expected_beats, field_input_cycle(word));
        return;
      end
      if (field_flags(stimulus[stimulus_index]) != field_flags(word)) begin
        problem = $sformatf("expected entry %0d has other sideband bits than its input beat", expected_beats);
        return;
      end
      flags = field_flags(word);
      if (flags[3] && field_data(stimulus[stimulus_index]) != field_data(word)) begin
        problem = $sformatf("expected entry %0d changes the data of a configuration beat", expected_beats);
        return;
      end
      if (field_kind(word) == KIND_FREE) begin
        if (flags[3]) begin
          problem = $sformatf("expected entry %0d is a configuration beat with free data", expected_beats);
          return;
        end
        free_beats++;
      end

      // Check the beat's D against 3L + 300 of the decoded setting, and against four shortest line
      // periods of its frame
      expected_latency[expected_beats] = beat_latency[stimulus_index];
      if (beat_latency[stimulus_index] == 0) begin
        fail($sformatf("expected beat of input cycle %0d, which the input rules discard", field_input_cycle(word)));
      end else if (field_cycle(word) - field_input_cycle(word) != beat_latency[stimulus_index]) begin
        fail($sformatf("expected beat of input cycle %0d leaves %0d cycles later, not D = %0d of its setting",
                       field_input_cycle(word), field_cycle(word) - field_input_cycle(word),
                       beat_latency[stimulus_index]));
      end
      if (beat_shortest[stimulus_index] > 0 && beat_latency[stimulus_index] >= 4 * beat_shortest[stimulus_index]) begin
        fail($sformatf("beat of input cycle %0d has D = %0d, not below four line periods of %0d",
                       field_input_cycle(word), beat_latency[stimulus_index], beat_shortest[stimulus_index]));
      end
      expected_beats++;
    end
    if (field_kind(word) != KIND_END) begin
      problem = "expected beats have no end entry";
      return;
    end
    if (int'(word[31:0]) != expected_beats) begin
      problem = $sformatf("expected end entry counts %0d beats, the file holds %0d", word[31:0], expected_beats);
      return;
    end

    // Give each beat of an early frame and each loose beat the time of the next beat with a fixed time, or the
    // end of the run
    limit = end_cycle + 1;
    for (int index = expected_beats - 1; index >= 0; index--) begin
      early_limit[index] = limit;
      if (!early[index] && !loose[index]) begin
        limit = field_cycle(expected[index]);
      end
    end

    $display("loaded %0d stimulus entries and %0d expected beats, end cycle %0d",
             stimulus_count, expected_beats, end_cycle);
  endtask

  // Append a line tick, or a reset that stops the line timer, after the timer's own ticks before it
  task automatic add_tick(int cycle, bit is_reset, int period_after, inout int running, inout int period);
    while (running >= 0 && running + period < cycle && tick_count < ENTRIES) begin
      running += period;
      tick_cycle[tick_count] = running;
      tick_reset[tick_count] = 1'b0;
      tick_count++;
    end
    if (tick_count < ENTRIES) begin
      tick_cycle[tick_count] = cycle;
      tick_reset[tick_count] = is_reset;
      tick_count++;
    end
    running = is_reset ? -1 : cycle;
    period = period_after;
  endtask

  // Mark the expected beats that the next tick cuts off (Specification, Cut-off rows). A row's view
  // period ends at the fourth tick after its own line start. The timer ticks every L of the setting
  // that was active when the last line start was taken, D = 3L + 300. Real ticks are taken from the expected
  // line starts, so a line start that never leaves (timestamp FIFO overflow, reset) is missed. That
  // only moves the end of a period later, so no issued pixel is marked.
  task automatic mark_fillers();
    int running;
    int period;
    int stimulus_index;
    int last_cycles [ISSUE_AHEAD];
    int period_end;
    int position;
    bit usable;
    bit marked;
    logic [3:0] flags;

    // Merge the expected line starts and the resets into the list of ticks
    running = -1;
    period = LINE_TIMER;
    tick_count = 0;
    cut_rows = 0;
    stimulus_index = 0;
    for (int index = 0; index < expected_beats; index++) begin
      filler[index] = 1'b0;
      flags = field_flags(expected[index]);
      if (flags[1] && !flags[3]) begin
        while (stimulus_index < stimulus_count
               && (field_kind(stimulus[stimulus_index]) != KIND_RESET
                   || field_cycle(stimulus[stimulus_index]) + RESET_DEPTH <= field_input_cycle(expected[index]))) begin
          if (field_kind(stimulus[stimulus_index]) == KIND_RESET) begin
            add_tick(field_cycle(stimulus[stimulus_index]) + RESET_DEPTH, 1'b1, LINE_TIMER, running, period);
          end
          stimulus_index++;
        end
        add_tick(field_input_cycle(expected[index]), 1'b0, (expected_latency[index] - VIEW_LEAD) / 3, running, period);
        row_tick[index] = tick_count - 1;
      end
    end
    while (stimulus_index < stimulus_count) begin
      if (field_kind(stimulus[stimulus_index]) == KIND_RESET) begin
        add_tick(field_cycle(stimulus[stimulus_index]) + RESET_DEPTH, 1'b1, LINE_TIMER, running, period);
      end
      stimulus_index++;
    end

    // Close the list with the timer's ticks up to the end of the run
    add_tick(end_cycle + 1, 1'b1, LINE_TIMER, running, period);

    // Walk each row: pixel x is a filler when x >= 4 and pixel x-4 leaves after edge T+3
    for (int index = 0; index < expected_beats; index++) begin
      flags = field_flags(expected[index]);
      if (!flags[1] || flags[3] || row_tick[index] + 4 >= tick_count) begin
        continue;
      end
      usable = 1'b1;
      for (int step = 1; step <= 4; step++) begin
        if (tick_reset[row_tick[index] + step]) begin
          usable = 1'b0;
        end
      end
      if (!usable) begin
        continue;
      end
      period_end = tick_cycle[row_tick[index] + 4];
      position = 0;
      marked = 1'b0;
      for (int beat = index; beat < expected_beats; beat++) begin
        flags = field_flags(expected[beat]);
        if (flags[3]) begin
          continue;
        end
        if (beat != index && flags[1]) begin
          break;
        end
        if (position >= ISSUE_AHEAD && last_cycles[position % ISSUE_AHEAD] > period_end + ISSUE_STOP) begin
          filler[beat] = 1'b1;
          marked |= field_kind(expected[beat]) == KIND_BEAT;
        end
        last_cycles[position % ISSUE_AHEAD] = field_cycle(expected[beat]);
        position++;
        if (flags[2]) begin
          break;
        end
      end
      if (marked) begin
        cut_rows++;
      end
    end
  endtask

  // Clock
  initial begin
    int period_ps;
    int high_ps;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    $display("clock period %0d ps", period_ps);
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // Stimulus state
  int drive_cycle = -RESET_CYCLES;
  int drive_entry = 0;
  int reset_until = 0;
  int rows = 0;
  logic [63:0] pattern = 64'h9e37_79b9_7f4a_7c15;

  // Set the inputs that edge cycle samples
  task automatic drive_inputs(int cycle);
    logic [3:0] kind;
    logic [3:0] flags;
    int length;

    vin_valid <= 1'b0;
    vin_data <= '0;
    vin_frame_start <= 1'b0;
    vin_line_start <= 1'b0;
    vin_line_end <= 1'b0;
    vin_config <= 1'b0;
    while (drive_entry < stimulus_count && field_cycle(stimulus[drive_entry]) == cycle) begin
      kind = field_kind(stimulus[drive_entry]);
      flags = field_flags(stimulus[drive_entry]);
      if (kind == KIND_BEAT) begin
        vin_valid <= 1'b1;
        {vin_config, vin_line_end, vin_line_start, vin_frame_start} <= flags;
        vin_data <= field_data(stimulus[drive_entry]);
        if (flags[1] && !flags[3]) begin
          rows++;
          if (flags[0]) begin
            $display("cycle %0d: frame start, input row %0d", cycle, rows);
          end else begin
            $display("cycle %0d: input row %0d", cycle, rows);
          end
        end
      end else if (kind == KIND_RESET) begin
        length = int'(stimulus[drive_entry][31:0]);
        if (cycle + length > reset_until) begin
          reset_until = cycle + length;
        end
        $display("cycle %0d: reset for %0d cycles", cycle, length);
      end
      drive_entry++;
    end
    rst_n <= (cycle >= 0 && cycle >= reset_until);

    // Step the plane bus pattern
    pattern = pattern ^ (pattern << 13);
    pattern = pattern ^ (pattern >> 7);
    pattern = pattern ^ (pattern << 17);
    gfx_plane_in <= pattern;
  endtask

  // Load one case of the run, restart the cycle count and hold the design in reset for RESET_CYCLES
  task automatic start_case();
    test_name = test_names[test_index];
    stimulus_path = $sformatf("%s/%s/stimulus.hex", case_directory, test_name);
    expected_path = $sformatf("%s/%s/expected.hex", case_directory, test_name);
    $display("test %s", test_name);
    loaded = 1'b0;
    expected_index = 0;
    beats_seen = 0;
    monitor_cycle = -RESET_CYCLES;
    drive_cycle = -RESET_CYCLES;
    drive_entry = 0;
    reset_until = 0;
    rows = 0;
    range_beats = 0;
    range_unspecified = 0;
    range_errors = 0;
    range_unspecified_errors = 0;
    filler_compared = 0;
    filler_black = 0;
    early_seen = 0;
    early_delay = 0;
    early_ahead = 0;
    free_seen = 0;
    free_wrong = 0;
    loose_seen = 0;
    loose_lost = 0;
    first_error_cycle = -1;
    load_vectors(load_problem);
    if (load_problem == "") begin
      mark_fillers();
      if (!$value$plusargs("max_cycles=%d", cycle_limit)) begin
        cycle_limit = end_cycle + WATCHDOG_MARGIN;
      end
      if (cycle_limit > CYCLE_LIMIT) begin
        cycle_limit = CYCLE_LIMIT;
      end
      drive_inputs(drive_cycle);
      loaded = 1'b1;
    end
  endtask

  // Load the run
  initial begin
    int start;

    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    if (!$value$plusargs("cases=%s", case_directory)) begin
      case_directory = "tests/cases";
    end
    start = 0;
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index == test_list.len() || test_list[index] == ",") begin
        test_names.push_back(test_list.substr(start, index - 1));
        start = index + 1;
      end
    end
    start_case();
  end

  // Output checks, then the inputs of the next cycle
  always @(posedge clk) begin
    int cycle;
    logic [127:0] word;
    logic [3:0] seen_flags;
    logic [3:0] flags;
    int latency;

    cycle = monitor_cycle;
    monitor_cycle++;

    // Drive the next cycle. Loading the next case of the run below drives its first cycle in place of this.
    if (loaded && !finished && drive_cycle < end_cycle) begin
      drive_cycle++;
      drive_inputs(drive_cycle);
    end

    if (loaded) begin
      // Check the plane bus feedthrough
      if (gfx_plane_out !== gfx_plane_in) begin
        fail($sformatf("cycle %0d: gfx_plane_out %016h differs from gfx_plane_in %016h",
                       cycle, gfx_plane_out, gfx_plane_in));
      end

      // Give up on the loose beats and the beats of an early frame that have not left before the next beat
      // with a fixed time. Only the early frame's count as missing.
      while (expected_index < expected_beats && (early[expected_index] || loose[expected_index])
             && cycle >= early_limit[expected_index]) begin
        if (loose[expected_index]) begin
          loose_lost++;
          expected_index++;
          continue;
        end
        missing_beats++;
        fail($sformatf("cycle %0d: beat of input cycle %0d, in a frame that starts early, has not left in order",
                       cycle, field_input_cycle(expected[expected_index])));
        if (field_kind(expected[expected_index]) == KIND_FREE) begin
          free_wrong++;
        end
        expected_index++;
      end

      // Check the output beat, or the idle port
      seen_flags = {vout_config, vout_line_end, vout_line_start, vout_frame_start};
      word = expected[expected_index];
      flags = field_flags(word);
      if (cycle >= 4 - RESET_CYCLES && expected_index < expected_beats && loose[expected_index]) begin
        if (vout_valid === 1'b1) begin
          beats_seen++;
          loose_seen++;
          expected_index++;
        end else if (vout_valid !== 1'b0) begin
          fail($sformatf("cycle %0d: vout_valid is %b while loose beats may leave", cycle, vout_valid));
        end else if (seen_flags !== 4'b0000 || vout_data !== '0) begin
          fail($sformatf("cycle %0d: idle port not zero, %s", cycle, describe(seen_flags, vout_data)));
        end
      end else if (cycle >= 4 - RESET_CYCLES && expected_index < expected_beats && early[expected_index]) begin
        if (vout_valid === 1'b1) begin
          beats_seen++;
          early_seen++;
          latency = cycle - field_input_cycle(word);
          if (field_kind(word) == KIND_FREE) begin
            free_seen++;
            if (latency < expected_latency[expected_index] || seen_flags !== field_flags(word)) begin
              free_wrong++;
            end
          end
          if (latency < expected_latency[expected_index]) begin
            early_ahead++;
            fail($sformatf("cycle %0d: early frame's beat of input cycle %0d leaves %0d cycles later, before its D = %0d",
                           cycle, field_input_cycle(word), latency, expected_latency[expected_index]));
          end else if (latency - expected_latency[expected_index] > early_delay) begin
            early_delay = latency - expected_latency[expected_index];
          end
          if (seen_flags !== field_flags(word)
              || (field_kind(word) == KIND_BEAT && vout_data !== field_data(word))
              || (field_kind(word) == KIND_UNSPECIFIED && $isunknown(vout_data))) begin
            wrong_beats++;
            fail($sformatf("cycle %0d: early frame's beat of input cycle %0d\n  expected %s\n  seen     %s",
                           cycle, field_input_cycle(word), describe_beat(word), describe(seen_flags, vout_data)));
          end
          if (!flags[3] && field_kind(word) != KIND_FREE) begin
            check_range(cycle, word, vout_data);
          end
          expected_index++;
        end else if (vout_valid !== 1'b0 || seen_flags !== 4'b0000 || vout_data !== '0) begin
          fail($sformatf("cycle %0d: idle port not zero, %s", cycle, describe(seen_flags, vout_data)));
        end
      end else if (cycle >= 4 - RESET_CYCLES) begin
        if (expected_index < expected_beats && field_cycle(word) == cycle) begin
          if (vout_valid !== 1'b1) begin
            missing_beats++;
            if (field_kind(word) == KIND_FREE) begin
              free_wrong++;
            end
            fail($sformatf("cycle %0d: missing beat of input cycle %0d, expected %s",
                           cycle, field_input_cycle(word), describe_beat(word)));
          end else begin
            beats_seen++;
            latency = cycle - field_input_cycle(word);
            if (field_kind(word) == KIND_FREE) begin
              free_seen++;
              if (latency != expected_latency[expected_index] || seen_flags !== field_flags(word)) begin
                free_wrong++;
              end
            end
            if (latency_first < 0) begin
              latency_first = latency;
            end else if (latency != latency_first) begin
              latency_constant = 1'b0;
            end
            if (latency != expected_latency[expected_index]) begin
              fail($sformatf("cycle %0d: beat of input cycle %0d has latency %0d, not %0d",
                             cycle, field_input_cycle(word), latency, expected_latency[expected_index]));
            end
            if (seen_flags !== field_flags(word)
                || (field_kind(word) == KIND_BEAT && vout_data !== field_data(word))
                || (field_kind(word) == KIND_UNSPECIFIED && $isunknown(vout_data))) begin
              wrong_beats++;
              fail($sformatf("cycle %0d: beat of input cycle %0d\n  expected %s\n  seen     %s",
                             cycle, field_input_cycle(word), describe_beat(word), describe(seen_flags, vout_data)));
            end

            // Check the codes of every pixel beat, specified or not, but for free beats
            if (!flags[3] && field_kind(word) != KIND_FREE) begin
              check_range(cycle, word, vout_data);
            end

            // Count the compared filler beats of cut-off rows
            if (filler[expected_index] && field_kind(word) == KIND_BEAT) begin
              filler_compared++;
              if (field_data(word) == BLACK_PAIR) begin
                filler_black++;
              end
            end

            if (flags[1] && !flags[3]) begin
              $display("cycle %0d: output row of input cycle %0d", cycle, field_input_cycle(word));
            end
          end
          expected_index++;
        end else if (vout_valid !== 1'b0) begin
          unexpected_beats++;
          if (expected_index < expected_beats) begin
            fail($sformatf("cycle %0d: unexpected beat %s, next expected beat at cycle %0d",
                           cycle, describe(seen_flags, vout_data), field_cycle(word)));
          end else begin
            fail($sformatf("cycle %0d: unexpected beat %s after the last expected beat",
                           cycle, describe(seen_flags, vout_data)));
          end
        end else if (seen_flags !== 4'b0000 || vout_data !== '0) begin
          fail($sformatf("cycle %0d: idle port not zero, %s", cycle, describe(seen_flags, vout_data)));
        end
      end

      // Report progress
      if (cycle > 0 && cycle % PROGRESS_INTERVAL == 0) begin
        $display("cycle %0d: %0d of %0d beats checked, %0d errors", cycle, expected_index, expected_beats, errors);
      end

      // End the run
      if (cycle >= cycle_limit) begin
        $display("ERROR: watchdog at cycle %0d, the run should have ended at cycle %0d", cycle, end_cycle);
        $display("BENCH FAIL");
        finished = 1'b1;
        $finish;
      end else if (cycle == end_cycle) begin
        while (expected_index < expected_beats && loose[expected_index]) begin
          loose_lost++;
          expected_index++;
        end
        if (expected_index != expected_beats) begin
          fail($sformatf("%0d expected beats were never checked", expected_beats - expected_index));
          for (int index = expected_index; index < expected_beats; index++) begin
            if (field_kind(expected[index]) == KIND_FREE) begin
              free_wrong++;
            end
          end
        end
        $display("cycle %0d: end, %0d beats seen of %0d, %0d errors", cycle, beats_seen, expected_beats, errors);
        $write("range: %0d pixel beats checked, %0d of them unspecified, ", range_beats, range_unspecified);
        $display("%0d components outside %0d to %0d (%0d in unspecified beats)",
                 range_errors, CODE_LOWEST, CODE_HIGHEST, range_unspecified_errors);
        $display("cut-off: %0d filler beats of %0d cut-off rows compared, %0d of them expected black",
                 filler_compared, cut_rows, filler_black);
        if (early_frames > 0) begin
          $write("early: %0d frames, %0d of %0d beats seen in order, ", early_frames, early_seen, early_beats);
          $display("%0d of them before D, the others at most %0d cycles after D", early_ahead, early_delay);
        end
        if (free_beats > 0) begin
          $write("free: %0d beats with free pixel values, %0d seen, ", free_beats, free_seen);
          $display("%0d of them missing, off their time or with other sideband bits", free_wrong);
        end
        if (loose_beats > 0) begin
          $display("loose: %0d beats of rows whose output is not specified, %0d left before the next fixed beat, %0d did not",
                   loose_beats, loose_seen, loose_lost);
        end
        $display("beats: %0d missing, %0d with other data or sideband bits, %0d unexpected; first error at cycle %0d",
                 missing_beats, wrong_beats, unexpected_beats, first_error_cycle);
        if (test_names.size() == 1 && test_name == "workload" && errors == 0) begin
          $display("FIGURE line_cycles %0d", shortest_line);
          if (latency_constant && latency_first >= 0) begin
            $display("FIGURE latency_cycles %0d", latency_first);
          end
        end
        if (test_index + 1 < test_names.size() && !(errors == 0 && beats_seen + loose_lost == expected_beats)) begin
          $display("ERROR: test %s failed, %0d errors so far", test_name, errors);
        end
        if (test_index + 1 < test_names.size()) begin
          test_index++;
          start_case();
        end else begin
          if (errors == 0 && beats_seen + loose_lost == expected_beats) begin
            $display("BENCH PASS");
          end else begin
            $display("BENCH FAIL");
          end
          finished = 1'b1;
          $finish;
        end
      end
    end else if (load_problem != "") begin
      $display("ERROR: %s", load_problem);
      $display("BENCH FAIL");
      finished = 1'b1;
      $finish;
    end else if (cycle >= CYCLE_LIMIT) begin
      $display("ERROR: watchdog at cycle %0d before the vectors were loaded", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
