`timescale 1ns / 1ps

// Self-checking top-level testbench of kirkconnel_chip
module kirkconnel_tb;

  localparam int FRAME_MEMORY_WORDS = 1 << 21;
  localparam int EXPECTED_MEMORY_WORDS = 1 << 16;
  localparam int MAX_FRAMES = 1024;
  localparam int FRAME_PERIOD_CYCLES = 30000;
  localparam int MAX_TRANSFERS_AFTER_READY = 8;
  localparam int QUEUE_WORDS = 512;
  localparam int FRAME_CYCLES_SLACK = 1000;
  localparam int TINY_FRAMES = 24;
  localparam int SATURATION_FRAMES = 510;
  localparam string BIST_FILL_CASE = "stall";
  localparam real CAM_PERIOD_NS = 16.666;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam logic [31:0] IDCODE = 32'h44B43001;

  // STATUS: bit 4 (queue_high) is sticky and cleared by writing 1; bit 5 reads 1 from revision 2.1 on
  localparam logic [15:0] STATUS_QUEUE_HIGH = 16'h0010;
  localparam logic [15:0] STATUS_REVISION = 16'h0020;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_THRESHOLD = 7'h02;
  localparam logic [6:0] REG_MIN_AREA = 7'h03;
  localparam logic [6:0] REG_LINK_DISTANCE = 7'h04;
  localparam logic [6:0] REG_STATUS = 7'h05;
  localparam logic [6:0] REG_FRAME_COUNT = 7'h06;
  localparam logic [6:0] REG_DROP_COUNT = 7'h07;
  localparam logic [6:0] REG_FRAME_CYCLES = 7'h08;
  localparam logic [6:0] REG_MAX_FRAME_CYCLES = 7'h09;
  localparam logic [6:0] REG_BIST_RESULT = 7'h0A;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_START = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // Pins
  logic        core_clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic        cam_clk;
  logic [15:0] cam_data;
  logic        cam_fval;
  logic        cam_lval;
  logic        cam_dval;
  logic        host_clk;
  logic [15:0] host_data;
  logic        host_valid;
  logic        host_ready;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        tap_tck;
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;
  logic        tap_trst_n;

  kirkconnel_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .cam_clk    (cam_clk),
    .cam_data   (cam_data),
    .cam_fval   (cam_fval),
    .cam_lval   (cam_lval),
    .cam_dval   (cam_dval),
    .host_clk   (host_clk),
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .tap_tck    (tap_tck),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .tap_trst_n (tap_trst_n)
  );

  // Run settings
  string       test_name;
  string       case_argument;
  real         core_period_ns;
  real         spi_half_ns;
  int unsigned random_state;
  int          error_count;
  int          max_errors;
  real         watchdog_ns;

  // Clocks, asynchronous to each other
  initial begin
    core_clk = 1'b0;
    #1.3;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // A frame that must start at a given core_clk edge holds cam_clk low until camera_rise_ns. Only the
  // overflow test and the fast frame of the lines run move camera_period_ns off CAM_PERIOD_NS.
  real camera_rise_ns;
  real camera_period_ns;

  initial begin
    cam_clk = 1'b0;
    camera_rise_ns = 0.0;
    camera_period_ns = CAM_PERIOD_NS;
    #3.1;
    forever begin
      #(camera_period_ns / 2.0);
      cam_clk = 1'b1;
      #(camera_period_ns / 2.0);
      cam_clk = 1'b0;
      if (camera_rise_ns > $realtime + CAM_PERIOD_NS / 2.0) begin
        #(camera_rise_ns - $realtime - CAM_PERIOD_NS / 2.0);
      end
      camera_rise_ns = 0.0;
    end
  end

  longint  core_cycle;
  realtime last_core_rise;
  realtime core_period_seen;
  realtime last_tck_fall;

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    core_period_seen = $realtime - last_core_rise;
    last_core_rise = $realtime;
  end

  always @(negedge tap_tck) begin
    last_tck_fall = $realtime;
  end

  // Watchdog
  initial begin
    forever begin
      #10000;
      if ($realtime > watchdog_ns) begin
        $display("ERROR at %0.1f ns: watchdog expired in test %s", $realtime, test_name);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    end
  end

  function automatic void set_watchdog(input real cycles);
    watchdog_ns = $realtime + cycles * core_period_ns;
  endfunction

  // Verdict
  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  task automatic report_error(input string message);
    error_count = error_count + 1;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (error_count >= max_errors) begin
      finish_run();
    end
  endtask

  task automatic check_equal(input longint actual, input longint expected, input string what);
    if (actual != expected) begin
      report_error($sformatf("%s: got 0x%0h, expected 0x%0h", what, actual, expected));
    end
  endtask

  // Bench random numbers, independent of the simulator's generator
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  // Case files
  logic [15:0] settings_memory [0:2 * MAX_FRAMES + 3];
  logic [15:0] frame_memory [0:FRAME_MEMORY_WORDS - 1];
  logic [63:0] expected_memory [0:EXPECTED_MEMORY_WORDS - 1];
  int          frame_offset [0:MAX_FRAMES - 1];
  int          frame_last_word [0:MAX_FRAMES - 1];
  int          frame_objects [0:MAX_FRAMES - 1];
  int          case_frames;
  int          case_threshold;
  int          case_min_area;
  int          case_link_distance;
  int          case_expected_count;

  task automatic load_case(input string name);
    string folder;
    int    offset;
    int    lines;
    int    pairs;
    int    trailers;
    logic [63:0] word;

    folder = {"tests/cases/", name, "/"};

    // A file that cannot be read leaves its sentinel in place, which no valid file holds
    foreach (settings_memory[i]) begin
      settings_memory[i] = 16'hFFFF;
    end
    frame_memory[0] = 16'hFFFF;
    expected_memory[0] = '1;

    $readmemh({folder, "settings.hex"}, settings_memory);
    case_threshold = int'(settings_memory[0]);
    case_min_area = int'(settings_memory[1]);
    case_link_distance = int'(settings_memory[2]);
    case_frames = int'(settings_memory[3]);
    if (case_frames < 1 || case_frames > MAX_FRAMES || settings_memory[3 + 2 * case_frames] === 16'hFFFF) begin
      report_error($sformatf("case %s: settings.hex missing or bad (frame count %0d)", name, case_frames));
      finish_run();
    end

    $readmemh({folder, "frames.hex"}, frame_memory);
    if (frame_memory[0] === 16'hFFFF || $isunknown(frame_memory[0])) begin
      report_error($sformatf("case %s: frames.hex missing or bad", name));
      finish_run();
    end

    // A header with bit 15 set is followed by the pair count of each line
    offset = 0;
    for (int k = 0; k < case_frames; k++) begin
      frame_offset[k] = offset;
      lines = int'(frame_memory[offset][14:8]);
      if (frame_memory[offset][15]) begin
        pairs = 0;
        for (int line = 0; line < lines; line++) begin
          pairs = pairs + int'(frame_memory[offset + 1 + line][7:0]);
        end
        offset = offset + 1 + lines + pairs;
      end else begin
        pairs = int'(frame_memory[offset][7:0]);
        offset = offset + 1 + lines * pairs;
      end
      if (offset > FRAME_MEMORY_WORDS) begin
        report_error($sformatf("case %s: frames do not fit the bench memory", name));
        finish_run();
      end
    end

    $readmemh({folder, "expected.hex"}, expected_memory);
    case_expected_count = int'(expected_memory[0]);
    if (expected_memory[0] >= 64'(EXPECTED_MEMORY_WORDS) || case_expected_count < 1) begin
      report_error($sformatf("case %s: expected.hex missing or bad", name));
      finish_run();
    end

    // Frame boundaries in the expected words
    trailers = 0;
    for (int i = 1; i <= case_expected_count; i++) begin
      word = expected_memory[i];
      if (word[63] && word[62]) begin
        if (trailers >= case_frames || int'(word[61:46]) != trailers) begin
          report_error($sformatf("case %s: trailer %0d out of order in expected.hex", name, trailers));
          finish_run();
        end
        frame_last_word[trailers] = i;
        frame_objects[trailers] = int'(word[45:42]);
        trailers = trailers + 1;
      end
    end
    if (trailers != case_frames) begin
      report_error($sformatf("case %s: %0d trailers for %0d frames", name, trailers, case_frames));
      finish_run();
    end
    $display("INFO case %s: %0d frames, %0d expected words, threshold %0d, min_area %0d, link_distance %0d",
             name, case_frames, case_expected_count, case_threshold, case_min_area, case_link_distance);
  endtask

  function automatic int frame_first_word(input int frame);
    if (frame == 0) begin
      return 1;
    end
    return frame_last_word[frame - 1] + 1;
  endfunction

  function automatic int frame_word_count(input int frame);
    return frame_last_word[frame] - frame_first_word(frame) + 1;
  endfunction

  // Frame k starts a gap after frame k-1 ends, or a frame period (30,000 core cycles unless the run sets
  // another) after it started for a gap of 0. Bit 15 of a gap marks a frame with the mask of the frame before.
  longint frame_period;

  function automatic int frame_gap(input int k);
    return int'(settings_memory[4 + k][14:0]);
  endfunction

  function automatic bit same_mask(input int k);
    return k > 0 && k < case_frames && settings_memory[4 + k][15];
  endfunction

  // MIN_AREA that the tracer applies to frame k
  function automatic int frame_min_area(input int k);
    return int'(settings_memory[4 + case_frames + k]);
  endfunction

  function automatic longint frame_start_after(input int k, input longint previous_start, input longint previous_end);
    int gap;
    gap = frame_gap(k);
    if (gap == 0) begin
      return (previous_start + frame_period > previous_end) ? previous_start + frame_period : previous_end;
    end
    return previous_end + longint'(gap) * 16;
  endfunction

  function automatic string describe_word(input logic [63:0] word);
    if (word[63] && word[62]) begin
      return $sformatf("trailer frame %0d count %0d overflow %0d drops %0d", word[61:46], word[45:42],
                       word[41], word[40:33]);
    end
    if (word[63]) begin
      return $sformatf("object frame %0d index %0d track %0d new %0d long %0d length %0d area %0d",
                       word[61:46], word[45:42], word[41:34], word[33], word[32], word[31:20], word[19:5]);
    end
    return $sformatf("body %016h", word);
  endfunction

  // Expected host words
  logic [63:0] expected_queue [$];
  logic [63:0] received_words [$];
  bit          host_compare_on;

  task automatic expect_words(input int first, input int last, input int frame_shift, input int first_drops);
    logic [63:0] word;
    bit          first_trailer;
    first_trailer = 1'b1;
    for (int i = first; i <= last; i++) begin
      word = expected_memory[i];
      if (word[63]) begin
        word[61:46] = word[61:46] + 16'(frame_shift);
      end
      if (word[63] && word[62] && first_trailer) begin
        word[40:33] = word[40:33] + 8'(first_drops);
        first_trailer = 1'b0;
      end
      expected_queue.push_back(word);
    end
  endtask

  task automatic expect_case(input int frame_shift, input int first_drops);
    expect_words(1, case_expected_count, frame_shift, first_drops);
  endtask

  // Camera source
  int      camera_frame;
  int      camera_line;
  int      camera_front_porch;
  int      camera_blank_min;
  int      camera_blank_max;
  int      camera_dval_gap_percent;
  int      frames_since_reset;
  longint  last_frame_start_cycle;
  longint  last_frame_end_cycle;
  realtime last_pair_time [0:MAX_FRAMES - 1];

  task automatic camera_cycle(input logic fval, input logic lval, input logic dval, input logic [15:0] data);
    @(negedge cam_clk);
    cam_fval = fval;
    cam_lval = lval;
    cam_dval = dval;
    cam_data = data;
  endtask

  // A line shorter than the first is followed by one more blank cycle for each group of eight pixels that
  // it lacks, which gives the front end time to pad it.
  task automatic send_frame(input int k);
    int offset;
    int lines;
    int pairs;
    int first_pairs;
    int blank;
    bit ragged;
    offset = frame_offset[k];
    lines = int'(frame_memory[offset][14:8]);
    first_pairs = int'(frame_memory[offset][7:0]);
    ragged = frame_memory[offset][15];
    pairs = first_pairs;
    offset = offset + 1 + (ragged ? lines : 0);
    last_frame_start_cycle = core_cycle;
    camera_frame = k;
    camera_line = 0;
    for (int p = 0; p < camera_front_porch; p++) begin
      camera_cycle(1'b1, 1'b0, 1'b0, 16'(next_random()));
    end
    for (int line = 0; line < lines; line++) begin
      camera_line = line;
      if (ragged) begin
        pairs = int'(frame_memory[frame_offset[k] + 1 + line][7:0]);
      end
      for (int pair = 0; pair < pairs; pair++) begin
        while (random_range(0, 99) < camera_dval_gap_percent) begin
          camera_cycle(1'b1, 1'b1, 1'b0, 16'(next_random()));
        end
        camera_cycle(1'b1, 1'b1, 1'b1, frame_memory[offset + pair]);
      end
      offset = offset + pairs;
      if (line == lines - 1 && frames_since_reset < MAX_FRAMES) begin
        last_pair_time[frames_since_reset] = $realtime + CAM_PERIOD_NS / 2.0;
      end
      blank = random_range(camera_blank_min, camera_blank_max);
      if (pairs < first_pairs) begin
        blank = blank + (first_pairs - pairs + 3) / 4;
      end
      for (int b = 0; b < blank; b++) begin
        camera_cycle(1'b1, 1'b0, 1'b0, 16'(next_random()));
      end
    end
    camera_cycle(1'b0, 1'b0, 1'b0, 16'(next_random()));
    camera_cycle(1'b0, 1'b0, 1'b0, 16'h0000);
    frames_since_reset = frames_since_reset + 1;
    last_frame_end_cycle = core_cycle;
    camera_frame = -1;
  endtask

  // Frames first..last of the loaded case, spaced as the case asks (never closer than the camera allows)
  task automatic wait_frame_slot(input int k);
    longint start;
    start = frame_start_after(k, last_frame_start_cycle, last_frame_end_cycle);
    while (core_cycle < start) begin
      @(posedge core_clk);
    end
  endtask

  // A frame with the mask of the frame before it must take the same FRAME_CYCLES, because the trace interval
  // depends on the mask alone. Such a group goes out with a fixed camera timing, each frame first sampled mid-way
  // between two core_clk edges. Repeat j starts 16 * gap + j core cycles after the frame before, so that from
  // one repeat to the next the first record is opened one cycle later against the trailer before it. Frame
  // numbers are case frame numbers here, since run_case starts from reset.
  task automatic send_case_frames(input int first, input int last);
    int          saved_porch;
    int          saved_blank_min;
    int          saved_blank_max;
    int          saved_gap_percent;
    int          repeat_index;
    longint      group_start;
    logic [15:0] group_cycles;

    repeat_index = 0;
    group_start = 0;
    group_cycles = '0;
    for (int k = first; k <= last; k++) begin
      if (!same_mask(k) && !same_mask(k + 1)) begin
        if (k > 0) begin
          wait_frame_slot(k);
        end
        send_frame(k);
        continue;
      end

      if (same_mask(k)) begin
        repeat_index = repeat_index + 1;
        group_start = group_start + 16 * frame_gap(k) + repeat_index;
      end else begin
        if (k > 0) begin
          wait_frame_slot(k);
        end
        repeat_index = 0;
        @(negedge core_clk);
        group_start = core_cycle + 8;
      end
      camera_start_at(group_start);

      saved_porch = camera_front_porch;
      saved_blank_min = camera_blank_min;
      saved_blank_max = camera_blank_max;
      saved_gap_percent = camera_dval_gap_percent;
      camera_style(1, 4, 4, 0);
      send_frame(k);
      camera_style(saved_porch, saved_blank_min, saved_blank_max, saved_gap_percent);
      check_group_cycles(k, repeat_index, group_cycles);
    end
  endtask

  // The next frame is first sampled mid-way after the core_clk rise that makes core_cycle equal to start_cycle
  task automatic camera_start_at(input longint start_cycle);
    @(negedge core_clk);
    if (core_cycle > start_cycle - 4) begin
      report_error($sformatf("frame start at core cycle %0d missed, now %0d", start_cycle, core_cycle));
    end
    while (core_cycle < start_cycle - 4) begin
      @(negedge core_clk);
    end
    camera_rise_ns = $realtime + 4.0 * core_period_ns;
  endtask

  task automatic check_group_cycles(input int k, input int repeat_index, inout logic [15:0] group_cycles);
    logic [15:0] cycles;
    longint      limit;

    limit = core_cycle + 200000;
    while (last_trailer_number < k && core_cycle < limit) begin
      @(posedge core_clk);
    end
    if (last_trailer_number < k) begin
      report_error($sformatf("no trailer of frame %0d, so its FRAME_CYCLES was not read", k));
      return;
    end

    spi_read(REG_FRAME_CYCLES, cycles);
    if (repeat_index == 0) begin
      $display("INFO frame %0d: FRAME_CYCLES %0d", k, cycles);
      group_cycles = cycles;
    end else begin
      $display("INFO frame %0d: FRAME_CYCLES %0d, the mask of frame %0d, repeat %0d", k, cycles, k - repeat_index,
               repeat_index);
      if (cycles !== group_cycles) begin
        report_error($sformatf("FRAME_CYCLES %0d for the mask of frame %0d, which took %0d", cycles,
                               k - repeat_index, group_cycles));
      end
    end
  endtask

  // Frame whose later lines are much shorter than the first, so padding outruns the camera. The short lines
  // have one, two or four pairs, so they end inside or at the end of their first group of eight pixels.
  task automatic send_short_line_frame();
    camera_frame = MAX_FRAMES;
    camera_cycle(1'b1, 1'b0, 1'b0, 16'h0000);
    for (int line = 0; line < 64; line++) begin
      for (int pair = 0; pair < (line == 0 ? 128 : 1 << (line % 3)); pair++) begin
        camera_cycle(1'b1, 1'b1, 1'b1, 16'(next_random()));
      end
      camera_cycle(1'b1, 1'b0, 1'b0, 16'h0000);
    end
    camera_cycle(1'b0, 1'b0, 1'b0, 16'h0000);
    camera_cycle(1'b0, 1'b0, 1'b0, 16'h0000);
    frames_since_reset = frames_since_reset + 1;
    camera_frame = -1;
  endtask

  // Region of 64 pixels and 48 lines whose later lines have one pair each, so seven groups of each are
  // padded. Each short line is followed by the seven blank cycles that the camera port asks for.
  task automatic send_narrow_frame();
    camera_frame = MAX_FRAMES;
    camera_cycle(1'b1, 1'b0, 1'b0, 16'h0000);
    for (int line = 0; line < 48; line++) begin
      for (int pair = 0; pair < (line == 0 ? 32 : 1); pair++) begin
        camera_cycle(1'b1, 1'b1, 1'b1, 16'(next_random()));
      end
      repeat (line == 0 ? 2 : 7) camera_cycle(1'b1, 1'b0, 1'b0, 16'h0000);
    end
    if (frames_since_reset < MAX_FRAMES) begin
      last_pair_time[frames_since_reset] = $realtime;
    end
    camera_cycle(1'b0, 1'b0, 1'b0, 16'h0000);
    camera_cycle(1'b0, 1'b0, 1'b0, 16'h0000);
    frames_since_reset = frames_since_reset + 1;
    camera_frame = -1;
  endtask

  // One line of two pairs, close to the shortest frame the camera bus allows
  task automatic send_tiny_frame();
    camera_frame = MAX_FRAMES;
    for (int pair = 0; pair < 2; pair++) begin
      camera_cycle(1'b1, 1'b1, 1'b1, 16'(next_random()));
    end
    if (frames_since_reset < MAX_FRAMES) begin
      last_pair_time[frames_since_reset] = $realtime + CAM_PERIOD_NS / 2.0;
    end
    camera_cycle(1'b0, 1'b0, 1'b0, 16'h0000);
    camera_cycle(1'b0, 1'b0, 1'b0, 16'h0000);
    frames_since_reset = frames_since_reset + 1;
    camera_frame = -1;
  endtask

  // Lines of random pairs, two blank cycles after each
  task automatic send_random_frame(input int lines, input int pairs);
    camera_frame = MAX_FRAMES;
    for (int line = 0; line < lines; line++) begin
      for (int pair = 0; pair < pairs; pair++) begin
        camera_cycle(1'b1, 1'b1, 1'b1, 16'(next_random()));
      end
      if (line < lines - 1) begin
        repeat (2) camera_cycle(1'b1, 1'b0, 1'b0, 16'h0000);
      end
    end
    if (frames_since_reset < MAX_FRAMES) begin
      last_pair_time[frames_since_reset] = $realtime + CAM_PERIOD_NS / 2.0;
    end
    camera_cycle(1'b0, 1'b0, 1'b0, 16'h0000);
    camera_cycle(1'b0, 1'b0, 1'b0, 16'h0000);
    frames_since_reset = frames_since_reset + 1;
    camera_frame = -1;
  endtask

  // A burst of tiny frames, then one more after a pause so that a trailer reports the burst's drops
  task automatic send_tiny_burst(input int frames, input int pause);
    for (int i = 0; i < frames; i++) begin
      send_tiny_frame();
    end
    repeat (pause) @(posedge core_clk);
    send_tiny_frame();
  endtask

  task automatic camera_style(input int porch, input int blank_min, input int blank_max, input int gap_percent);
    camera_front_porch = porch;
    camera_blank_min = blank_min;
    camera_blank_max = blank_max;
    camera_dval_gap_percent = gap_percent;
  endtask

  task automatic wait_mid_frame(input int k);
    int lines;
    lines = int'(frame_memory[frame_offset[k]][14:8]);
    while (camera_frame != k || camera_line < lines / 2) begin
      @(negedge cam_clk);
    end
  endtask

  // Reset pin
  realtime rst_fall_time;
  realtime rst_rise_time;
  bit      host_reset_window;
  int      quiet_launches;
  bit      bist_hold_active;
  realtime bist_start_time;
  bit      queue_high_expected;

  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    host_reset_window = 1'b1;
    queue_high_expected = 1'b0;
  end

  always @(posedge rst_n) begin
    rst_rise_time = $realtime;
    quiet_launches = 4;
    bist_hold_active = 1'b0;
    frames_since_reset = 0;
  end

  task automatic pulse_reset(input int low_cycles);
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge core_clk);
    #(core_period_ns * 0.6);
    rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  // Host sink and host bus rules
  bit          monitor_armed;
  logic        sampled_clk;
  logic        sampled_valid;
  logic [15:0] sampled_data;
  int          word_parts;
  logic [63:0] word_buffer;
  realtime     word_start_time;
  longint      words_received;
  int          trailers_received;
  int          trailer_drops_total;
  int          last_trailer_number;
  int          disabled_frames;
  int          partial_words_dropped;
  realtime     ready_fall_time;
  int          transfers_after_ready_fall;
  int          most_transfers_after_ready_fall;
  bit          host_ready_random;
  int          host_window_frame;
  real         host_window_latency;
  bit          show_words;
  bit          show_latency;
  bit          latency_checks_on;
  real         latency_last;
  real         latency_max;
  real         latency_sum;
  int          latency_count;

  always @(posedge rst_n) begin
    last_trailer_number = -1;
    disabled_frames = 0;
    latency_max = 0.0;
    latency_sum = 0.0;
    latency_count = 0;
  end

  always @(negedge host_ready) begin
    ready_fall_time = $realtime;
    transfers_after_ready_fall = 0;
  end

  always @(posedge host_ready) begin
    transfers_after_ready_fall = 0;
  end

  task automatic set_host_ready(input logic value);
    @(posedge core_clk);
    #(core_period_ns * 0.37);
    host_ready = value;
  endtask

  // Multicycle rule of the host outputs: they change only at core_clk edges at which host_clk rises.
  // host_valid and host_data are watched for any change. host_clk, which toggles every cycle, is sampled
  // instead (an event on it would slow every run by a fifth): at every falling core_clk edge (host_sample
  // below) and just before every rising edge, where it must still hold its value of the falling edge before,
  // so that a change between a falling and the next rising edge, such as at a cam_clk edge, fails. A host_clk
  // pulse that begins and ends between two core_clk edges would pass unseen.
  always @(posedge core_clk) begin
    if (monitor_armed) begin
      assert (host_clk === sampled_clk && host_valid === sampled_valid && host_data === sampled_data)
      else $error("host pins changed between a falling and the next rising core_clk edge");
    end
  end

  always @(host_valid or host_data) begin
    if (monitor_armed) begin
      assert ($realtime == last_core_rise)
      else $error("host_valid or host_data changed away from a core_clk rising edge");
    end
  end

  always @(negedge core_clk) begin
    if (monitor_armed) begin
      host_sample();
    end
    sampled_clk = host_clk;
    sampled_valid = host_valid;
    sampled_data = host_data;
  end

  task automatic host_sample();
    bit launch;
    bit changed;
    bit reset_clear;
    launch = (host_clk === 1'b1) && (sampled_clk === 1'b0);
    changed = (host_valid !== sampled_valid) || (host_data !== sampled_data);
    reset_clear = host_reset_window && (host_valid === 1'b0) && (host_data === 16'h0000) && (host_clk === 1'b0);

    assert (!changed || launch || reset_clear)
    else $error("host_data or host_valid changed at a core_clk edge without a host_clk rise");

    if (!host_reset_window && host_clk === sampled_clk) begin
      report_error("host_clk did not toggle");
    end

    if (rst_n === 1'b0 && $realtime - rst_fall_time > 6.0 * core_period_ns
        && (host_valid !== 1'b0 || host_clk !== 1'b0)) begin
      report_error("host_valid or host_clk high while rst_n is low");
    end

    if (bist_hold_active && $realtime - bist_start_time > 16.0 * core_period_ns
        && (host_valid !== 1'b0 || host_clk !== 1'b0)) begin
      report_error("host_valid or host_clk high during BIST");
    end

    if (changed && !launch && word_parts != 0) begin
      partial_words_dropped = partial_words_dropped + 1;
      $display("INFO %0.1f ns: host dropped a partial word of %0d transfers at a reset", $realtime, word_parts);
      word_parts = 0;
    end

    if (launch) begin
      if (host_reset_window && rst_n === 1'b1 && !bist_hold_active && $realtime > rst_rise_time) begin
        host_reset_window = 1'b0;
      end
      if (quiet_launches > 0) begin
        if (host_valid !== 1'b0) begin
          report_error("host_valid high within four host_clk cycles after rst_n");
        end
        quiet_launches = quiet_launches - 1;
      end
      if (host_valid === 1'b1) begin
        host_transfer(host_data, last_core_rise);
      end else if (word_parts != 0) begin
        if (!host_reset_window) begin
          report_error($sformatf("host_valid fell after %0d transfers of a word", word_parts));
        end
        partial_words_dropped = partial_words_dropped + 1;
        word_parts = 0;
      end else if (host_valid !== 1'b0) begin
        report_error("host_valid unknown");
      end
    end
  endtask

  task automatic host_transfer(input logic [15:0] data, input realtime launch_time);
    if (word_parts == 0) begin
      word_start_time = launch_time;
    end
    word_buffer = {word_buffer[47:0], data};
    word_parts = word_parts + 1;
    if (host_ready === 1'b0 && launch_time > ready_fall_time) begin
      transfers_after_ready_fall = transfers_after_ready_fall + 1;
      if (transfers_after_ready_fall > most_transfers_after_ready_fall) begin
        most_transfers_after_ready_fall = transfers_after_ready_fall;
      end
      if (transfers_after_ready_fall > MAX_TRANSFERS_AFTER_READY) begin
        report_error($sformatf("%0d transfers after host_ready fell", transfers_after_ready_fall));
      end
    end
    if (word_parts == 4) begin
      word_parts = 0;
      host_word(word_buffer, word_start_time);
    end
  endtask

  task automatic host_word(input logic [63:0] word, input realtime start_time);
    logic [63:0] expected;
    int          frame;
    real         latency;
    words_received = words_received + 1;
    if (show_words) begin
      $display("WORD %0d at %0.1f ns: %016h %s", words_received, start_time, word, describe_word(word));
    end
    if (!host_compare_on) begin
      received_words.push_back(word);
    end
    if (host_compare_on) begin
      if (expected_queue.size() == 0) begin
        report_error($sformatf("unexpected host word %016h (%s)", word, describe_word(word)));
      end else begin
        expected = expected_queue.pop_front();
        if (word !== expected) begin
          report_error($sformatf("host word %0d: got %016h (%s), expected %016h (%s)", words_received, word,
                                 describe_word(word), expected, describe_word(expected)));
        end
      end
    end
    if (word[63] && word[62]) begin
      trailers_received = trailers_received + 1;
      trailer_drops_total = trailer_drops_total + int'(word[40:33]);
      frame = int'(word[61:46]);

      // Frame numbers count every frame start, so a trailer follows the previous one by 1 + its drops, plus
      // any frames that started while enable was 0
      if (word[40:33] != 8'd255 && word[61:46] !== 16'(last_trailer_number + 1 + int'(word[40:33]) + disabled_frames)
          || word[40:33] == 8'd255 && frame < last_trailer_number + 256) begin
        report_error($sformatf("trailer of frame %0d with %0d drops after the trailer of frame %0d", frame,
                               word[40:33], last_trailer_number));
      end
      last_trailer_number = frame;
      disabled_frames = 0;
      if (frame < frames_since_reset && frame < MAX_FRAMES) begin
        latency = (start_time - last_pair_time[frame]) / core_period_ns;
        if (show_latency) begin
          $display("INFO frame %0d: last pixel to trailer %0.0f core cycles at the pins%s", frame, latency,
                   (frame == host_window_frame) ? ", held for the host's window" : "");
        end
      end

      // A trailer that waited for the host's window says nothing of the chip's latency
      if (frame == host_window_frame) begin
        host_window_latency = latency;
      end else if (frame < frames_since_reset && frame < MAX_FRAMES) begin
        latency_last = latency;
        latency_sum = latency_sum + latency;
        latency_count = latency_count + 1;
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
    end
  endtask

  task automatic clear_host_counts();
    trailers_received = 0;
    trailer_drops_total = 0;
  endtask

  task automatic wait_for_expected(input longint timeout_cycles, input int settle_cycles, input string what);
    longint limit;
    limit = core_cycle + timeout_cycles;
    while (expected_queue.size() != 0 && core_cycle < limit) begin
      @(posedge core_clk);
    end
    if (expected_queue.size() != 0) begin
      report_error($sformatf("%s: %0d expected host words never came, next %016h (%s)", what,
                             expected_queue.size(), expected_queue[0], describe_word(expected_queue[0])));
      expected_queue.delete();
    end
    repeat (settle_cycles) @(posedge core_clk);
  endtask

  task automatic wait_host_transfers(input int parts, input longint timeout_cycles);
    longint limit;
    limit = core_cycle + timeout_cycles;
    while (word_parts != parts && core_cycle < limit) begin
      @(negedge core_clk);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // queue_high against the event queue's own free-word count. Only a build with the queue probe (RTL)
  // sees the count; there every STATUS read is judged against the flag that the count gives. Elsewhere,
  // as in the netlist runs, bit 4 is judged at the pins alone.
`ifdef QUEUE_PROBE
  localparam bit QUEUE_PROBE_ON = 1'b1;
  logic [9:0] queue_free_words;

  queue_probe u_queue_probe (
    .free_words (queue_free_words)
  );
`else
  localparam bit QUEUE_PROBE_ON = 1'b0;
  logic [9:0] queue_free_words = 10'd512;
`endif

  localparam int QUEUE_HIGH_FREE_WORDS = 32;

  // core_clk edges with fewer than 32 free words, kept as runs of consecutive edges
  realtime queue_low_first [$];
  realtime queue_low_last [$];
  bit      queue_low_now;
  int      queue_fewest_free;
  int      queue_reads_judged;
  realtime queue_clear_start;
  realtime queue_clear_end;

  always @(posedge core_clk) begin
    if (QUEUE_PROBE_ON && rst_n === 1'b1) begin
      if (int'(queue_free_words) < queue_fewest_free) begin
        queue_fewest_free = int'(queue_free_words);
      end
      if (int'(queue_free_words) < QUEUE_HIGH_FREE_WORDS) begin
        if (queue_low_now) begin
          queue_low_last[$] = $realtime;
        end else begin
          queue_low_first.push_back($realtime);
          queue_low_last.push_back($realtime);
        end
        queue_low_now = 1'b1;
      end else begin
        queue_low_now = 1'b0;
      end
    end
  end

  always @(negedge rst_n) begin
    queue_clear_start = $realtime;
  end

  always @(posedge rst_n) begin
    queue_clear_end = $realtime;
  end

  function automatic bit queue_low_between(input realtime from_time, input realtime to_time);
    foreach (queue_low_first[i]) begin
      if (queue_low_first[i] <= to_time && queue_low_last[i] >= from_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A read takes STATUS within half an SCLK period of the falling edge after its command byte, which is
  // when spi_miso must carry bit 15. A write acts within half a period and the four core cycles of
  // spi_cs_n high after its last rising edge. The flag must read 1 after an edge with fewer than 32 free
  // words that surely follows the last clear, and 0 when no edge since the clear began had fewer.
  task automatic queue_high_transfer(input logic read, input logic [15:0] write_data, input logic [15:0] read_data,
                                     input realtime command_fall_time, input realtime last_rise_time);
    bit must_set;
    bit must_clear;
    if (!read) begin
      if (write_data[4]) begin
        queue_clear_start = last_rise_time;
        queue_clear_end = last_rise_time + spi_half_ns + 4.0 * core_period_ns;
      end
      return;
    end
    must_set = queue_low_between(queue_clear_end, command_fall_time);
    must_clear = !queue_low_between(queue_clear_start, command_fall_time + spi_half_ns);
    if (must_set && read_data[4] !== 1'b1) begin
      report_error($sformatf("STATUS 0x%04h: queue_high 0 after an edge with fewer than %0d free words", read_data,
                             QUEUE_HIGH_FREE_WORDS));
    end
    if (must_clear && read_data[4] !== 1'b0) begin
      report_error($sformatf("STATUS 0x%04h: queue_high 1, but every edge since its clear had %0d free words or more",
                             read_data, QUEUE_HIGH_FREE_WORDS));
    end
    if (must_set || must_clear) begin
      queue_reads_judged = queue_reads_judged + 1;
    end
  endtask

  // SPI master, mode 0; one transfer at a time when several processes share it
  realtime spi_deselect_time;
  real     spi_gap_ns;
  bit      spi_busy;

  task automatic spi_transfer(input logic read, input logic [6:0] address, input logic [15:0] write_data,
                              input int bits, output logic [15:0] read_data);
    logic [23:0] command;
    realtime     command_fall_time;
    realtime     last_rise_time;
    while (spi_busy) begin
      @(posedge core_clk);
    end
    spi_busy = 1'b1;
    command = {read, address, write_data};
    read_data = 16'h0000;
    if ($realtime - spi_deselect_time < spi_gap_ns) begin
      #(spi_gap_ns - ($realtime - spi_deselect_time));
    end
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = (i < 24) ? command[23 - i] : 1'(next_random());
      #(spi_half_ns);
      if (read && i >= 8 && i < 24) begin
        read_data[23 - i] = spi_miso;
      end else if (spi_miso !== 1'b0) begin
        report_error($sformatf("spi_miso high outside a read's data phase (bit %0d, address 0x%02h)", i, address));
      end
      spi_sclk = 1'b1;
      last_rise_time = $realtime;
      #(spi_half_ns);
      spi_sclk = 1'b0;
      if (i == 7) begin
        command_fall_time = $realtime;
      end
    end
    #(spi_half_ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_deselect_time = $realtime;
    spi_busy = 1'b0;
    if (QUEUE_PROBE_ON && address == REG_STATUS && bits >= 24) begin
      queue_high_transfer(read, write_data, read_data, command_fall_time, last_rise_time);
    end
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_transfer(1'b0, address, data, 24, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_transfer(1'b1, address, 16'h0000, 24, data);
  endtask

  // A transfer whose sampled edge falls mid-way through core cycle key_cycle: for a read the falling edge after
  // the command byte, for a write the rising edge of the 24th bit. Both edges pass the same synchronizer, so
  // a write and a read placed in the same cycle act in the same core cycle.
  task automatic spi_transfer_at(input logic read, input logic [6:0] address, input logic [15:0] write_data,
                                 input longint key_cycle, output logic [15:0] read_data);
    realtime key_time;
    realtime start_time;

    @(negedge core_clk);
    key_time = last_core_rise + real'(key_cycle - core_cycle) * core_period_seen + core_period_seen / 2.0;
    start_time = key_time - (read ? 16.0 : 47.0) * spi_half_ns;
    if (spi_busy || start_time < $realtime || start_time - spi_deselect_time < spi_half_ns) begin
      report_error($sformatf("SPI transfer to 0x%02h for core cycle %0d cannot start in time", address,
                             key_cycle));
    end
    if (start_time > $realtime) begin
      #(start_time - $realtime);
    end
    spi_transfer(read, address, write_data, 24, read_data);
  endtask

  // A write right after the transfer before it, with spi_cs_n high for the four core cycles that must be enough
  task automatic spi_write_next(input logic [6:0] address, input logic [15:0] data);
    spi_gap_ns = 4.0 * core_period_seen;
    spi_write(address, data);
    spi_gap_ns = spi_half_ns;
  endtask

  // A transfer whose spi_cs_n falls three core cycles after rst_n rises, the earliest transfer that must be taken
  task automatic pulse_reset_and_transfer(input int low_cycles, input logic read, input logic [6:0] address,
                                          input logic [15:0] data, output logic [15:0] read_data);
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge core_clk);
    #(core_period_ns * 0.6);
    rst_n = 1'b1;
    #(3.0 * core_period_seen);
    if (spi_busy || $realtime - spi_deselect_time < spi_gap_ns) begin
      report_error("SPI busy three cycles after rst_n rose");
    end
    spi_transfer(read, address, data, 24, read_data);
  endtask

  task automatic pulse_reset_and_write(input int low_cycles, input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    pulse_reset_and_transfer(low_cycles, 1'b0, address, data, unused);
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    spi_read(address, data);
    if (data !== expected) begin
      report_error($sformatf("SPI 0x%02h %s: read 0x%04h, expected 0x%04h", address, what, data, expected));
    end
  endtask

  // STATUS bit 4 as expected and bit 5 set, whatever the other bits hold
  task automatic expect_queue_high(input bit expected, input string what);
    logic [15:0] status;
    spi_read(REG_STATUS, status);
    if (status[4] !== expected || status[5] !== 1'b1) begin
      report_error($sformatf("%s: STATUS 0x%04h, queue_high must be %0d and the revision bit 1", what, status,
                             expected));
    end
  endtask

  // With late_link_distance set, LINK_DISTANCE starts at 0 (see run_case)
  bit late_link_distance;

  task automatic write_case_settings();
    for (int k = 0; k < case_frames; k++) begin
      if (frame_min_area(k) != case_min_area) begin
        report_error($sformatf("case frame %0d: MIN_AREA %0d, which only the debris run writes between frames", k,
                               frame_min_area(k)));
      end
    end
    spi_write(REG_THRESHOLD, 16'(case_threshold));
    spi_write(REG_MIN_AREA, 16'(case_min_area));
    spi_write(REG_LINK_DISTANCE, late_link_distance ? 16'h0000 : 16'(case_link_distance));
  endtask

  task automatic expect_case_settings();
    spi_expect(REG_THRESHOLD, 16'(case_threshold), "THRESHOLD");
    spi_expect(REG_MIN_AREA, 16'(case_min_area), "MIN_AREA");
    spi_expect(REG_LINK_DISTANCE, late_link_distance ? 16'h0000 : 16'(case_link_distance), "LINK_DISTANCE");
  endtask

  task automatic program_case_settings();
    write_case_settings();
    expect_case_settings();
  endtask

  task automatic check_counters(input int frames, input int drops, input string what);
    logic [15:0] status;
    logic [15:0] frame_cycles;
    logic [15:0] max_frame_cycles;
    spi_expect(REG_FRAME_COUNT, 16'(frames), {what, " FRAME_COUNT"});
    spi_expect(REG_DROP_COUNT, 16'(drops), {what, " DROP_COUNT"});
    spi_read(REG_STATUS, status);
    if (status[0] !== 1'b0 || status[3] !== (frames > 0 ? 1'b1 : 1'b0) || status[4] !== queue_high_expected
        || status[5] !== 1'b1) begin
      report_error($sformatf("%s STATUS 0x%04h: fifo_overflow must be 0, background_valid %0d, queue_high %0d %s",
                             what, status, frames > 0, queue_high_expected, "and the revision bit 1"));
    end
    spi_read(REG_FRAME_CYCLES, frame_cycles);
    spi_read(REG_MAX_FRAME_CYCLES, max_frame_cycles);
    if (frames > 0 && (frame_cycles == 0 || max_frame_cycles < frame_cycles)) begin
      report_error($sformatf("%s FRAME_CYCLES %0d, MAX_FRAME_CYCLES %0d", what, frame_cycles, max_frame_cycles));
    end

    // The registers count from the last mask write to the trailer's commit, which lie inside the span
    // from the last pixel at the pins to the trailer's first transfer
    if (latency_checks_on && frames > 0) begin
      $display("INFO %s: FRAME_CYCLES %0d, MAX_FRAME_CYCLES %0d, pin latency last %0.0f, worst %0.0f", what,
               frame_cycles, max_frame_cycles, latency_last, latency_max);
      if (real'(frame_cycles) > latency_last || real'(frame_cycles) < latency_last - real'(FRAME_CYCLES_SLACK)) begin
        report_error($sformatf("%s FRAME_CYCLES %0d against %0.0f cycles at the pins", what, frame_cycles,
                               latency_last));
      end
      if (real'(max_frame_cycles) > latency_max
          || real'(max_frame_cycles) < latency_max - real'(FRAME_CYCLES_SLACK)) begin
        report_error($sformatf("%s MAX_FRAME_CYCLES %0d against %0.0f cycles at the pins", what, max_frame_cycles,
                               latency_max));
      end
    end
  endtask

  // TAP driver and state tracker
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR,
    UPDATE_DR, SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;
  logic [3:0] tap_instruction;
  logic [3:0] tap_instruction_shift;
  logic       tap_data_last;
  realtime    tap_capture_time;
  realtime    trst_fall_time;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // The bench follows the TAP's state and instruction to know when a BIST starts
  always @(posedge tap_tck or negedge tap_trst_n) begin
    if (tap_trst_n === 1'b0) begin
      tap_state = TEST_LOGIC_RESET;
      tap_instruction = IR_IDCODE;
    end else begin
      if (monitor_armed && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tap_tdo !== 1'b0) begin
        report_error($sformatf("tap_tdo high in TAP state %s", tap_state.name()));
      end
      if (tap_state == CAPTURE_DR) begin
        tap_capture_time = $realtime;
      end
      if (tap_state == CAPTURE_IR) begin
        tap_instruction_shift = 4'b0001;
      end
      if (tap_state == SHIFT_IR) begin
        tap_instruction_shift = {tap_tdi, tap_instruction_shift[3:1]};
      end
      if (tap_state == SHIFT_DR) begin
        tap_data_last = tap_tdi;
      end
      tap_state = tap_next(tap_state, tap_tms);
      if (tap_state == TEST_LOGIC_RESET) begin
        tap_instruction = IR_IDCODE;
      end
      if (tap_state == UPDATE_IR) begin
        tap_instruction = tap_instruction_shift;
      end
      if (tap_state == UPDATE_DR) begin
        if (tap_instruction == IR_BIST_START && tap_data_last === 1'b1) begin
          if (!bist_hold_active) begin
            bist_start_time = $realtime;
          end
          bist_hold_active = 1'b1;
          host_reset_window = 1'b1;
        end
      end
    end
  end

  always @(negedge tap_trst_n) begin
    trst_fall_time = $realtime;
  end

  always @(tap_tdo) begin
    if (monitor_armed && tap_trst_n === 1'b1 && $realtime != trst_fall_time) begin
      assert ($realtime == last_tck_fall)
      else $error("tap_tdo changed away from a falling tap_tck edge");
    end
  end

  // One TCK cycle, low phase first; TCK rests low between operations
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD_NS / 2.0);
    tdo = tap_tdo;
    tap_tck = 1'b1;
    #(TCK_PERIOD_NS / 2.0);
    tap_tck = 1'b0;
  endtask

  task automatic tap_move(input logic tms);
    logic unused;
    tap_step(tms, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
    if (tap_state != RUN_TEST_IDLE) begin
      report_error("TAP not in Run-Test/Idle after five TMS ones");
    end
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured !== 4'b0001) begin
      report_error($sformatf("IR captured %b, expected 0001", captured));
    end
  endtask

  task automatic tap_dr(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], data_out[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_expect_idcode(input string what);
    logic [63:0] data;
    tap_dr(32, 64'h0, data);
    if (data[31:0] !== IDCODE) begin
      report_error($sformatf("%s: IDCODE read 0x%08h", what, data[31:0]));
    end
  endtask

  task automatic tap_expect_bypass(input string what);
    logic [63:0] data;
    logic [63:0] pattern;
    pattern = {next_random(), next_random()};
    tap_dr(33, pattern, data);
    if (data[32:0] !== {pattern[31:0], 1'b0}) begin
      report_error($sformatf("%s: bypass shifted out 0x%09h for 0x%08h", what, data[32:0], pattern[31:0]));
    end
  endtask

  task automatic tap_bist_status(output logic [11:0] status);
    logic [63:0] data;
    tap_dr(12, 64'h0, data);
    status = data[11:0];
  endtask

  // A data scan with no shift, from Capture-DR through Exit1-DR to Update-DR
  task automatic tap_dr_no_shift();
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_expect_bypass_bits(input int bits, input string what);
    logic [63:0] data;
    logic [63:0] pattern;
    logic [63:0] used;
    pattern = {next_random(), next_random()};
    used = (64'd1 << (bits + 1)) - 64'd1;
    tap_dr(bits + 1, pattern, data);
    if ((data & used) !== ((pattern << 1) & used)) begin
      report_error($sformatf("%s: bypass shifted out 0x%0h for 0x%0h", what, data & used, (pattern << 1) & used));
    end
  endtask

  // Pause and Exit2 in both scans, an instruction scan with no shift, and every instruction code
  task automatic tap_state_walk();
    logic [63:0] data;
    logic [3:0]  captured;
    logic [3:0]  code;

    // IDCODE read in two halves with Pause-DR between them
    tap_ir(IR_IDCODE);
    data = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 16; i++) begin
      tap_step(i == 15, 1'b0, data[i]);
    end
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    for (int i = 16; i < 32; i++) begin
      tap_step(i == 31, 1'b0, data[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (data[31:0] !== IDCODE) begin
      report_error($sformatf("IDCODE read across Pause-DR: 0x%08h", data[31:0]));
    end

    // BYPASS loaded by an instruction scan that pauses twice, leaving Exit2-IR once for Shift-IR and
    // once for Update-IR
    code = IR_BYPASS;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b0, code[0], captured[0]);
    tap_step(1'b1, code[1], captured[1]);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_step(1'b0, code[2], captured[2]);
    tap_step(1'b1, code[3], captured[3]);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured !== 4'b0001) begin
      report_error($sformatf("IR captured %b across Pause-IR, expected 0001", captured));
    end

    // a bypass scan that leaves Exit2-DR for Update-DR
    data = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b0, 1'b1, data[0]);
    tap_step(1'b1, 1'b1, data[1]);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    if (data[1:0] !== 2'b10) begin
      report_error($sformatf("BYPASS across Pause-DR shifted out %b", data[1:0]));
    end

    // An instruction scan with no shift updates the captured 0001, which is IDCODE
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_expect_idcode("IDCODE after an instruction scan with no shift");

    // every code other than IDCODE, BIST_START and BIST_STATUS selects BYPASS
    for (int i = 0; i < 16; i++) begin
      if (i != 1 && i != 8 && i != 9) begin
        tap_ir(4'(i));
        tap_expect_bypass_bits(8, $sformatf("instruction 0x%0h", i));
      end
    end
  endtask

  // Update-DR of BIST_START with 1, from Run-Test/Idle with IR = BIST_START
  task automatic tap_bist_start();
    logic [63:0] data;
    tap_dr(1, 64'h1, data);
    if (data[0] !== 1'b0) begin
      report_error("BIST_START register did not capture 0");
    end
  endtask

  // Polls BIST_STATUS bit 0 with five TCK cycles a poll; returns the capture times around done
  task automatic tap_poll_bist_done(input real limit_cycles, output realtime done_capture,
                                    output realtime previous_capture);
    logic tdo;
    bit   done;
    done = 1'b0;
    previous_capture = bist_start_time;
    done_capture = bist_start_time;
    tap_move(1'b1);
    while (!done) begin
      tap_move(1'b0);
      tap_move(1'b0);
      tap_step(1'b1, 1'b0, tdo);
      tap_move(1'b1);
      if (tdo === 1'b1) begin
        done = 1'b1;
        done_capture = tap_capture_time;
      end else begin
        previous_capture = tap_capture_time;
        if ($realtime - bist_start_time > limit_cycles * core_period_ns) begin
          report_error("BIST not done within the limit");
          done = 1'b1;
          done_capture = $realtime;
        end else begin
          tap_move(1'b1);
        end
      end
    end
    tap_move(1'b0);
  endtask

  // Start of every run
  task automatic power_on();
    rst_n = 1'b0;
    tap_trst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    cam_data = 16'h0000;
    cam_fval = 1'b0;
    cam_lval = 1'b0;
    cam_dval = 1'b0;
    host_ready = 1'b1;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_deselect_time = 0.0;
    tap_tck = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    camera_frame = -1;
    camera_line = 0;
    frames_since_reset = 0;
    last_frame_start_cycle = 0;
    last_frame_end_cycle = 0;
    host_reset_window = 1'b1;
    bist_hold_active = 1'b0;
    quiet_launches = 0;
    word_parts = 0;
    word_buffer = '0;
    words_received = 0;
    trailers_received = 0;
    trailer_drops_total = 0;
    last_trailer_number = -1;
    disabled_frames = 0;
    partial_words_dropped = 0;
    transfers_after_ready_fall = 0;
    most_transfers_after_ready_fall = 0;
    ready_fall_time = 0.0;
    latency_checks_on = 1'b0;
    latency_last = 0.0;
    latency_max = 0.0;
    latency_sum = 0.0;
    latency_count = 0;
    host_compare_on = 1'b1;
    host_window_frame = -1;
    host_window_latency = 0.0;
    tap_state = TEST_LOGIC_RESET;
    camera_style(2, 4, 8, 0);

    repeat (12) @(posedge core_clk);
    @(negedge core_clk);
    sampled_clk = host_clk;
    sampled_valid = host_valid;
    sampled_data = host_data;
    monitor_armed = 1'b1;
    #(core_period_ns * 0.2);
    tap_trst_n = 1'b1;
    @(posedge core_clk);
    #(core_period_ns * 0.45);
    rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  // Frames 0..last of a case from reset (all of them for a negative last), compared word for word. With
  // late_link_distance set, LINK_DISTANCE is 0 until the background frame's trailer is out and takes the
  // case's value while frame 1 still comes in. Frame 1 must then link with that value, because the linker
  // samples it at the first token of every frame. The settings are read back while the background frame
  // comes in, which uses none of them.
  task automatic run_case(input string name, input int last, input bit reset_checks = 1'b0);
    load_case(name);
    if (last < 0 || last >= case_frames) begin
      last = case_frames - 1;
    end
    if (!reset_checks) begin
      write_case_settings();
    end
    expect_words(1, frame_last_word[last], 0, 0);
    clear_host_counts();
    latency_checks_on = (host_ready === 1'b1) && !host_ready_random;
    fork
      send_case_frames(0, last);
      begin
        if (reset_checks) begin
          check_reset_registers();
          write_case_settings();
          if (frames_since_reset > 0) begin
            report_error($sformatf("case %s: settings written only after the background frame", name));
          end
        end
        expect_case_settings();
        if (late_link_distance) begin
          wait (last_trailer_number >= 0);
          spi_write(REG_LINK_DISTANCE, 16'(case_link_distance));
          if (frames_since_reset > 1) begin
            report_error($sformatf("case %s: LINK_DISTANCE set only after frame 1 ended", name));
          end
        end
      end
    join
    wait_for_expected(400000, 400, {"case ", name});
    check_counters(last + 1, 0, {"case ", name});
    latency_checks_on = 1'b0;
    check_equal(trailers_received, last + 1, {"case ", name, " trailers"});
  endtask

  function automatic real case_cycles();
    real total;
    total = 0.0;
    for (int k = 0; k < case_frames; k++) begin
      total = total + ((frame_gap(k) == 0) ? real'(frame_period) : 20000.0 + 16.0 * real'(frame_gap(k)));
    end
    return total + 40000.0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // workload
  localparam int HOST_WINDOW_FRAME = 5;
  localparam int HOST_WINDOW_CYCLES = 3000;

  bit workload_sent;

  task automatic run_workload();
    logic [15:0] max_frame_cycles;
    logic [15:0] frame_cycles;
    logic [15:0] drop_count;
    logic [15:0] worst_cycles;
    longint      window_cycle;

    load_case("workload");
    set_watchdog(case_cycles() * 1.5 + 500000.0);
    camera_style(2, 8, 8, 0);
    workload_sent = 1'b0;
    worst_cycles = '0;

    // the dense window for power: from the first frame with cells to the end of the run
    fork
      begin
        run_case("workload", -1, 1'b1);
        workload_sent = 1'b1;
      end
      begin
        wait (camera_frame == 1);
        $display("FIGURE dense_start_ns %0d", longint'($realtime));
        check_tap();
      end

      // FRAME_CYCLES of every frame, read while the next frame comes in; frames start 30,000 cycles apart.
      // The trailer of the host's window frame waits for the window, so that frame is held to the upper bound.
      begin
        for (int k = 0; k < case_frames && !workload_sent; k++) begin
          wait (last_trailer_number >= k || workload_sent);
          if (last_trailer_number >= k) begin
            spi_read(REG_FRAME_CYCLES, frame_cycles);
            $display("INFO frame %0d: FRAME_CYCLES %0d", k, frame_cycles);
            if (frame_cycles > worst_cycles) begin
              worst_cycles = frame_cycles;
            end
            if (k == host_window_frame) begin
              if (real'(frame_cycles) > host_window_latency) begin
                report_error($sformatf("frame %0d: FRAME_CYCLES %0d against %0.0f cycles at the pins", k,
                                       frame_cycles, host_window_latency));
              end
            end else if (real'(frame_cycles) > latency_last
                         || real'(frame_cycles) < latency_last - real'(FRAME_CYCLES_SLACK)) begin
              report_error($sformatf("frame %0d: FRAME_CYCLES %0d against %0.0f cycles at the pins", k, frame_cycles,
                                     latency_last));
            end
          end
        end
      end

      // Host flow control must never set queue_high. The host pauses at random through the cell frames.
      // For the first comb frame it takes words only in the first 25 us (3,000 cycles) of each 250 us frame
      // slot, so that frame's 309 words all wait in the queue for the window at the start of the next slot,
      // where the host must take them all.
      begin
        wait (camera_frame == 1);
        host_ready_random = 1'b1;
        wait (camera_frame == HOST_WINDOW_FRAME);
        host_window_frame = HOST_WINDOW_FRAME;
        window_cycle = last_frame_start_cycle + frame_period;
        while (core_cycle < window_cycle - frame_period + HOST_WINDOW_CYCLES) begin
          @(posedge core_clk);
        end
        host_ready_random = 1'b0;
        set_host_ready(1'b0);
        while (core_cycle < window_cycle - 400) begin
          @(posedge core_clk);
        end
        expect_queue_high(1'b0, $sformatf("host paused, %0d words of frames up to %0d not yet taken",
                                          frame_last_word[HOST_WINDOW_FRAME] - words_received, HOST_WINDOW_FRAME));
        while (core_cycle < window_cycle) begin
          @(posedge core_clk);
        end
        set_host_ready(1'b1);
        repeat (HOST_WINDOW_CYCLES) @(posedge core_clk);
        $display("INFO host window from core cycle %0d: %0d words taken after %0d cycles", window_cycle,
                 words_received, HOST_WINDOW_CYCLES);
        if (last_trailer_number < HOST_WINDOW_FRAME) begin
          report_error($sformatf("frame %0d not all taken in the host's window", HOST_WINDOW_FRAME));
        end
      end
    join
    $display("FIGURE dense_end_ns %0d", longint'($realtime) + 1);

    spi_read(REG_MAX_FRAME_CYCLES, max_frame_cycles);
    spi_read(REG_FRAME_CYCLES, frame_cycles);
    spi_read(REG_DROP_COUNT, drop_count);
    check_equal(drop_count, trailer_drops_total, "DROP_COUNT against the trailers' drops");
    check_equal(max_frame_cycles, worst_cycles, "MAX_FRAME_CYCLES against the largest FRAME_CYCLES read");
    if (latency_count > 0) begin
      $display("INFO last pixel to trailer at the pins: mean %0.0f, worst %0.0f core cycles over %0d frames",
               latency_sum / latency_count, latency_max, latency_count);
    end
    $display("INFO FRAME_CYCLES of the last frame %0d", frame_cycles);
    if (QUEUE_PROBE_ON) begin
      $display("INFO at most %0d words in the event queue, with frame %0d held for the host's window",
               QUEUE_WORDS - queue_fewest_free, HOST_WINDOW_FRAME);
    end
    run_debris(max_frame_cycles, drop_count);
    $display("FIGURE trace_cycles %0d", max_frame_cycles);
    $display("FIGURE dropped_frames %0d", drop_count);
  endtask

  // ---------------------------------------------------------------------------------------------
  // debris: frames that reach the tracer's trace-time bound, after the workload, each case from rst_n
  localparam int FRAME_BUDGET_CYCLES = 21808;

  logic [15:0] debris_worst_cycles;
  int          debris_drops;

  task automatic run_debris(inout logic [15:0] worst_cycles, inout logic [15:0] drops);
    debris_worst_cycles = '0;
    debris_drops = 0;
    host_window_frame = -1;
    run_debris_case("debris", 16'b0000_0111_1110_0010);
    if (debris_worst_cycles > worst_cycles) begin
      worst_cycles = debris_worst_cycles;
    end
    drops = drops + 16'(debris_drops);
  endtask

  // Frames set in bounded must reach the bound. Such a frame reports the objects accepted before the bound,
  // which depends on cycle timing, so the model's records of it are not expected whole: its trailer must carry
  // the overflow flag, and the records it does send must be the model's first ones. The frames after it must
  // give the model's records, with new tracks numbered on from the objects that the cut frame reported; the
  // cases draw those frames' objects clear of the cut frame's, so that every one of them starts a track.
  // A change of MIN_AREA is written after the trailer of the frame before, and THRESHOLD and LINK_DISTANCE
  // keep their reset values.
  task automatic run_debris_case(input string name, input logic [15:0] bounded);
    logic [15:0] cycles;
    logic [15:0] case_worst;
    logic [15:0] value;
    int          track_shift;
    int          min_area;
    bit          lost;
    string       note;

    load_case(name);
    if (case_threshold != 20 || case_link_distance != 16) begin
      report_error($sformatf("case %s: THRESHOLD and LINK_DISTANCE must be at their reset values", name));
    end
    set_watchdog(case_cycles() * 2.0 + 200000.0);
    pulse_reset(8);
    repeat (8) @(posedge core_clk);
    host_compare_on = 1'b0;
    received_words.delete();
    clear_host_counts();
    case_worst = '0;
    track_shift = 0;
    min_area = 16;
    lost = 1'b0;

    fork
      send_case_frames(0, case_frames - 1);
      for (int k = 0; k < case_frames && !lost; k++) begin
        judge_debris_frame(k, bounded[k], track_shift, lost);
        spi_read(REG_FRAME_CYCLES, cycles);
        note = bounded[k] ? ", cut by the trace-time bound" : "";
        $display("INFO case %s frame %0d: FRAME_CYCLES %0d%s", name, k, cycles, note);
        if (cycles > FRAME_BUDGET_CYCLES) begin
          report_error($sformatf("case %s frame %0d: FRAME_CYCLES %0d over the budget of %0d", name, k, cycles,
                                 FRAME_BUDGET_CYCLES));
        end
        if (cycles > case_worst) begin
          case_worst = cycles;
        end
        if (k + 1 < case_frames && frame_min_area(k + 1) != min_area) begin
          min_area = frame_min_area(k + 1);
          spi_write(REG_MIN_AREA, 16'(min_area));
        end
      end
    join

    repeat (400) @(posedge core_clk);
    spi_read(REG_DROP_COUNT, value);
    check_equal(value, 0, {"case ", name, " DROP_COUNT"});
    debris_drops = debris_drops + int'(value);
    spi_expect(REG_FRAME_COUNT, 16'(case_frames), {"case ", name, " FRAME_COUNT"});
    spi_read(REG_MAX_FRAME_CYCLES, value);
    check_equal(value, case_worst, {"case ", name, " MAX_FRAME_CYCLES against the largest FRAME_CYCLES read"});
    check_equal(received_words.size(), 0, {"case ", name, " host words after the last trailer"});
    if (case_worst > debris_worst_cycles) begin
      debris_worst_cycles = case_worst;
    end
    host_compare_on = 1'b1;
  endtask

  // The host words of frame k against the model's, up to and including its trailer
  task automatic judge_debris_frame(input int k, input bit bounded, inout int track_shift, output bit lost);
    logic [63:0] word;
    logic [63:0] expected;
    int          first;
    int          last;
    int          objects;

    first = frame_first_word(k);
    last = frame_last_word[k];
    objects = 0;
    lost = 1'b0;
    for (int i = first; ; i++) begin
      wait (received_words.size() > 0);
      word = received_words.pop_front();
      expected = (i <= last) ? expected_memory[i] : '0;
      if (expected[63] && !expected[62]) begin
        expected[41:34] = expected[41:34] + 8'(track_shift);
      end

      if (word[63] && word[62]) begin
        if (int'(word[61:46]) != k) begin
          report_error($sformatf("frame %0d: trailer of frame %0d instead (%s)", k, word[61:46],
                                 describe_word(word)));
          lost = 1'b1;
        end else if (bounded) begin
          if (!word[41] || int'(word[45:42]) != objects || objects > frame_objects[k] || !expected[63]
              || word[40:33] !== expected_memory[last][40:33]) begin
            report_error($sformatf("frame %0d: %s after %0d records; the bound must set overflow, and the model has %0d",
                                   k, describe_word(word), objects, frame_objects[k]));
          end
          track_shift = track_shift + objects - frame_objects[k];
        end else if (word !== expected) begin
          report_error($sformatf("frame %0d: got %016h (%s), expected %016h (%s)", k, word, describe_word(word),
                                 expected, describe_word(expected)));
        end
        return;
      end

      if (word[63]) begin
        objects = objects + 1;
      end
      if (word !== expected) begin
        report_error($sformatf("frame %0d word %0d: got %016h (%s), expected %016h (%s)", k, i - first, word,
                               describe_word(word), expected, describe_word(expected)));
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // TAP instructions and states, and a BIST_START update with 0, before any BIST; run in the workload
  task automatic check_tap();
    logic [63:0] data;
    logic [11:0] status;

    tap_move(1'b0);
    tap_expect_idcode("IDCODE after tap_trst_n");
    tap_ir(IR_BYPASS);
    tap_expect_bypass("BYPASS 0xF");
    tap_ir(4'h5);
    tap_expect_bypass("unused instruction 0x5");
    tap_reset_by_tms();
    tap_expect_idcode("IDCODE after Test-Logic-Reset by TMS");
    tap_ir(IR_IDCODE);
    tap_expect_idcode("IDCODE instruction");

    tap_state_walk();

    // Update-DR with 0 starts nothing, with or without a shift
    tap_ir(IR_BIST_START);
    tap_dr(1, 64'h0, data);
    tap_dr_no_shift();
    tap_ir(IR_BIST_STATUS);
    tap_bist_status(status);
    check_equal(status, 12'h000, "BIST_STATUS before any start");
  endtask

  // ---------------------------------------------------------------------------------------------
  // bist
  task automatic run_bist();
    logic [63:0] data;
    logic [11:0] status;
    realtime     done_capture;
    realtime     previous_capture;
    logic        unused;
    logic [15:0] max_frame_cycles;
    longint      upper;
    longint      lower;
    longint      received;
    longint      limit;
    logic [15:0] flags;
    int          fill_frame;
    int          words;
    int          k;

    load_case(case_argument);
    if (case_frames < 3) begin
      report_error("bist needs a case of at least three frames");
      finish_run();
    end

    // The frames before the BIST come from the stall case, whose frames from 1 on fill the event queue
    // for a stalled host, so that queue_high is set when the BIST starts
    load_case(BIST_FILL_CASE);
    set_watchdog(case_cycles() * 3.0 + 400000.0);
    fill_frame = -1;
    words = frame_word_count(1);
    for (int f = 2; f < case_frames && fill_frame < 0; f++) begin
      words = words + frame_word_count(f);
      if (words > QUEUE_WORDS + 16) begin
        fill_frame = f;
      end
    end
    if (fill_frame < 0 || fill_frame + 2 >= case_frames) begin
      report_error({"case ", BIST_FILL_CASE, " does not fill the event queue with two frames after it"});
      finish_run();
    end

    // Start in the middle of the frame after the fill, while the records of the frames before it wait for
    // a stalled host
    k = fill_frame + 1;
    camera_style(1, 2, 6, 0);
    program_case_settings();
    expect_case(0, 0);
    fork
      begin
        send_case_frames(0, 1);
        set_host_ready(1'b0);
        fork
          repeat (1200) @(posedge core_clk);
          begin
            repeat (900) @(posedge core_clk);
            spi_read(REG_MAX_FRAME_CYCLES, max_frame_cycles);
            if (max_frame_cycles == 16'h0000) begin
              report_error("MAX_FRAME_CYCLES 0 before the BIST, so its clear by the BIST cannot be seen");
            end
          end
        join
        send_case_frames(2, fill_frame);
        limit = core_cycle + 20000;
        flags = '0;
        while (flags[4] !== 1'b1 && core_cycle < limit) begin
          spi_read(REG_STATUS, flags);
        end
        if (flags[4] !== 1'b1) begin
          report_error($sformatf("queue_high not set with frame %0d waiting for room in the queue", fill_frame));
        end
        // an overflow that leaves the FIFO's toggle at 1 for the BIST hold to clear; STATUS[0] is cleared
        // before the start and must read 0 after the BIST
        send_overflow_frame(OVERFLOW_PAIRS_HELD);
        camera_style(1, 2, 6, 0);
        send_frame(k);
        camera_style(1, 2, 6, 0);
        send_frame(k + 1 < case_frames ? k + 1 : 0);
      end
      begin
        tap_move(1'b0);
        tap_ir(IR_BIST_START);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        wait (camera_frame == k);
        clear_overflow("the BIST");
        wait_mid_frame(k);
        set_host_ready(1'b1);
        wait_host_transfers(2, 2000);
        tap_step(1'b1, 1'b1, unused);
        tap_move(1'b1);
        tap_move(1'b0);
        $display("INFO BIST started in frame %0d line %0d with %0d host words received", camera_frame,
                 camera_line, words_received);
        $display("FIGURE bist_start_ns %0d", longint'(bist_start_time));
        tap_ir(IR_BIST_STATUS);
        tap_bist_status(status);
        check_equal(status[1:0], 2'b10, "BIST_STATUS running, not done");
        spi_expect(REG_STATUS, STATUS_REVISION | STATUS_QUEUE_HIGH, "STATUS while BIST runs");
      end
    join
    received = words_received;

    // A second start is ignored, and tap_trst_n does not stop the BIST. The register checks use the wait.
    fork
      begin
        tap_ir(IR_BIST_START);
        tap_dr(1, 64'h1, data);
        #(TCK_PERIOD_NS * 1.3);
        tap_trst_n = 1'b0;
        #(TCK_PERIOD_NS * 2.1);
        tap_trst_n = 1'b1;
        tap_move(1'b0);
        tap_ir(IR_BIST_STATUS);
        tap_poll_bist_done(40000.0, done_capture, previous_capture);
      end
      check_register_access();
    join
    upper = longint'(((done_capture - bist_start_time) / core_period_ns) + 0.999);
    lower = longint'((previous_capture - bist_start_time) / core_period_ns);
    $display("FIGURE bist_end_ns %0d", longint'(done_capture) + 1);
    tap_bist_status(status);
    check_equal(status, 12'hFFD, "BIST_STATUS at the end (done, ten pass bits)");
    spi_expect(REG_BIST_RESULT, 16'h83FF, "BIST_RESULT");
    spi_expect(REG_STATUS, STATUS_REVISION | STATUS_QUEUE_HIGH | 16'h0006, "STATUS after BIST");

    // The data path stays in reset, so nothing sets queue_high again: writes of 0 to it and of 1 to the
    // other bits leave it set, and a 1 clears it
    spi_write(REG_STATUS, ~STATUS_QUEUE_HIGH);
    spi_expect(REG_STATUS, STATUS_REVISION | STATUS_QUEUE_HIGH | 16'h0006, "STATUS after writing 1 to all other bits");
    spi_write(REG_STATUS, STATUS_QUEUE_HIGH);
    spi_expect(REG_STATUS, STATUS_REVISION | 16'h0006, "STATUS after writing 1 to queue_high");
    spi_expect(REG_MAX_FRAME_CYCLES, 16'h0000, "MAX_FRAME_CYCLES after the BIST's data-path reset");
    $display("INFO BIST done first seen through the TAP at %0d core cycles, not yet at %0d", upper, lower);
    $display("FIGURE bist_cycles %0d", upper);

    // Frames give nothing while the data path is held
    send_tiny_burst(4, 300);
    repeat (400) @(posedge core_clk);

    // rst_n clears the results but leaves the TAP alone (IR still BIST_STATUS); MAX_FRAME_CYCLES is written as
    // early as a transfer must be taken
    pulse_reset_and_write(8, REG_MAX_FRAME_CYCLES, 16'(next_random()));
    tap_bist_status(status);
    check_equal(status, 12'h000, "BIST_STATUS after rst_n");
    spi_expect(REG_BIST_RESULT, 16'h0000, "BIST_RESULT after rst_n");
    spi_expect(REG_STATUS, STATUS_REVISION, "STATUS after rst_n");

    // Normal frames again, the first only loads the background; the words before the BIST matched the model
    expected_queue.delete();
    host_compare_on = 1'b1;
    $display("INFO %0d host words before the BIST matched the model", received);
    run_case(case_argument, -1);
    check_overflow_holds();
  endtask

  // ---------------------------------------------------------------------------------------------
  // FIFO overflow flag through the resets of the pixel domain

  // One line of pairs with the camera at three times its rated clock, faster than the front end's one
  // word a core cycle, so the FIFO overflows whatever the front end's line handling. The pair counts make
  // the number of dropped words odd on this front end, which leaves the overflow toggle at 1: 128 pairs
  // with the data path idle, 129 with the tracer held by a full queue before the BIST. The camera is back
  // at its rated clock before cam_fval falls, so the end-of-frame word gets in.
  localparam int OVERFLOW_PAIRS_IDLE = 128;
  localparam int OVERFLOW_PAIRS_HELD = 129;

  task automatic send_overflow_frame(input int pairs);
    camera_frame = MAX_FRAMES;
    camera_cycle(1'b1, 1'b0, 1'b0, 16'h0000);
    camera_period_ns = CAM_PERIOD_NS / 3.0;
    for (int pair = 0; pair < pairs; pair++) begin
      camera_cycle(1'b1, 1'b1, 1'b1, 16'(next_random()));
    end
    camera_cycle(1'b1, 1'b0, 1'b0, 16'h0000);
    camera_period_ns = CAM_PERIOD_NS;
    repeat (8) camera_cycle(1'b1, 1'b0, 1'b0, 16'h0000);
    camera_cycle(1'b0, 1'b0, 1'b0, 16'h0000);
    camera_cycle(1'b0, 1'b0, 1'b0, 16'h0000);
    frames_since_reset = frames_since_reset + 1;
    camera_frame = -1;
  endtask

  task automatic clear_overflow(input string what);
    logic [15:0] status;
    repeat (200) @(posedge core_clk);
    spi_read(REG_STATUS, status);
    if (status[0] !== 1'b1) begin
      report_error($sformatf("STATUS 0x%04h after the overflow frame before %s: bit 0 not set", status, what));
    end
    spi_write(REG_STATUS, 16'h0001);
    spi_read(REG_STATUS, status);
    if (status[0] !== 1'b0) begin
      report_error($sformatf("STATUS 0x%04h after writing 0x0001 before %s: bit 0 not cleared", status, what));
    end
  endtask

  // camera_reset clears the pixel domain and keeps the registers, so bit 0 must stay clear through it, as
  // through the BIST hold after the overflow frame sent before the BIST
  task automatic check_overflow_holds();
    logic [15:0] status;

    set_watchdog(80000.0);
    host_compare_on = 1'b0;

    send_overflow_frame(OVERFLOW_PAIRS_IDLE);
    clear_overflow("camera_reset");
    spi_write(REG_CTRL, 16'h0003);
    repeat (40) @(posedge core_clk);
    spi_write(REG_CTRL, 16'h0001);
    repeat (40) @(posedge core_clk);
    spi_read(REG_STATUS, status);
    $display("INFO STATUS 0x%04h after an overflow, its clear and camera_reset", status);
    if (status[0] !== 1'b0) begin
      report_error($sformatf("STATUS 0x%04h after camera_reset: a FIFO overflow seen with the camera idle", status));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  // Frame 0 sent at once after a reset ends may be taken whole or ignored whole, because its start can
  // fall inside the release of the reset synchronizers. Frame 0 follows again, so that either outcome
  // leads to a known stream: the bench learns which from the trailers and expects the rest to match.
  task automatic probe_then_case(input int first_number, input int first_drops, input int last, input string what,
                                 output bit taken);
    logic [63:0] first_trailer;
    logic [63:0] second_trailer;

    host_compare_on = 1'b0;
    received_words.delete();
    clear_host_counts();
    camera_style(16, 2, 6, 0);
    send_frame(0);
    camera_style(1, 2, 6, 0);
    wait_frame_slot(1);
    send_frame(0);
    repeat (400) @(posedge core_clk);

    first_trailer = {2'b11, 16'(first_number), 4'd0, 1'b0, 8'(first_drops), 33'd0};
    second_trailer = {2'b11, 16'(first_number + 1), 4'd0, 1'b0, 8'd0, 33'd0};
    taken = (received_words.size() == 2);
    if (received_words.size() == 2 && (received_words[0] !== first_trailer || received_words[1] !== second_trailer)
        || received_words.size() == 1 && received_words[0] !== first_trailer
        || received_words.size() < 1 || received_words.size() > 2) begin
      report_error($sformatf("%s: %0d words from frame 0 sent in the first cycle and again", what,
                             received_words.size()));
      foreach (received_words[i]) begin
        $display("INFO   %016h %s", received_words[i], describe_word(received_words[i]));
      end
    end
    if (taken) begin
      $display("INFO %s: frame 0 started in the first cycle was taken", what);
    end else begin
      $display("INFO %s: frame 0 started in the first cycle was ignored", what);
    end

    host_compare_on = 1'b1;
    expect_words(frame_first_word(1), frame_last_word[last], first_number + (taken ? 1 : 0), 0);
    send_case_frames(1, last);
  endtask

  // counted_drops is what DROP_COUNT must hold, which a clear can make less than the drops in the trailers
  task automatic finish_probe_case(input bit taken, input int first_drops, input int counted_drops,
                                   input int extra_frames, input int last, input string what);
    wait_for_expected(400000, 400, what);
    check_counters(last + 1 + extra_frames + (taken ? 1 : 0), counted_drops, what);
    check_equal(trailers_received, last + 1 + extra_frames + (taken ? 1 : 0), {what, " trailers"});
    check_equal(trailer_drops_total, first_drops, {what, " drops in trailers"});
  endtask

  task automatic run_resets();
    logic [15:0] data;
    logic [11:0] status;
    logic        unused;
    bit          taken;

    load_case(case_argument);
    set_watchdog(case_cycles() * 5.0 + 600000.0);
    if (case_frames < 3) begin
      report_error("resets needs a case of at least three frames");
      finish_run();
    end
    camera_style(1, 2, 6, 0);

    // rst_n in mid-frame and mid-word, with an SPI write while it is low; the TAP keeps its instruction
    tap_move(1'b0);
    tap_ir(IR_BYPASS);
    program_case_settings();
    expect_case(0, 0);
    fork
      begin
        send_case_frames(0, 1);
        set_host_ready(1'b0);
        repeat (800) @(posedge core_clk);
        send_frame(2);
      end
      begin
        wait_mid_frame(2);
        set_host_ready(1'b1);
        wait_host_transfers(1, 4000);
        #(core_period_ns * 0.2);
        rst_n = 1'b0;
        $display("INFO rst_n asserted in frame 2 line %0d after %0d host words and %0d transfers", camera_line,
                 words_received, word_parts);
        repeat (6) @(posedge core_clk);
        spi_write(REG_THRESHOLD, 16'h0055);
      end
    join
    repeat (20) @(posedge core_clk);
    expected_queue.delete();

    // Release, with an SPI write and a frame start in the first cycle after it
    @(posedge core_clk);
    #(core_period_ns * 0.55);
    rst_n = 1'b1;
    fork
      begin
        @(posedge core_clk);
        #(core_period_ns * 0.2);
        spi_write(REG_LINK_DISTANCE, 16'h0023);
        spi_expect(REG_THRESHOLD, 16'h0014, "THRESHOLD written while rst_n was low");
        spi_read(REG_LINK_DISTANCE, data);
        if (data !== 16'h0010 && data !== 16'h0023) begin
          report_error($sformatf("LINK_DISTANCE 0x%04h after a write in the first cycle after rst_n", data));
        end
        if (data == 16'h0023) begin
          $display("INFO SPI write in the first cycle after rst_n was taken");
        end else begin
          $display("INFO SPI write in the first cycle after rst_n was ignored");
        end
        program_case_settings();
      end
      probe_then_case(0, 0, 2, "after rst_n", taken);
      begin
        // tap_trst_n in the middle of a BIST_START shift, while frames go on
        tap_expect_bypass("BYPASS kept through rst_n");
        tap_ir(IR_BIST_START);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        tap_step(1'b0, 1'b1, unused);
        tap_tdi = 1'b1;
        #(TCK_PERIOD_NS / 2.0);
        tap_tck = 1'b1;
        #(TCK_PERIOD_NS * 0.3);
        tap_trst_n = 1'b0;
        #(TCK_PERIOD_NS * 0.2);
        tap_tck = 1'b0;
        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        tap_step(1'b0, 1'b1, unused);
        #(TCK_PERIOD_NS * 0.2);
        tap_trst_n = 1'b1;
        tap_move(1'b0);
        tap_expect_idcode("IDCODE right after tap_trst_n");
      end
    join

    // camera_reset right after the last frame, while its records are on their way; a frame sent during it
    // gives nothing
    spi_write(REG_CTRL, 16'h0003);
    send_tiny_burst(4, 300);
    spi_write(REG_CTRL, 16'h0001);

    // MAX_FRAME_CYCLES cleared by the next transfer after camera_reset ends; a tiny frame then sets it again
    spi_write_next(REG_MAX_FRAME_CYCLES, 16'(next_random()));
    spi_expect(REG_MAX_FRAME_CYCLES, 16'h0000, "MAX_FRAME_CYCLES cleared right after camera_reset");
    expected_queue.push_back({2'b11, 16'(3 + (taken ? 1 : 0)), 4'd0, 1'b0, 8'd0, 33'd0});
    send_tiny_frame();
    finish_probe_case(taken, 0, 0, 1, 2, "after rst_n, with camera_reset between frames");
    spi_read(REG_FRAME_CYCLES, data);
    spi_expect(REG_MAX_FRAME_CYCLES, data, "MAX_FRAME_CYCLES with one trailer after its clear");
    spi_expect(REG_THRESHOLD, 16'(case_threshold), "THRESHOLD kept through camera_reset");
    tap_ir(IR_BIST_STATUS);
    tap_bist_status(status);
    check_equal(status, 12'h000, "BIST_STATUS: no BIST started by the cut shift");

    // rst_n clears camera_reset; DROP_COUNT is written as early as a transfer must be taken, and it still
    // counts the drop below
    spi_write(REG_CTRL, 16'h0003);
    pulse_reset_and_write(8, REG_DROP_COUNT, 16'(next_random()));
    spi_expect(REG_CTRL, 16'h0001, "CTRL after rst_n");

    // camera_reset in the middle of the first frame: that frame is dropped and counted, frames sent during
    // the reset give nothing, and frame 0 follows at once after the release
    program_case_settings();
    clear_host_counts();
    fork
      send_frame(0);
      begin
        wait_mid_frame(0);
        spi_write(REG_CTRL, 16'h0003);
      end
    join
    send_tiny_burst(4, 300);
    repeat (400) @(posedge core_clk);
    if (trailers_received != 0) begin
      report_error("records came from frames sent during camera_reset");
    end
    spi_expect(REG_DROP_COUNT, 16'h0001, "DROP_COUNT with the frame cut by camera_reset");
    spi_write(REG_CTRL, 16'h0001);

    // DROP_COUNT cleared by the next transfer after camera_reset ends, while frames come in at once
    fork
      spi_write_next(REG_DROP_COUNT, 16'(next_random()));
      probe_then_case(1, 1, 2, "after camera_reset", taken);
    join
    finish_probe_case(taken, 1, 0, 0, 2, "after camera_reset");

    run_test_mode_reset();
  endtask

  // In test_mode every internal reset follows rst_n straight from the pin, so all domains leave reset
  // together. A frame whose cam_fval is still low at the first cam_clk edge after the release and high at
  // the next one is then taken whole, which two synchronizer stages would not allow, and host_clk runs at
  // once. The chip runs in capture mode (scan_en 0) meanwhile, where host_data[7:0] carries scan data, so the
  // host bus rules are not watched until test_mode is 0 again. A tiny frame first moves the FIFO pointers off
  // zero.
  task automatic run_test_mode_reset();
    logic        host_clk_level;
    logic [15:0] status;

    pulse_reset_and_write(8, REG_THRESHOLD, 16'h0042);
    spi_expect(REG_THRESHOLD, 16'h0042, "THRESHOLD written three cycles after rst_n rose");
    repeat (20) @(posedge core_clk);
    host_compare_on = 1'b0;
    received_words.delete();
    clear_host_counts();
    send_tiny_frame();
    repeat (400) @(posedge core_clk);
    if (received_words.size() != 1 || received_words[0] !== {2'b11, 16'd0, 4'd0, 1'b0, 8'd0, 33'd0}) begin
      report_error($sformatf("test_mode: %0d words from a tiny frame after rst_n, one bare trailer expected",
                             received_words.size()));
    end

    monitor_armed = 1'b0;
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    test_mode = 1'b1;
    repeat (4) @(posedge core_clk);
    #(core_period_ns * 0.3);
    rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    repeat (6) begin
      @(negedge core_clk);
      if (host_clk !== 1'b0 || host_valid !== 1'b0) begin
        report_error("host_clk or host_valid not held low while rst_n is low in test_mode");
      end
      @(posedge core_clk);
    end
    #(core_period_ns * 0.6);
    rst_n = 1'b1;

    host_compare_on = 1'b1;
    expect_words(1, frame_last_word[2], 0, 0);
    clear_host_counts();
    fork
      begin
        camera_cycle(1'b0, 1'b0, 1'b0, 16'h0000);
        camera_style(0, 2, 6, 0);
        send_frame(0);
      end
      begin
        repeat (16) @(negedge core_clk);
        host_clk_level = host_clk;
        repeat (4) begin
          @(negedge core_clk);
          if (host_clk !== ~host_clk_level) begin
            report_error("host_clk not running in test_mode after rst_n rose");
          end
          host_clk_level = host_clk;
        end
        repeat (180) @(posedge core_clk);
        #(core_period_ns * 0.3);
        test_mode = 1'b0;
        @(negedge core_clk);
        sampled_clk = host_clk;
        sampled_valid = host_valid;
        sampled_data = host_data;
        monitor_armed = 1'b1;
        program_case_settings();
      end
    join
    camera_style(1, 2, 6, 0);
    send_case_frames(1, 2);
    wait_for_expected(200000, 400, "frames after a reset in test_mode");
    check_counters(3, 0, "after a reset in test_mode");
    check_equal(trailers_received, 3, "trailers after a reset in test_mode");

    // A BIST started in test_mode holds nothing in reset, since every internal reset follows rst_n there,
    // so the background stays loaded. The run ends with the BIST still running.
    monitor_armed = 1'b0;
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    test_mode = 1'b1;
    tap_ir(IR_BIST_START);
    tap_bist_start();
    repeat (40) @(posedge core_clk);
    spi_read(REG_STATUS, status);
    if (status[3] !== 1'b1) begin
      report_error($sformatf("STATUS 0x%04h after a BIST start in test_mode: the background must stay loaded",
                             status));
    end
    spi_expect(REG_FRAME_COUNT, 16'h0003, "FRAME_COUNT after a BIST start in test_mode");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Reset values, and read-only registers that ignore writes; run while the workload's background frame
  // comes in, before any register is written
  task automatic check_reset_registers();
    // Reset values
    spi_expect(REG_ID, 16'h4B43, "ID");
    spi_expect(REG_CTRL, 16'h0001, "CTRL reset value");
    spi_expect(REG_THRESHOLD, 16'h0014, "THRESHOLD reset value");
    spi_expect(REG_MIN_AREA, 16'h0010, "MIN_AREA reset value");
    spi_expect(REG_LINK_DISTANCE, 16'h0010, "LINK_DISTANCE reset value");
    spi_expect(REG_STATUS, STATUS_REVISION, "STATUS reset value");
    spi_expect(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT reset value");
    spi_expect(REG_DROP_COUNT, 16'h0000, "DROP_COUNT reset value");
    spi_expect(REG_FRAME_CYCLES, 16'h0000, "FRAME_CYCLES reset value");
    spi_expect(REG_MAX_FRAME_CYCLES, 16'h0000, "MAX_FRAME_CYCLES reset value");
    spi_expect(REG_BIST_RESULT, 16'h0000, "BIST_RESULT reset value");

    // Read-only registers ignore writes, and the two counters that a write clears stay 0
    spi_write(REG_ID, 16'h0000);
    spi_write(REG_FRAME_COUNT, 16'h1234);
    spi_write(REG_DROP_COUNT, 16'h00FF);
    spi_write(REG_FRAME_CYCLES, 16'hFFFF);
    spi_write(REG_MAX_FRAME_CYCLES, 16'hFFFF);
    spi_write(REG_BIST_RESULT, 16'h83FF);
    spi_write(REG_STATUS, 16'hFFFF);
    spi_expect(REG_ID, 16'h4B43, "ID after a write");
    spi_expect(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT after a write");
    spi_expect(REG_DROP_COUNT, 16'h0000, "DROP_COUNT after a write");
    spi_expect(REG_FRAME_CYCLES, 16'h0000, "FRAME_CYCLES after a write");
    spi_expect(REG_MAX_FRAME_CYCLES, 16'h0000, "MAX_FRAME_CYCLES after a write");
    spi_expect(REG_BIST_RESULT, 16'h0000, "BIST_RESULT after a write");
    spi_expect(REG_STATUS, STATUS_REVISION, "STATUS after writing ones");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Register access, run while a BIST holds the data path. Unused addresses, write and read back, cut
  // transfers and transfers longer than 24 bits; CTRL is 1 again at the end.
  task automatic check_register_access();
    logic [15:0] data;
    logic [15:0] pattern;

    // Unused addresses read 0 and ignore writes
    for (int i = 0; i < 6; i++) begin
      data = 16'(random_range(11, 127));
      spi_write(data[6:0], 16'hFFFF);
      spi_expect(data[6:0], 16'h0000, "unused address");
    end
    spi_write(7'h7F, 16'hA5A5);
    spi_expect(7'h7F, 16'h0000, "unused address 0x7F");
    spi_write(7'h0B, 16'hFFFF);
    spi_expect(7'h0B, 16'h0000, "unused address 0x0B");

    // Write and read back. The first two passes write CTRL ahead of the other registers, so CTRL must keep
    // both 1 and 0 through writes elsewhere.
    for (int i = 0; i < 4; i++) begin
      pattern = (i == 0) ? 16'hFFFF : (i == 1) ? 16'h0000 : (i == 2) ? 16'hAAAA : 16'h5555;
      if (i < 2) begin
        spi_write(REG_CTRL, {14'h0000, pattern[1:0]});
      end
      spi_write(REG_THRESHOLD, {8'h00, pattern[7:0]});
      spi_write(REG_MIN_AREA, {1'b0, pattern[14:0]});
      spi_write(REG_LINK_DISTANCE, {8'h00, ~pattern[7:0]});
      if (i >= 2) begin
        spi_write(REG_CTRL, {14'h0000, pattern[1:0]});
      end
      spi_expect(REG_THRESHOLD, {8'h00, pattern[7:0]}, "THRESHOLD read back");
      spi_expect(REG_MIN_AREA, {1'b0, pattern[14:0]}, "MIN_AREA read back");
      spi_expect(REG_LINK_DISTANCE, {8'h00, ~pattern[7:0]}, "LINK_DISTANCE read back");
      spi_expect(REG_CTRL, {14'h0000, pattern[1:0]}, "CTRL read back");
    end
    spi_write(REG_CTRL, 16'h0001);
    spi_write(REG_THRESHOLD, 16'h0033);

    // Transfers cut short write nothing
    spi_transfer(1'b0, REG_THRESHOLD, 16'h00CC, 23, data);
    spi_transfer(1'b0, REG_THRESHOLD, 16'h00CC, 16, data);
    spi_transfer(1'b0, REG_THRESHOLD, 16'h00CC, 8, data);
    spi_transfer(1'b0, REG_THRESHOLD, 16'h00CC, 3, data);
    spi_transfer(1'b1, REG_ID, 16'h0000, 12, data);
    spi_expect(REG_THRESHOLD, 16'h0033, "THRESHOLD after cut transfers");
    spi_transfer(1'b0, REG_CTRL, 16'h0000, 23, data);
    spi_expect(REG_CTRL, 16'h0001, "CTRL after a cut transfer");

    // Clocks after the 24th bit change nothing, and spi_miso stays 0 during them
    spi_transfer(1'b0, REG_THRESHOLD, 16'h0042, 33, data);
    spi_transfer(1'b1, REG_THRESHOLD, 16'h0000, 31, data);
    check_equal(data, 16'h0042, "THRESHOLD read in a 31-bit transfer after a 33-bit write");
    spi_transfer(1'b1, REG_ID, 16'h0000, 40, data);
    check_equal(data, 16'h4B43, "ID read in a 40-bit transfer");
    spi_write(REG_THRESHOLD, 16'h0033);

  endtask

  // ---------------------------------------------------------------------------------------------
  // settings
  task automatic run_settings();
    logic [15:0] data;
    logic [15:0] status;
    int          k;
    int          frame_count;
    int          drops;

    set_watchdog(2000000.0);

    // A threshold written during frame k applies from frame k + 1
    pulse_reset(8);
    load_case(case_argument);
    set_watchdog(case_cycles() * 2.0 + 800000.0);
    k = -1;
    for (int f = 1; f + 1 < case_frames && k < 0; f++) begin
      if (frame_objects[f + 1] > 0) begin
        k = f;
      end
    end
    if (k < 0) begin
      report_error({"case ", case_argument, " has no frame with objects after frame 1"});
      finish_run();
    end
    camera_style(1, 2, 6, 0);
    program_case_settings();
    expect_words(1, frame_last_word[k], 0, 0);
    expected_queue.push_back({2'b11, 16'(k + 1), 4'd0, 1'b0, 8'd0, 33'd0});
    clear_host_counts();
    fork
      send_case_frames(0, k + 1);
      begin
        wait_mid_frame(k);
        spi_write(REG_THRESHOLD, 16'h00FF);
      end
    join
    wait_for_expected(200000, 400, "threshold change");
    check_counters(k + 2, 0, "threshold change");
    spi_expect(REG_STATUS, STATUS_REVISION | 16'h0008, "STATUS with the background loaded");

    // Frames are ignored while enable is 0
    spi_write(REG_CTRL, 16'h0000);
    send_tiny_frame();
    disabled_frames = 1;
    repeat (400) @(posedge core_clk);
    check_counters(k + 2, 0, "enable 0");
    spi_write(REG_CTRL, 16'h0001);

    // Tiny frames right behind a full one find both mask buffers owned and are dropped and counted.
    // THRESHOLD is still 255, so every frame that is processed gives a bare trailer.
    host_compare_on = 1'b0;
    received_words.delete();
    clear_host_counts();
    send_frame(k + 1);
    send_tiny_burst(TINY_FRAMES, 300);
    repeat (400) @(posedge core_clk);
    foreach (received_words[i]) begin
      if (received_words[i][63:62] !== 2'b11 || received_words[i][45:41] !== 5'd0) begin
        report_error($sformatf("drop test: %016h (%s) where only bare trailers can come", received_words[i],
                               describe_word(received_words[i])));
      end
    end
    $display("INFO drop test: %0d of %0d frames processed, %0d dropped", trailers_received, TINY_FRAMES + 2,
             trailer_drops_total);
    if (trailer_drops_total < 1 || trailers_received + trailer_drops_total != TINY_FRAMES + 2) begin
      report_error($sformatf("drop test: %0d trailers and %0d drops for %0d frames", trailers_received,
                             trailer_drops_total, TINY_FRAMES + 2));
    end
    spi_expect(REG_DROP_COUNT, 16'(trailer_drops_total), "DROP_COUNT after the drop test");
    spi_expect(REG_FRAME_COUNT, 16'(k + 2 + trailers_received), "FRAME_COUNT after the drop test");

    // counters cleared by a write
    frame_count = k + 2 + trailers_received;
    clear_in_traffic(frame_count, drops);
    spi_write(REG_DROP_COUNT, 16'(next_random()));
    check_clear_timing();
    check_counter_writes_after(16'h00FF);

    // Short lines are padded up to the width of their own region, which the camera's blank cycles leave time
    // for, so the FIFO must not overflow. THRESHOLD is still 255, so the frame gives a bare trailer, which
    // arrives while STATUS is read.
    host_compare_on = 1'b0;
    received_words.delete();
    send_narrow_frame();
    spi_read(REG_STATUS, status);
    if (status[0] !== 1'b0 || received_words.size() != 1 || received_words[0][63:62] !== 2'b11
        || received_words[0][45:41] !== 5'd0) begin
      report_error($sformatf("narrow region of short lines: STATUS 0x%04h and %0d words, one bare trailer expected",
                             status, received_words.size()));
    end

    // FIFO overflow flag, write one to clear. The overflow can take the frame's end marker, so of the two
    // tiny frames that follow, the first may be lost inside the cut frame; the second must give a trailer.
    host_compare_on = 1'b0;
    send_short_line_frame();
    repeat (500) @(posedge core_clk);
    clear_host_counts();
    send_tiny_frame();
    repeat (500) @(posedge core_clk);
    send_tiny_frame();
    repeat (400) @(posedge core_clk);
    if (trailers_received < 1) begin
      report_error("no trailer from the frames after a FIFO overflow");
    end
    spi_read(REG_STATUS, status);
    if (status[0] !== 1'b1) begin
      report_error($sformatf("STATUS 0x%04h: fifo_overflow not set by a frame of short lines", status));
    end
    spi_write(REG_STATUS, 16'h0000);
    spi_read(REG_STATUS, data);
    if (data[0] !== 1'b1) begin
      report_error("STATUS fifo_overflow cleared by writing 0");
    end
    spi_write(REG_STATUS, 16'h0001);
    spi_read(REG_STATUS, data);
    if (data[0] !== 1'b0) begin
      report_error("STATUS fifo_overflow not cleared by writing 1");
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Counters cleared by a write

  logic [15:0] register_snapshot [0:10];

  function automatic string register_name(input int address);
    case (address)
      0:       return "ID";
      1:       return "CTRL";
      2:       return "THRESHOLD";
      3:       return "MIN_AREA";
      4:       return "LINK_DISTANCE";
      5:       return "STATUS";
      6:       return "FRAME_COUNT";
      7:       return "DROP_COUNT";
      8:       return "FRAME_CYCLES";
      9:       return "MAX_FRAME_CYCLES";
      default: return "BIST_RESULT";
    endcase
  endfunction

  // Settings as the run leaves them; counters from first_counter on are read
  task automatic snapshot_registers(input int first_counter, input logic [15:0] threshold);
    register_snapshot[0] = 16'h4B43;
    register_snapshot[1] = 16'h0001;
    register_snapshot[2] = threshold;
    register_snapshot[3] = 16'(case_min_area);
    register_snapshot[4] = 16'(case_link_distance);
    register_snapshot[5] = STATUS_REVISION | 16'h0008;
    register_snapshot[10] = 16'h0000;
    for (int i = first_counter; i <= 9; i++) begin
      spi_read(7'(i), register_snapshot[i]);
    end
    if (register_snapshot[7] == 16'h0000 || register_snapshot[9] == 16'h0000) begin
      report_error($sformatf("DROP_COUNT %0d and MAX_FRAME_CYCLES %0d must be above 0 to show a clear",
                             register_snapshot[7], register_snapshot[9]));
    end
  endtask

  // STATUS bit 4 may be set by the queue filling while these reads go on, so it is left to the
  // queue_high checks here
  task automatic check_registers(input string what);
    logic [15:0] data;
    logic [15:0] mask;
    for (int i = 0; i <= 10; i++) begin
      spi_read(7'(i), data);
      mask = i == 5 ? ~STATUS_QUEUE_HIGH : 16'hFFFF;
      if ((data & mask) !== (register_snapshot[i] & mask)) begin
        report_error($sformatf("%s: %s read 0x%04h, expected 0x%04h", what, register_name(i), data,
                               register_snapshot[i]));
      end
    end
  endtask

  // Both counters cleared during a frame, with drops in the bursts of tiny frames just before and after it.
  // No frame starts and no trailer is queued within hundreds of cycles of the clears, so the frames from
  // clear_frame on are exactly those after them, and the latency check covers exactly their trailers.
  task automatic clear_in_traffic(inout int frame_count, output int drops_after);
    logic [15:0] max_before;
    logic [63:0] word;
    int          drops_before;
    int          clear_frame;
    bit          clear_frame_seen;

    drops_before = trailer_drops_total;
    host_compare_on = 1'b0;
    received_words.delete();
    clear_host_counts();
    spi_read(REG_MAX_FRAME_CYCLES, max_before);

    repeat (4) send_tiny_frame();
    repeat (100) @(posedge core_clk);
    clear_frame = 0;
    fork
      send_random_frame(4, 128);
      begin
        wait (camera_frame == MAX_FRAMES);
        clear_frame = frames_since_reset + 1;
        latency_max = 0.0;
        spi_write(REG_DROP_COUNT, 16'(next_random()));
        spi_write(REG_MAX_FRAME_CYCLES, 16'(next_random()));
      end
    join
    send_tiny_burst(4, 200);
    repeat (300) @(posedge core_clk);

    drops_after = 0;
    clear_frame_seen = 1'b0;
    foreach (received_words[i]) begin
      word = received_words[i];
      if (word[63] && word[62]) begin
        for (int frame = int'(word[61:46]) - int'(word[40:33]); frame < int'(word[61:46]); frame++) begin
          if (frame >= clear_frame) begin
            drops_after = drops_after + 1;
          end
        end
        if (int'(word[61:46]) == clear_frame - 1) begin
          clear_frame_seen = 1'b1;
        end
      end
    end
    $display("INFO clear in mid-traffic: %0d drops before the clears and %0d after, MAX_FRAME_CYCLES %0d before",
             drops_before + trailer_drops_total - drops_after, drops_after, max_before);
    if (!clear_frame_seen) begin
      report_error($sformatf("clear in mid-traffic: no trailer of frame %0d, in which the clears fall",
                             clear_frame - 1));
    end
    if (drops_after == 0 || trailer_drops_total == drops_after) begin
      report_error("clear in mid-traffic: drops are needed just before and after the clears");
    end

    latency_checks_on = 1'b1;
    frame_count = frame_count + trailers_received;
    check_counters(frame_count, drops_after, "clear in mid-traffic");
    latency_checks_on = 1'b0;
    if (real'(max_before) <= latency_max) begin
      report_error($sformatf("clear in mid-traffic: MAX_FRAME_CYCLES %0d before the clears, not above the %0.0f %s",
                             max_before, latency_max, "cycles at the pins after them"));
    end
  endtask

  // A write of any value clears DROP_COUNT; cut writes and writes to neighbouring addresses clear nothing.
  // MAX_FRAME_CYCLES keeps its value for the check of its own clear later.
  task automatic check_counter_writes(input int frame_count, input int drops, input logic [15:0] threshold);
    logic [15:0] unused;
    logic [6:0]  neighbours [0:3];

    register_snapshot[6] = 16'(frame_count);
    register_snapshot[7] = 16'(drops);
    snapshot_registers(8, threshold);
    neighbours = '{7'h06, 7'h08, 7'h47, 7'h49};
    spi_transfer(1'b0, REG_DROP_COUNT, 16'hFFFF, 23, unused);
    spi_transfer(1'b0, REG_MAX_FRAME_CYCLES, 16'hFFFF, 23, unused);
    foreach (neighbours[i]) begin
      spi_write(neighbours[i], 16'(next_random()));
    end
    spi_expect(REG_DROP_COUNT, register_snapshot[7], "DROP_COUNT after cut writes and writes next to it");
    spi_expect(REG_MAX_FRAME_CYCLES, register_snapshot[9], "MAX_FRAME_CYCLES after cut writes and writes next to it");

    spi_write(REG_DROP_COUNT, 16'hFFFF);
    register_snapshot[7] = 16'h0000;
    check_registers("after a write to DROP_COUNT");
  endtask

  // A write of any value clears MAX_FRAME_CYCLES and leaves DROP_COUNT and the rest alone
  task automatic check_counter_writes_after(input logic [15:0] threshold);
    snapshot_registers(6, threshold);
    spi_write(REG_MAX_FRAME_CYCLES, 16'h0000);
    register_snapshot[9] = 16'h0000;
    check_registers("after a write to MAX_FRAME_CYCLES");
  endtask

  // Timed repeats. Each starts from an idle chip with one tiny frame, and three tiny frames follow back to
  // back at burst_offset, the third of which finds both mask buffers owned and is dropped. THRESHOLD is 255, so
  // every frame is empty and every repeat runs cycle for cycle like the others. The burst's trailers carry a
  // larger FRAME_CYCLES than the single frame's, so MAX_FRAME_CYCLES holds more than the single frame brings.
  localparam longint SEARCH_REPEAT_CYCLES = 700;
  localparam longint SEARCH_BURST_OFFSET = 350;
  localparam longint CLEAR_REPEAT_CYCLES = 1260;
  localparam longint CLEAR_BURST_OFFSET = 640;
  localparam longint SEARCH_CYCLES = 32;

  longint repeat_start;
  int     drops_counted;

  // Key edges of up to four transfers, as offsets from the repeat start; a negative offset leaves one out
  task automatic timed_repeat(input longint repeat_cycles, input longint burst_offset,
                              input logic [6:0] first_write, input longint first_write_offset,
                              input logic [6:0] first_read, input longint first_read_offset,
                              input logic [6:0] second_write, input longint second_write_offset,
                              input logic [6:0] second_read, input longint second_read_offset,
                              output logic [15:0] first_value, output logic [15:0] second_value);
    logic [15:0] unused;
    first_value = 16'h0000;
    second_value = 16'h0000;
    fork
      begin
        camera_start_at(repeat_start);
        send_tiny_frame();
        camera_start_at(repeat_start + burst_offset);
        repeat (3) send_tiny_frame();
      end
      begin
        if (first_write_offset >= 0) begin
          spi_transfer_at(1'b0, first_write, 16'(next_random()), repeat_start + first_write_offset, unused);
        end
        if (first_read_offset >= 0) begin
          spi_transfer_at(1'b1, first_read, 16'h0000, repeat_start + first_read_offset, first_value);
        end
        if (second_write_offset >= 0) begin
          spi_transfer_at(1'b0, second_write, 16'(next_random()), repeat_start + second_write_offset, unused);
        end
        if (second_read_offset >= 0) begin
          spi_transfer_at(1'b1, second_read, 16'h0000, repeat_start + second_read_offset, second_value);
        end
      end
    join
    repeat_start = repeat_start + repeat_cycles;
  endtask

  // Search repeat with a FRAME_CYCLES and a DROP_COUNT read
  task automatic sample_repeat(input longint cycles_offset, input longint drop_offset, output logic [15:0] cycles,
                               output bit dropped);
    logic [15:0] drops;
    timed_repeat(SEARCH_REPEAT_CYCLES, SEARCH_BURST_OFFSET, REG_ID, -1, REG_FRAME_CYCLES, cycles_offset, REG_ID, -1,
                 REG_DROP_COUNT, SEARCH_BURST_OFFSET + drop_offset, cycles, drops);
    dropped = (drops == 16'(drops_counted + 1));
    if (drops != 16'(drops_counted) && !dropped) begin
      report_error($sformatf("DROP_COUNT %0d in a repeat that starts with %0d drops and adds one", drops,
                             drops_counted));
    end
    drops_counted = drops_counted + 1;
  endtask

  // First read offsets that see the single frame's FRAME_CYCLES and the burst's drop, found by halving a
  // window over repeats. The drop's offset counts from the burst start.
  longint single_update_offset;
  longint drop_update_offset;
  logic [15:0] burst_cycles;
  logic [15:0] single_cycles;

  task automatic locate_updates();
    longint      cycles_low;
    longint      cycles_high;
    longint      drop_low;
    longint      drop_high;
    logic [15:0] cycles;
    bit          dropped;

    cycles_low = SEARCH_CYCLES / 2 - 2;
    cycles_high = cycles_low + SEARCH_CYCLES;
    drop_low = SEARCH_CYCLES / 4;
    drop_high = drop_low + SEARCH_CYCLES;

    // window ends; the high end goes first, so that the low end reads a burst's FRAME_CYCLES
    sample_repeat(cycles_high, drop_high, single_cycles, dropped);
    if (!dropped) begin
      report_error($sformatf("the drop is not seen yet at offset %0d of the burst", drop_high));
    end
    sample_repeat(cycles_low, drop_low, burst_cycles, dropped);
    if (dropped) begin
      report_error($sformatf("the drop is seen already at offset %0d of the burst", drop_low));
    end
    if (single_cycles >= burst_cycles || single_cycles == 16'h0000) begin
      report_error($sformatf("FRAME_CYCLES %0d of the single frame must be above 0 and below the burst's %0d",
                             single_cycles, burst_cycles));
    end

    // halving
    while (cycles_high - cycles_low > 1 || drop_high - drop_low > 1) begin
      sample_repeat((cycles_low + cycles_high) / 2, (drop_low + drop_high) / 2, cycles, dropped);
      if (cycles === single_cycles) begin
        cycles_high = (cycles_low + cycles_high) / 2;
      end else if (cycles === burst_cycles) begin
        cycles_low = (cycles_low + cycles_high) / 2;
      end else begin
        report_error($sformatf("FRAME_CYCLES %0d, neither the burst's %0d nor the single frame's %0d", cycles,
                               burst_cycles, single_cycles));
      end
      if (dropped) begin
        drop_high = (drop_low + drop_high) / 2;
      end else begin
        drop_low = (drop_low + drop_high) / 2;
      end
    end
    single_update_offset = cycles_high;
    drop_update_offset = drop_high;
    $display("INFO FRAME_CYCLES of the single frame (%0d) first read at offset %0d, the burst's (%0d) at %0d",
             single_cycles, cycles_high, burst_cycles, cycles_low);
    $display("INFO the burst's drop first read at offset %0d of the burst, not yet at %0d", drop_high, drop_low);
  endtask

  // Clears in the core cycle of an update and one cycle either side. MAX_FRAME_CYCLES takes a new
  // FRAME_CYCLES in the first cycle in which a read returns it, which is single_update_offset. The drop is
  // counted in the cycle before the first read that sees it.
  task automatic check_clear_timing();
    logic [15:0] max_frame_cycles;
    logic [15:0] drops;
    longint      max_clear;
    longint      drop_clear;
    string       place;
    int          steps [0:2];
    int          step;

    @(negedge core_clk);
    repeat_start = core_cycle + 120;
    drops_counted = 0;
    locate_updates();

    // The same-cycle clear goes last, so that DROP_COUNT holds a drop from the repeat before when it meets
    // the next one, and a lost clear would read 2
    steps = '{1, -1, 0};
    @(negedge core_clk);
    repeat_start = core_cycle + 300;
    foreach (steps[i]) begin
      step = steps[i];
      place = (step == 0) ? "in the cycle of" : (step < 0) ? "one cycle before" : "one cycle after";
      max_clear = single_update_offset + step;
      drop_clear = drop_update_offset - 1 + step;
      timed_repeat(CLEAR_REPEAT_CYCLES, CLEAR_BURST_OFFSET, REG_MAX_FRAME_CYCLES, max_clear, REG_MAX_FRAME_CYCLES,
                   single_update_offset + 120, REG_DROP_COUNT, CLEAR_BURST_OFFSET + drop_clear, REG_DROP_COUNT,
                   CLEAR_BURST_OFFSET + drop_update_offset + 120, max_frame_cycles, drops);
      $display("INFO clear at offset %0d, %s the maximum update: MAX_FRAME_CYCLES %0d", max_clear, place,
               max_frame_cycles);
      $display("INFO clear at offset %0d of the burst, %s the drop: DROP_COUNT %0d", drop_clear, place, drops);
      check_equal(max_frame_cycles, (step > 0) ? 0 : single_cycles,
                  $sformatf("MAX_FRAME_CYCLES after a clear %s its update", place));
      check_equal(drops, (step > 0) ? 0 : 1, $sformatf("DROP_COUNT after a clear %s a drop", place));
    end
    repeat (100) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // host_stall
  initial begin
    host_ready_random = 1'b0;
    forever begin
      wait (host_ready_random == 1'b1);
      repeat (random_range(1, 24)) @(posedge core_clk);
      if (host_ready_random) begin
        #(core_period_ns * 0.37);
        host_ready = ~host_ready;
      end
    end
  end

  // The host toggles host_ready at random for two frames, then holds it low. Frames from 2 on fill the event
  // queue until one of them (held_frame) cannot queue its records: it keeps the tracer and one mask buffer,
  // the next frame takes the other buffer, and the burst of tiny frames after it is dropped. The held frame
  // meets the full queue with five or more objects still to trace, and the tracer's trace-time bound must
  // not count its wait for the host, so that none of them is lost. Both held frames wait over 65,535 core
  // cycles for their trailers, so FRAME_CYCLES saturates. No record may be cut or lost. The burst is long
  // enough that the frame after it is numbered above 511, which takes bit 9 of the frame number through the
  // mask buffers.
  //
  // Frame 2 waits for frame 1's trailer, so that frames 2 and 4, the held frame, take mask buffer 0. After
  // the stall the host drains only until the held frame's last record but one has room, and stops again until
  // the next frame is in. The hull then waits with the last object, the tracer has freed buffer 0 and waits
  // on the second held frame in buffer 1 before its first object, and the next frame fills buffer 0 while
  // the two held frames still wait for their trailers. The objects of the second held frame are cleared only
  // when the host drains again, next to the full buffer 0, and the next frame's FRAME_CYCLES must count from
  // its own handover. The host stops once more between the second held frame's trailer and the next frame's,
  // so that FRAME_CYCLES can be read for the second held frame. FRAME_COUNT is polled first until it shows
  // that trailer, because the first held frame's FRAME_CYCLES saturates as well.
  task automatic run_host_stall();
    int          held_frame;
    int          words_before;
    int          words_held;
    int          last_record;
    int          freeze_words;
    int          held_moves;
    int          second_stop_words;
    longint      release_cycle;
    logic [15:0] frame_cycles;
    logic [15:0] frames_counted;
    logic [15:0] status;
    int          partial_words;

    load_case(case_argument);
    set_watchdog(case_cycles() * 1.5 + 300000.0);
    camera_style(1, 2, 6, 0);

    held_frame = -1;
    words_before = frame_word_count(0) + frame_word_count(1);
    words_held = 0;
    for (int k = 2; k < case_frames && held_frame < 0; k++) begin
      words_held = words_held + frame_word_count(k);
      if (words_held > QUEUE_WORDS + 16) begin
        held_frame = k;
      end else begin
        words_before = words_before + frame_word_count(k);
      end
    end
    if (held_frame < 0 || words_before > QUEUE_WORDS - QUEUE_HIGH_FREE_WORDS || held_frame + 2 >= case_frames) begin
      report_error({"case ", case_argument, " does not fill the event queue in one frame with two more after it"});
      finish_run();
    end
    $display("INFO frame %0d meets a full queue after %0d words, %0d of them from frame 2 on", held_frame,
             words_before, words_held - frame_word_count(held_frame));

    // host words read when the held frame's last record but one has room, plus half the last record
    last_record = frame_first_word(held_frame);
    for (int i = frame_first_word(held_frame); i < frame_last_word[held_frame]; i++) begin
      if (expected_memory[i][63]) begin
        last_record = i;
      end
    end
    freeze_words = last_record - 1 - QUEUE_WORDS + (frame_last_word[held_frame] - last_record) / 2;
    held_moves = 0;
    for (int i = frame_first_word(held_frame); i < frame_last_word[held_frame]; i++) begin
      if (expected_memory[i][63]) begin
        held_moves = held_moves + int'(expected_memory[i][31:20]);
      end
    end
    second_stop_words = (frame_last_word[held_frame + 1] + frame_last_word[held_frame + 2]) / 2 - QUEUE_WORDS;

    program_case_settings();
    expect_words(1, frame_last_word[held_frame + 1], 0, 0);
    clear_host_counts();
    host_ready_random = 1'b1;
    send_case_frames(0, 1);
    host_ready_random = 1'b0;
    set_host_ready(1'b0);
    fork
      begin
        // frame 1's trailer is queued by then, so that frame 2 takes mask buffer 0
        repeat (1200) @(posedge core_clk);
        send_frame(2);
        send_case_frames(3, held_frame + 1);
      end

      // While the held frame comes in, the queue holds the words of the frames before it at most
      begin
        wait (camera_frame == held_frame);
        expect_queue_high(1'b0, $sformatf("%0d words or fewer queued", words_before));
      end

      // where the probe shows the count, STATUS is read across the point where it falls below 32
      if (QUEUE_PROBE_ON) begin
        wait (camera_frame == held_frame);
        release_cycle = core_cycle + 40000;
        while (queue_low_first.size() == 0 && core_cycle < release_cycle) begin
          spi_read(REG_STATUS, status);
        end
        repeat (2) spi_read(REG_STATUS, status);
      end
    join
    release_cycle = core_cycle + 66000;
    for (int i = 0; i < SATURATION_FRAMES; i++) begin
      send_tiny_frame();
    end

    // DROP_COUNT holds the whole burst; its clear by a write is checked while the chip waits
    spi_expect(REG_DROP_COUNT, 16'(SATURATION_FRAMES), "DROP_COUNT after the burst");
    check_counter_writes(held_frame, SATURATION_FRAMES, 16'(case_threshold));
    // the held frame waits for room, so a clear in this stall finds the queue below 32 free words
    while (core_cycle < release_cycle - 1200) begin
      @(posedge core_clk);
    end
    expect_queue_high(1'b1, "after a long stall");
    spi_write(REG_STATUS, STATUS_QUEUE_HIGH);
    expect_queue_high(1'b1, "clear while the stall holds the queue full");
    queue_high_expected = 1'b1;
    while (core_cycle < release_cycle) begin
      @(posedge core_clk);
    end
    $display("INFO %0d transfers during the stall, %0d words waiting", transfers_after_ready_fall,
             expected_queue.size());

    // partial drain and freeze; the next frame's trailer reports the burst, saturated at 255, and frame
    // numbers move on by it
    host_ready_random = 1'b1;
    while (words_received < freeze_words) begin
      @(posedge core_clk);
    end
    host_ready_random = 1'b0;
    set_host_ready(1'b0);
    $display("INFO host stopped again after %0d words", words_received);
    // The next frame starts once the tracer has walked the held frame's objects that waited for room and
    // the hull has taken the last of them: 768 cycles and one a move of the held frame's walks on
    expect_words(frame_first_word(held_frame + 2), case_expected_count, SATURATION_FRAMES, 255);
    last_frame_start_cycle = core_cycle - frame_period;
    last_frame_end_cycle = core_cycle - 16 * longint'(frame_gap(held_frame + 2)) + 768 + held_moves;
    send_case_frames(held_frame + 2, case_frames - 1);
    repeat (50) @(posedge core_clk);

    host_ready_random = 1'b1;
    while (words_received < second_stop_words) begin
      @(posedge core_clk);
    end
    host_ready_random = 1'b0;
    set_host_ready(1'b0);
    frames_counted = '0;
    for (int poll = 0; poll < 8 && frames_counted != 16'(held_frame + 2); poll++) begin
      spi_read(REG_FRAME_COUNT, frames_counted);
    end
    check_equal(frames_counted, held_frame + 2, "FRAME_COUNT after the stall");
    spi_expect(REG_FRAME_CYCLES, 16'hFFFF, "FRAME_CYCLES of the second frame held over 65,535 cycles");
    spi_expect(REG_MAX_FRAME_CYCLES, 16'hFFFF, "MAX_FRAME_CYCLES after the stall");

    // Where the probe shows the count, the host takes single words until the queue holds still at 31 free
    // words, and then at 32: a clear must leave the flag set at 31 and clear it at 32
    if (QUEUE_PROBE_ON) begin
      for (int count = QUEUE_HIGH_FREE_WORDS - 1; count <= QUEUE_HIGH_FREE_WORDS; count++) begin
        queue_hold_at(count);
        spi_write(REG_STATUS, STATUS_QUEUE_HIGH);
        spi_read(REG_STATUS, status);
        $display("INFO queue held at %0d free words: STATUS 0x%04h after a clear", queue_free_words, status);
        if (status[4] !== (count < QUEUE_HIGH_FREE_WORDS) || int'(queue_free_words) != count) begin
          report_error($sformatf("STATUS 0x%04h after a clear with the queue held at %0d free words (now %0d)",
                                 status, count, queue_free_words));
        end
      end
      queue_high_expected = 1'b0;
    end

    host_ready_random = 1'b1;
    wait_for_expected(100000, 0, "host_stall, frames after the stall");
    host_ready_random = 1'b0;
    set_host_ready(1'b1);
    spi_read(REG_FRAME_CYCLES, frame_cycles);
    if (real'(frame_cycles) > latency_last) begin
      report_error($sformatf("FRAME_CYCLES %0d of the frame after the stall, against %0.0f cycles at the pins",
                             frame_cycles, latency_last));
    end
    $display("INFO at most %0d transfers followed a fall of host_ready", most_transfers_after_ready_fall);
    check_counters(case_frames, 0, "host_stall");
    check_equal(trailers_received, case_frames, "host_stall trailers");
    check_equal(trailer_drops_total, 255, "host_stall drops reported in trailers");

    // queue_high stays set with the queue empty, through writes of 0, of bit 5 and through camera_reset
    spi_write(REG_STATUS, 16'h0000);
    expect_queue_high(queue_high_expected, "after a write of 0");
    spi_write(REG_STATUS, STATUS_REVISION);
    expect_queue_high(queue_high_expected, "after a write of bit 5");
    spi_write(REG_CTRL, 16'h0003);
    spi_write(REG_CTRL, 16'h0001);
    expect_queue_high(queue_high_expected, "after camera_reset");

    // rst_n in the middle of a host word clears it; STATUS is read as early as a transfer must be taken
    host_compare_on = 1'b0;
    partial_words = partial_words_dropped;
    fork
      send_tiny_frame();
      begin
        wait_host_transfers(1, 4000);
        pulse_reset_and_transfer(8, 1'b1, REG_STATUS, 16'h0000, status);
      end
    join
    if (partial_words_dropped == partial_words) begin
      report_error("rst_n did not fall inside a host word");
    end
    check_equal(status, STATUS_REVISION, "STATUS read first after rst_n in mid-traffic");
  endtask

  // Single host words, each let through by two cycles of host_ready, until the probe's count holds still at
  // count free words
  task automatic queue_hold_at(input int count);
    int steady;
    steady = 0;
    while (steady < 200 && int'(queue_free_words) <= count) begin
      if (int'(queue_free_words) < count) begin
        set_host_ready(1'b1);
        @(posedge core_clk);
        set_host_ready(1'b0);
        repeat (30) @(posedge core_clk);
        steady = 0;
      end else begin
        @(posedge core_clk);
        steady = steady + 1;
      end
    end
    if (int'(queue_free_words) != count) begin
      report_error($sformatf("queue not held at %0d free words: %0d", count, queue_free_words));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // shapes: several cases with rst_n between them
  task automatic run_shapes();
    string names [$];
    string current;
    real   total;

    late_link_distance = 1'b1;
    current = "";
    for (int i = 0; i < case_argument.len(); i++) begin
      if (case_argument[i] == ",") begin
        names.push_back(current);
        current = "";
      end else begin
        current = {current, case_argument.substr(i, i)};
      end
    end
    if (current.len() > 0) begin
      names.push_back(current);
    end

    total = 0.0;
    foreach (names[i]) begin
      load_case(names[i]);
      total = total + case_cycles() + 50000.0;
    end
    set_watchdog(total * 1.5 + 200000.0);

    foreach (names[i]) begin
      if (i > 0) begin
        pulse_reset(8);
      end
      camera_style(random_range(0, 3), 1, 2, 1);
      run_case(names[i], -1);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // lines: every line followed by one blank cycle, the least the camera port allows, so that lines of one
  // pair come every four core cycles. The gap_frames frames before the last fast_frames also have cam_dval
  // gaps. The last fast_frames frames come with cam_clk at 100 MHz, above its rating, so that words wait
  // in the FIFO and the front end takes lines back to back. STATUS[0] is read after each frame's trailer,
  // and the host words are compared as they come.
  localparam real FAST_CAM_PERIOD_NS = 10.0;

  task automatic run_lines();
    int          gap_frames;
    int          fast_frames;
    bit          fast;
    bit          gaps;
    int          pairs;
    longint      limit;
    string       style;
    logic [15:0] status;

    gap_frames = 0;
    fast_frames = 0;
    void'($value$plusargs("gap_frames=%d", gap_frames));
    void'($value$plusargs("fast_frames=%d", fast_frames));
    load_case(case_argument);
    set_watchdog(case_cycles() + 200000.0);
    write_case_settings();
    expect_case(0, 0);

    for (int k = 0; k < case_frames; k++) begin
      fast = k >= case_frames - fast_frames;
      gaps = !fast && k >= case_frames - fast_frames - gap_frames;
      style = fast ? "one blank cycle at 100 MHz" : gaps ? "one blank cycle and dval gaps" : "one blank cycle";
      camera_style(1, 1, 1, gaps ? 25 : 0);
      if (k > 0) begin
        wait_frame_slot(k);
      end
      @(negedge cam_clk);
      camera_period_ns = fast ? FAST_CAM_PERIOD_NS : CAM_PERIOD_NS;
      send_frame(k);
      @(negedge cam_clk);
      camera_period_ns = CAM_PERIOD_NS;

      limit = core_cycle + 30000;
      while (last_trailer_number < k && core_cycle < limit) begin
        @(posedge core_clk);
      end
      pairs = int'(frame_memory[frame_offset[k]][7:0]);
      spi_read(REG_STATUS, status);
      $display("INFO frame %0d: W %0d, %0d lines, %s, last trailer %0d, STATUS 0x%04h", k, 2 * pairs,
               frame_memory[frame_offset[k]][14:8], style, last_trailer_number, status);
      if (last_trailer_number != k) begin
        report_error($sformatf("frame %0d of W %0d: last trailer is of frame %0d", k, 2 * pairs, last_trailer_number));
      end
      if (status[0] !== 1'b0) begin
        report_error($sformatf("frame %0d of W %0d: STATUS 0x%04h, the pixel FIFO overflowed", k, 2 * pairs, status));
      end
      if (expected_queue.size() != case_expected_count - frame_last_word[k]) begin
        report_error($sformatf("frame %0d of W %0d: %0d host words still expected, %0d due", k, 2 * pairs,
                               expected_queue.size(), case_expected_count - frame_last_word[k]));
      end
    end

    wait_for_expected(100000, 400, {"case ", case_argument});
    check_counters(case_frames, 0, {"case ", case_argument});
    check_equal(trailers_received, case_frames, {"case ", case_argument, " trailers"});
  endtask

  // ---------------------------------------------------------------------------------------------
  initial begin
    int seed;
    monitor_armed = 1'b0;
    core_cycle = 0;
    last_core_rise = 0.0;
    last_tck_fall = 0.0;
    trst_fall_time = 0.0;
    rst_fall_time = 0.0;
    rst_rise_time = 0.0;
    bist_start_time = 0.0;
    tap_capture_time = 0.0;
    tap_instruction = IR_IDCODE;
    tap_instruction_shift = 4'h0;
    tap_data_last = 1'b0;
    error_count = 0;
    late_link_distance = 1'b0;
    max_errors = 10;
    watchdog_ns = 1.0e9;
    core_period_ns = 8.333;
    seed = 1;
    test_name = "workload";
    case_argument = "linking";
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_argument));
    void'($value$plusargs("cases=%s", case_argument));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    frame_period = FRAME_PERIOD_CYCLES;
    void'($value$plusargs("frame_period=%d", frame_period));
    show_words = $test$plusargs("show_words");
    show_latency = (test_name == "workload");
    random_state = 32'h9E3779B9 ^ unsigned'(seed);
    spi_half_ns = (6.0 * core_period_ns > 50.0) ? 6.0 * core_period_ns : 50.0;
    spi_gap_ns = spi_half_ns;
    core_period_seen = core_period_ns;
    watchdog_ns = 200000.0 * core_period_ns;
    $display("INFO test %s, case %s, core_clk period %0.3f ns, frame period %0d cycles, seed %0d", test_name,
             case_argument, core_period_ns, frame_period, seed);
    queue_fewest_free = QUEUE_WORDS;
    queue_reads_judged = 0;
    queue_low_now = 1'b0;
    if (QUEUE_PROBE_ON) begin
      $display("INFO queue probe on: STATUS reads are judged against the event queue's free-word count");
    end else begin
      $display("INFO no queue probe in this build: STATUS bit 4 is judged at the pins only");
    end

    power_on();

    case (test_name)
      "workload":      run_workload();
      "bist":          run_bist();
      "resets":        run_resets();
      "settings":      run_settings();
      "host_stall":    run_host_stall();
      "shapes":        run_shapes();
      "lines":         run_lines();
      default:         report_error({"unknown test ", test_name});
    endcase

    if (partial_words_dropped > 0) begin
      $display("INFO %0d partial host words dropped at resets", partial_words_dropped);
    end
    if (QUEUE_PROBE_ON) begin
      $display("INFO queue probe: %0d STATUS reads judged, fewest free words %0d", queue_reads_judged,
               queue_fewest_free);
    end
    $display("INFO %0d host words received, %0d core cycles", words_received, core_cycle);
    finish_run();
  end

endmodule
