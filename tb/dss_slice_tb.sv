`timescale 1ns/1fs

module dss_slice_tb;

  localparam int MAX_LINES = 1 << 19;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_SUMS = 4096;
  localparam int FRAME_WORDS = 1518;
  localparam int HISTORY = 1 << 21;
  localparam int CYCLES_PER_SUBFRAME = 1105920;
  localparam int SAMPLES_PER_SUBFRAME = 30720;
  localparam int SWEEP_CYCLES = 256;
  localparam int READY_SLACK = 8;
  localparam int READY_EDGE = 259;
  localparam int READY_LATE_EDGE = 260;
  localparam int PRESENT_LIMIT = 8;
  localparam int DELIVERY_CYCLES = 12;
  localparam int SETTLE_CYCLES = 64;
  localparam int TRANSFORM_DRAIN_CYCLES = 8192;
  localparam int INITIAL_RESET_CYCLES = 40;
  localparam int PRINT_LIMIT = 200;
  localparam logic [31:0] SYNC_WORD = 32'h1ACF_FC1D;
  localparam real RX_PERIOD = 2.0345;
  localparam real SCAN_PERIOD = 10.0;
  localparam real DEFAULT_PHASE_PS = 500.0;
  localparam int SCAN_CYCLES = 24;
  localparam int RETURN_CYCLES = 32;
  localparam real PI = 3.14159265358979;
  localparam int RESTART_RESET_CYCLES = 16;
  localparam int RESTART_IDLE_LINES = 24;
  localparam int RESTART_LOCK_LINES = 7168;
  localparam logic [15:0] RESTART_LEVEL = 16'h0800;
  localparam int NR_FFT_SIZE = 1024;
  localparam int NR_SLOT_SAMPLES = 15360;
  localparam int NR_SYMBOLS_PER_SLOT = 14;
  localparam int NR_LONG_LENGTH = 1112;
  localparam int NR_SHORT_LENGTH = 1096;
  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        rx_fclk = 1'b0;
  logic        rx_rst_n;
  logic [3:0]  rx_data = '0;
  logic        rx_ctrl = 1'b0;
  logic [1:0]  tx_data;
  logic        tx_fclk;
  logic        time_strobe = 1'b0;
  logic [31:0] time_count = '0;
  logic        status_link_up;
  logic        status_ready;
  logic        status_running;
  logic [2:0]  status_table_valid;
  logic [3:0]  status_lte_locked;
  logic [3:0]  status_nr_locked;
  logic        status_packet_error;
  logic        status_ecc_error;
  // a net, so that it reads 0 where the slice has no such port
  wire         status_ecc_corrected;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dss_slice dut (.*);

  // case files
  string        case_name = "";
  logic [31:0]  info [8];
  logic [159:0] lanes [MAX_LINES];
  logic [63:0]  events [MAX_EVENTS];
  logic [31:0]  expected [MAX_FRAMES * FRAME_WORDS];
  logic [31:0]  mask [MAX_FRAMES * FRAME_WORDS];
  logic [31:0]  received [MAX_FRAMES * FRAME_WORDS];
  logic [63:0]  sums [MAX_SUMS];
  int           sum_count = 0;
  int           line_count = 0;
  int           stream_lines = 0;
  int           frame_count = 0;
  int           figure_frame = -1;
  int           event_count = 0;
  real          phase_ps = 0.0;
  real          core_period = 0.9042;
  bit           core_clock_stopped = 1'b0;
  bit           loaded = 1'b0;
  bit           stream_checked = 1'b0;

  // verdict
  int passed = 0;
  int failed = 0;
  int printed = 0;
  bit finishing = 1'b0;

  // stream bookkeeping
  int line_start_cycle [MAX_LINES];
  int last_bit_cycle [MAX_LINES];
  int subframe_start [MAX_LINES];
  bit line_lost [MAX_LINES];
  int driven_line = -1;
  int completed_line = -1;
  int cycle = 0;
  int strobe_phase = 0;
  int strobe_cycles [$];

  // resets and events
  int  core_holds = 1;
  int  rx_holds = 1;
  int  core_release_at [$];
  int  core_release_cycle = 0;
  bit  ready_seen = 1'b0;
  bit  ready_failed = 1'b0;
  int  next_event = 0;
  bit  checking_paused = 1'b0;
  bit  pause_pending = 1'b0;
  real pause_start = 0.0;
  real pause_length = 0.0;
  real pause_total = 0.0;
  int  reset_line = 0;
  bit  link_check_due = 1'b0;
  bit  link_low_seen = 1'b0;
  logic [15:0] status_mask = '0;

  // control lane prediction
  typedef enum int {LOAD_NONE, LOAD_ACCEPTED, LOAD_REFUSED, LOAD_UNSURE} load_t;
  int          decoded_line = -1;
  bit          in_packet = 1'b0;
  int          packet_index = 0;
  logic [15:0] packet_header = '0;
  int          packet_length = 0;
  logic [15:0] packet_crc = '0;
  logic [15:0] packet_payload [2];
  load_t       load_state = LOAD_NONE;
  bit          load_previous = 1'b0;
  bit          load_previous_known = 1'b0;
  bit          run = 1'b0;
  bit          run_known = 1'b1;
  int          run_cleared_cycle = -1000000;
  bit [2:0]    table_flags = '0;
  bit [2:0]    table_known = '1;
  int          last_effect_cycle = -1000000;

  // transmit side
  logic [31:0] hunt = '0;
  logic [31:0] shift = '0;
  bit          frame_active = 1'b0;
  int          frame_start_cycle = 0;
  int          word_index = 0;
  int          bit_pairs = 0;
  logic [31:0] frame_buffer [FRAME_WORDS];
  int          frames_seen = 0;
  int          frames_skipped = 0;
  int          next_frame_number = 0;
  int          quiet_from = 4;
  int          quiet_until = 0;
  bit          quiet_failed = 1'b0;
  int          idle_failures = 0;
  int          clock_failures = 0;
  int          unknown_failures = 0;
  logic        last_tx_fclk = 1'b0;
  logic [15:0] status_history [HISTORY];
  int          figure_value = -1;

  // core reset followed by RUN long before the next marker
  logic [31:0]  restart_ctrl [$];
  logic [127:0] restart_samples [$];
  logic [15:0]  restart_payload [$];
  logic [31:0]  lfsr = 32'h0000_0001;
  int          restart_start = -1;
  int          restart_run_line = 0;
  int          restart_marker_line = 0;
  bit          restart_run_checked = 1'b0;
  int          early_locks = 0;
  int          nr_lock_line = -1;
  int          late_lte_locks = 0;

  // both resets fall just after time 0, so their synchronizers see an edge from a random start
  logic power_up = 1'b1;

  initial
    #1ps power_up = 1'b0;

  assign core_rst_n = power_up | (core_holds == 0);
  assign rx_rst_n = power_up | (rx_holds == 0);

  function automatic void fail_check(input string message);
    failed++;
    report_failure(message);
  endfunction

  function automatic void report_failure(input string message);
    if (printed < PRINT_LIMIT)
      $display("BENCH FAIL %s", message);
    else if (printed == PRINT_LIMIT)
      $display("BENCH FAIL further failures are counted but not printed");
    printed++;
  endfunction

  function automatic void check(input bit ok, input string message);
    if (ok)
      passed++;
    else
      fail_check(message);
  endfunction

  function automatic string case_file(input string name);
    return {"tests/cases/", case_name, "/", name, ".hex"};
  endfunction

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] data);
    for (int i = 31; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ data[i]) ? 32'h04C1_1DB7 : 32'h0);
    return crc;
  endfunction

  function automatic logic [15:0] crc16_halfword(input logic [15:0] crc, input logic [15:0] data);
    for (int i = 15; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0);
    return crc;
  endfunction

  function automatic logic [159:0] stream_word(input int line);
    if (line < line_count)
      return lanes[line];
    if (restart_start >= 0 && line >= restart_start)
      return {restart_ctrl[line - restart_start], restart_samples[line - restart_start]};
    return {SYNC_WORD, 128'h0};
  endfunction

  function automatic logic [15:0] status_word();
    return {status_ecc_corrected, status_link_up, status_running, status_table_valid, status_nr_locked,
            status_lte_locked, status_packet_error, status_ecc_error};
  endfunction

  function automatic bit reset_event(input int code);
    return code >= 1 && code <= 4;
  endfunction

  // case loading
  task automatic load_case(output bit ok);
    string names [6] = '{"info", "lanes", "events", "expected", "mask", "sums"};
    int handle;
    int tail_lines;
    int last_word;
    logic [63:0] first_reading;

    ok = 1'b0;
    if (!$value$plusargs("case=%s", case_name)) begin
      fail_check("no case named: run with +case=<name>");
      return;
    end
    if (case_name == "test_clocks")
      return;
    foreach (names[i]) begin
      handle = $fopen(case_file(names[i]), "r");
      if (handle == 0)
        fail_check($sformatf("case %s has no %s.hex", case_name, names[i]));
      else
        $fclose(handle);
    end
    if (failed > 0)
      return;

    foreach (info[i])
      info[i] = '1;
    $readmemh(case_file("info"), info);
    line_count = info[0];
    frame_count = info[1];
    figure_frame = info[2] == '1 ? -1 : int'(info[2]);
    tail_lines = info[3];
    if (info[4] == '1)
      phase_ps = DEFAULT_PHASE_PS;
    else
      phase_ps = real'(info[4]);
    stream_lines = line_count + tail_lines;
    if (line_count <= 0 || info[3] > MAX_LINES || stream_lines > MAX_LINES)
      fail_check($sformatf("info.hex gives %0d stream lines and %0d idle periods, the bench holds %0d", line_count, tail_lines, MAX_LINES));
    if (frame_count < 0 || frame_count > MAX_FRAMES)
      fail_check($sformatf("info.hex gives %0d frames, the bench holds %0d", frame_count, MAX_FRAMES));
    if (info[4] != '1 && info[4] > 2034)
      fail_check($sformatf("info.hex gives a phase offset of %0d ps", info[4]));
    if (failed > 0)
      return;

    // the last entry is preset so that a short file shows
    lanes[line_count - 1] = '1;
    $readmemh(case_file("lanes"), lanes, 0, line_count - 1);
    if (lanes[line_count - 1] == '1)
      fail_check($sformatf("lanes.hex holds fewer than %0d lines", line_count));

    foreach (events[i])
      events[i] = '1;
    $readmemh(case_file("events"), events);
    while (event_count < MAX_EVENTS && events[event_count] != '1)
      event_count++;
    for (int i = 1; i < event_count; i++)
      if ({events[i][63:32], events[i][23:16]} < {events[i - 1][63:32], events[i - 1][23:16]})
        fail_check($sformatf("events.hex line %0d is out of order", i));

    // both files are read twice over different presets, since any last word is legal
    if (frame_count > 0) begin
      last_word = frame_count * FRAME_WORDS - 1;
      expected[last_word] = '0;
      mask[last_word] = '0;
      $readmemh(case_file("expected"), expected, 0, last_word);
      $readmemh(case_file("mask"), mask, 0, last_word);
      first_reading = {expected[last_word], mask[last_word]};
      expected[last_word] = '1;
      mask[last_word] = '1;
      $readmemh(case_file("expected"), expected, 0, last_word);
      $readmemh(case_file("mask"), mask, 0, last_word);
      if ({expected[last_word], mask[last_word]} != first_reading)
        fail_check($sformatf("expected.hex or mask.hex holds fewer than %0d frames", frame_count));
    end
    if (figure_frame >= frame_count)
      fail_check($sformatf("figure frame %0d is beyond the %0d expected frames", figure_frame, frame_count));

    foreach (sums[i])
      sums[i] = '1;
    $readmemh(case_file("sums"), sums);
    while (sum_count < MAX_SUMS && sums[sum_count] != '1)
      sum_count++;
    for (int i = 0; i < sum_count; i++)
      if (sums[i][63:56] > sums[i][55:48] || sums[i][55:48] >= frame_count || sums[i][47:32] >= FRAME_WORDS)
        fail_check($sformatf("sums.hex line %0d names frames %0d to %0d, word %0d", i, sums[i][63:56], sums[i][55:48], sums[i][47:32]));
    if (failed > 0)
      return;

    $display("case %s: %0d lines, %0d idle periods, %0d events, %0d frames, phase %0.0f ps, core_clk %0.4f ns",
             case_name, line_count, tail_lines, event_count, frame_count, phase_ps, core_period);
    ok = 1'b1;
  endtask

  // core reset, then RUN long before the next marker
  task automatic add_packet(input logic [15:0] header);
    logic [15:0] words [$];
    logic [15:0] crc = 16'hFFFF;

    words.push_back(header);
    words.push_back(16'(restart_payload.size()));
    foreach (restart_payload[i])
      words.push_back(restart_payload[i]);
    foreach (words[i])
      crc = crc16_halfword(crc, words[i]);
    words.push_back(crc);
    foreach (words[i])
      restart_ctrl.push_back({5'b0, 1'b1, i == 0, 9'b0, words[i]});
    restart_payload.delete();
  endtask

  task automatic add_register_write(input logic [15:0] address, input logic [15:0] value);
    restart_payload.push_back(address);
    restart_payload.push_back(value);
    add_packet(16'h1000);
  endtask

  // qpsk with nr prefixes, slot by slot from the first sample after the stream
  function automatic logic [15:0] random_level();
    lfsr = lfsr[0] ? (lfsr >> 1) ^ LFSR_TAPS : lfsr >> 1;
    return lfsr[0] ? -RESTART_LEVEL : RESTART_LEVEL;
  endfunction

  task automatic add_nr_samples(input int count);
    logic [31:0] body [4][NR_FFT_SIZE];
    int symbol = 0;
    int length;
    int prefix;
    logic [127:0] word;

    while (restart_samples.size() < count) begin
      length = symbol % NR_SYMBOLS_PER_SLOT == 0 ? NR_LONG_LENGTH : NR_SHORT_LENGTH;
      prefix = length - NR_FFT_SIZE;
      for (int n = 0; n < NR_FFT_SIZE; n++)
        for (int axc = 0; axc < 4; axc++)
          body[axc][n] = {random_level(), random_level()};
      for (int n = 0; n < length && restart_samples.size() < count; n++) begin
        for (int axc = 0; axc < 4; axc++)
          word[32 * axc +: 32] = body[axc][(n - prefix + NR_FFT_SIZE) % NR_FFT_SIZE];
        restart_samples.push_back(word);
      end
      symbol++;
    end
  endtask

  task automatic plan_restart();
    real angle;

    // the marker falls one nr slot after the core reset, so a timeline restarted by the reset would find the prefixes too
    restart_start = stream_lines;
    if (event_count >= MAX_EVENTS) begin
      fail_check("no event entry left for the core reset before RUN");
      return;
    end
    events[event_count] = {32'(restart_start), 8'd2, 8'd13, 16'(RESTART_RESET_CYCLES)};
    event_count++;
    repeat (RESTART_IDLE_LINES)
      restart_ctrl.push_back(SYNC_WORD);

    // frames on command only, all three tables, then RUN
    add_register_write(16'd6, 16'd0);
    for (int target = 0; target < 3; target++) begin
      for (int w = 0; w < 256; w++) begin
        case (target)
          0: angle = 2.0 * PI * w / 256.0;
          1: angle = 2.0 * PI * w / 1024.0;
          default: angle = 2.0 * PI * (w + 1) / 2048.0;
        endcase
        restart_payload.push_back(16'(int'(32767.0 * $cos(angle))));
        restart_payload.push_back(16'(int'(32767.0 * $sin(angle))));
      end
      add_packet({4'd2, 4'(target), 8'h00});
    end
    add_register_write(16'd0, 16'h00F1);
    restart_run_line = restart_start + restart_ctrl.size() - 1;

    // more than ten NR symbols without a marker, then a marker and time for every NR tracker to lock
    while (restart_ctrl.size() < NR_SLOT_SAMPLES)
      restart_ctrl.push_back(SYNC_WORD);
    restart_marker_line = restart_start + restart_ctrl.size();
    restart_ctrl.push_back(32'h8000_0000);
    repeat (RESTART_LOCK_LINES)
      restart_ctrl.push_back(SYNC_WORD);
    add_nr_samples(restart_ctrl.size());
    stream_lines += restart_ctrl.size();
    $display("core reset at line %0d, RUN at line %0d, first marker at line %0d",
             restart_start, restart_run_line, restart_marker_line);
  endtask

  // no tracker runs before the first marker after the core reset, every NR tracker locks after it and no LTE tracker does
  task automatic watch_restart();
    if (restart_start < 0 || core_holds > 0 || driven_line < restart_start
        || core_release_cycle < line_start_cycle[restart_start])
      return;

    if (completed_line < restart_marker_line) begin
      if ({status_lte_locked, status_nr_locked} !== '0) begin
        if (early_locks < 4)
          report_failure($sformatf("at cycle %0d, line %0d, before the first marker after the core reset: status_lte_locked %b status_nr_locked %b",
                                   cycle, completed_line, status_lte_locked, status_nr_locked));
        early_locks++;
      end
      if (!restart_run_checked && completed_line == restart_marker_line - 1) begin
        restart_run_checked = 1'b1;
        check(status_running === 1'b1 && status_table_valid === 3'b111,
              $sformatf("just before the marker at line %0d status_running is %b and status_table_valid %b, expected 1 and 111",
                        restart_marker_line, status_running, status_table_valid));
      end
    end else begin
      if (nr_lock_line < 0 && status_nr_locked === 4'hF) begin
        nr_lock_line = completed_line;
        $display("note: every NR tracker locked %0d lines after the marker at line %0d", nr_lock_line - restart_marker_line,
                 restart_marker_line);
      end
      if (status_lte_locked !== 4'h0) begin
        if (late_lte_locks < 4)
          report_failure($sformatf("at cycle %0d, line %0d, after the marker at line %0d on NR alone: status_lte_locked %b",
                                   cycle, completed_line, restart_marker_line, status_lte_locked));
        late_lte_locks++;
      end
    end
  endtask

  task automatic restart_checks();
    check(early_locks == 0,
          $sformatf("trackers were locked in %0d cycles after the core reset at line %0d and before the first marker at line %0d",
                    early_locks, restart_start, restart_marker_line));
    check(restart_run_checked, "the stream ended before the marker after the core reset");
    check(nr_lock_line >= 0,
          $sformatf("status_nr_locked is %b at the end, %0d lines after the marker at line %0d, expected 1111",
                    status_nr_locked, RESTART_LOCK_LINES, restart_marker_line));
    check(late_lte_locks == 0,
          $sformatf("LTE trackers were locked in %0d cycles after the marker at line %0d, on NR alone",
                    late_lte_locks, restart_marker_line));
  endtask

  // subframe starts and strobe phase
  task automatic plan_stream();
    int start = -1;
    int first_marker = -1;
    int entry = 0;
    logic [31:0] control;

    for (int line = 0; line < stream_lines; line++) begin
      while (entry < event_count && int'(events[entry][63:32]) <= line) begin
        if (reset_event(events[entry][31:24]))
          start = -1;
        entry++;
      end
      control = stream_word(line)[159:128];
      if (control != SYNC_WORD && control[31]) begin
        start = line;
        if (first_marker < 0)
          first_marker = line;
      end else if (start >= 0 && (line - start) % SAMPLES_PER_SUBFRAME == 0) begin
        start = line;
      end
      subframe_start[line] = start;
      line_lost[line] = 1'b0;
    end

    // strobes sit half a subframe away from the markers, so no timestamp lands near one
    if (first_marker < 0)
      first_marker = 0;
    strobe_phase = (first_marker * 36 + CYCLES_PER_SUBFRAME / 2) % CYCLES_PER_SUBFRAME;
  endtask

  // receive lanes
  task automatic drive_stream();
    real half = RX_PERIOD / 2.0;
    real first_edge;
    real when;
    int  first_index;
    logic [159:0] word;

    // rx_fclk rises at phase_ps after a core_clk rising edge, and the first word starts on the first edge after time 0
    first_index = -$floor((core_period / 2.0 + phase_ps / 1000.0) / half);
    while (core_period / 2.0 + phase_ps / 1000.0 + first_index * half < half / 2.0 + 0.001)
      first_index++;
    first_edge = core_period / 2.0 + phase_ps / 1000.0 + first_index * half;
    rx_fclk = (first_index % 2 == 0) ? 1'b0 : 1'b1;

    for (int line = 0; line < stream_lines; line++) begin
      word = stream_word(line);
      for (int position = 31; position >= 0; position--) begin
        when = first_edge + (32.0 * line + 31 - position) * half + pause_total - half / 2.0;
        #(when - $realtime);
        if (pause_pending && pause_start <= $realtime) begin
          pause_pending = 1'b0;
          pause_total += pause_length;
          #(pause_length);
        end
        if (position == 31) begin
          line_start_cycle[line] = core_clk ? cycle : cycle + 1;
          driven_line = line;
          if (link_check_due && word[159:128] != SYNC_WORD)
            check_link(line);
        end
        for (int axc = 0; axc < 4; axc++)
          rx_data[axc] = word[32 * axc + position];
        rx_ctrl = word[128 + position];

        when = first_edge + (32.0 * line + 31 - position) * half + pause_total;
        #(when - $realtime);
        if (pause_pending && pause_start <= $realtime) begin
          pause_pending = 1'b0;
          pause_total += pause_length;
          #(pause_length);
        end
        rx_fclk = ~rx_fclk;
        if (rx_holds > 0 || core_holds > 0)
          line_lost[line] = 1'b1;
      end
      last_bit_cycle[line] = cycle;
      completed_line = line;
    end
  endtask

  task automatic check_link(input int line);
    link_check_due = 1'b0;
    check(link_low_seen, $sformatf("status_link_up did not fall after the reset at line %0d", reset_line));
    check(status_link_up === 1'b1,
          $sformatf("status_link_up is %b at line %0d, the first control word after the reset at line %0d", status_link_up, line, reset_line));
  endtask

  // control lane decode, run behind the stream by the delivery latency
  task automatic decode_lines(input bit at_reset);
    int line;
    bit unsure;

    while (decoded_line < completed_line) begin
      line = decoded_line + 1;
      unsure = last_bit_cycle[line] + DELIVERY_CYCLES >= cycle;
      if (unsure && !at_reset)
        break;
      decode_line(line, unsure);
      decoded_line = line;
    end
  endtask

  task automatic forget_prediction(input string reason);
    if (run_known || table_known != '0)
      $display("note: status_running and status_table_valid go unchecked from cycle %0d, %s", cycle, reason);
    run_known = 1'b0;
    table_known = '0;
  endtask

  task automatic decode_line(input int line, input bit unsure);
    logic [31:0] control;
    logic [15:0] halfword;

    control = stream_word(line)[159:128];
    if (line_lost[line] || control == SYNC_WORD || !control[26])
      return;
    if (unsure) begin
      forget_prediction($sformatf("since a reset meets the packet halfword of line %0d", line));
      in_packet = 1'b0;
      return;
    end

    halfword = control[15:0];
    if (control[25]) begin
      if (in_packet)
        abort_packet();
      in_packet = 1'b1;
      packet_index = 0;
      packet_crc = 16'hFFFF;
      load_state = LOAD_NONE;
      last_effect_cycle = last_bit_cycle[line];
    end else if (!in_packet) begin
      return;
    end

    if (packet_index == 0) begin
      packet_header = halfword;
      packet_crc = crc16_halfword(packet_crc, halfword);
      if (halfword[15:12] == 4'd2 && halfword[11:8] <= 4'd2)
        table_header(halfword[9:8]);
    end else if (packet_index == 1) begin
      packet_length = halfword;
      packet_crc = crc16_halfword(packet_crc, halfword);
    end else if (packet_index < packet_length + 2) begin
      if (packet_index < 4)
        packet_payload[packet_index - 2] = halfword;
      packet_crc = crc16_halfword(packet_crc, halfword);
    end else begin
      end_packet(halfword == packet_crc);
      in_packet = 1'b0;
      last_effect_cycle = last_bit_cycle[line];
    end
    packet_index++;
  endtask

  task automatic table_header(input int target);
    load_previous = table_flags[target];
    load_previous_known = table_known[target];

    // soon after RUN falls a window may still be in the transform, so the outcome is left open
    if (!run_known || (!run && cycle - run_cleared_cycle < TRANSFORM_DRAIN_CYCLES)) begin
      load_state = LOAD_UNSURE;
      table_known[target] = 1'b0;
    end else if (run) begin
      load_state = LOAD_REFUSED;
    end else begin
      load_state = LOAD_ACCEPTED;
      table_flags[target] = 1'b0;
    end
  endtask

  task automatic end_packet(input bit crc_ok);
    int target = packet_header[9:8];

    if (packet_header[15:12] == 4'd1 && crc_ok && packet_length == 2 && packet_payload[0] == 16'h0)
      control_write(packet_payload[1]);
    if (packet_header[15:12] == 4'd2 && packet_header[11:8] <= 4'd2) begin
      if (load_state == LOAD_ACCEPTED) begin
        table_flags[target] = crc_ok && packet_length == 512;
        table_known[target] = packet_length == 512;
      end else if (load_state == LOAD_UNSURE && crc_ok && packet_length == 512 && load_previous_known && load_previous) begin
        table_flags[target] = 1'b1;
        table_known[target] = 1'b1;
      end
    end
    load_state = LOAD_NONE;
  endtask

  task automatic abort_packet();
    if (packet_index > 0 && packet_header[15:12] == 4'd2 && packet_header[11:8] <= 4'd2 && load_state == LOAD_UNSURE
        && !(load_previous_known && !load_previous))
      table_known[packet_header[9:8]] = 1'b0;
    in_packet = 1'b0;
    load_state = LOAD_NONE;
  endtask

  task automatic control_write(input logic [15:0] value);
    if (!value[0]) begin
      if (run || !run_known)
        run_cleared_cycle = cycle;
      run = 1'b0;
      run_known = 1'b1;
    end else if (!run || !run_known) begin
      if (table_known != '1) begin
        run_known = 1'b0;
      end else begin
        run = table_flags == '1;
        run_known = 1'b1;
      end
    end
  endtask

  task automatic check_status_point(input string where);
    if (finishing && core_holds > 0)
      return;
    if (core_holds > 0 || cycle < core_release_cycle + SWEEP_CYCLES + 2 * READY_SLACK)
      return;
    if (cycle - last_effect_cycle < SETTLE_CYCLES)
      return;
    for (int line = decoded_line + 1; line <= completed_line; line++)
      if (stream_word(line)[159:128] != SYNC_WORD && stream_word(line)[154])
        return;
    if (run_known)
      check(status_running === run, $sformatf("%s: status_running expected %b got %b", where, run, status_running));
    if (table_known != '0)
      check((status_table_valid & table_known) === (table_flags & table_known),
            $sformatf("%s: status_table_valid expected %b (checked %b) got %b", where, table_flags, table_known, status_table_valid));
  endtask

  // events
  task automatic assert_core(input int line);
    decode_lines(1'b1);
    core_holds++;
    quiet_from = cycle + 2;
    quiet_until = 32'h7FFF_FFFF;
    in_packet = 1'b0;
    load_state = LOAD_NONE;
    run = 1'b0;
    run_known = 1'b1;
    run_cleared_cycle = -1000000;
    table_flags = '0;
    table_known = '1;
    next_frame_number = 0;
    if (frame_active) begin
      $display("note: the frame begun at cycle %0d is cut by core_rst_n at cycle %0d", frame_start_cycle, cycle);
      frame_active = 1'b0;
    end
    hunt = '0;
    note_reset(line);
  endtask

  task automatic assert_rx(input int line);
    decode_lines(1'b1);
    rx_holds++;
    if (in_packet)
      abort_packet();
    note_reset(line);
  endtask

  task automatic note_reset(input int line);
    reset_line = line;
    link_low_seen = 1'b0;
    link_check_due = 1'b0;
  endtask

  task automatic release_rx_after(input real delay);
    #(delay);
    rx_holds--;
    if (rx_holds == 0 && core_holds == 0)
      note_release();
  endtask

  task automatic note_release();
    link_check_due = 1'b1;
  endtask

  task automatic release_core_resets();
    for (int i = core_release_at.size() - 1; i >= 0; i--) begin
      if (core_release_at[i] <= cycle) begin
        core_release_at.delete(i);
        core_holds--;
        if (core_holds == 0) begin
          check_reset_values();
          core_release_cycle = cycle;
          quiet_until = cycle + SWEEP_CYCLES;
          ready_seen = 1'b0;
          ready_failed = 1'b0;
          if (rx_holds == 0)
            note_release();
        end
      end
    end
  endtask

  task automatic check_reset_values();
    check({status_link_up, status_ready, status_running, status_table_valid, status_lte_locked, status_nr_locked,
           status_packet_error, status_ecc_error, status_ecc_corrected} === '0,
          $sformatf("status outputs at the end of core_rst_n (cycle %0d) are not all 0: link_up %b ready %b running %b table_valid %b lte_locked %b nr_locked %b packet_error %b ecc_error %b ecc_corrected %b",
                    cycle, status_link_up, status_ready, status_running, status_table_valid, status_lte_locked,
                    status_nr_locked, status_packet_error, status_ecc_error, status_ecc_corrected));
  endtask

  task automatic dispatch_events();
    logic [63:0] entry;
    int period;
    int code;
    int target;

    while (next_event < event_count) begin
      entry = events[next_event];
      period = entry[63:32];
      code = entry[31:24];
      if (period > driven_line)
        break;
      target = line_start_cycle[period] + int'(entry[23:16]);
      if (cycle < target)
        break;
      if (cycle > target)
        fail_check($sformatf("event %0d applied at cycle %0d, %0d cycles late", next_event, cycle, cycle - target));

      // resets change on a falling edge of core_clk, offset edges after the period's first bit is driven
      check_status_point($sformatf("before event %0d", next_event));
      checking_paused = 1'b0;
      case (code)
        1: begin
          assert_rx(period);
          fork
            automatic real delay = entry[15:0] * RX_PERIOD;
            release_rx_after(delay);
          join_none
        end
        2: begin
          assert_core(period);
          core_release_at.push_back(cycle + int'(entry[15:0]));
        end
        3: begin
          assert_core(period);
          assert_rx(period);
          core_release_at.push_back(cycle + int'(entry[15:0]));
          fork
            automatic real delay = entry[15:0] * RX_PERIOD;
            release_rx_after(delay);
          join_none
        end
        4: begin
          assert_rx(period);
          pause_start = $realtime;
          pause_length = entry[15:0] * 16 * RX_PERIOD;
          pause_pending = 1'b1;
          fork
            release_rx_after(8 * RX_PERIOD);
          join_none
        end
        5: checking_paused = 1'b1;
        6: status_mask = entry[15:0];
        7: check((status_word() & status_mask) === (entry[15:0] & status_mask),
                 $sformatf("event %0d at line %0d: status outputs %04h, expected %04h under mask %04h",
                           next_event, period, status_word(), entry[15:0], status_mask));
        default: fail_check($sformatf("event %0d has the unknown code %0d", next_event, code));
      endcase
      next_event++;
    end
  endtask

  // status and transmit lanes
  task automatic watch_status();
    status_history[cycle % HISTORY] = status_word();
    if (!status_link_up)
      link_low_seen = 1'b1;
    check_ready();
    if (cycle <= INITIAL_RESET_CYCLES + 1)
      return;

    if ($isunknown({tx_data, tx_fclk, status_word(), status_ready})) begin
      if (unknown_failures < 4)
        report_failure($sformatf("unknown value on an output at cycle %0d: tx_data %b tx_fclk %b status %b ready %b",
                                 cycle, tx_data, tx_fclk, status_word(), status_ready));
      unknown_failures++;
    end

    if (core_holds == 0 && cycle > core_release_cycle + 4) begin
      if (tx_fclk === last_tx_fclk) begin
        if (clock_failures < 4)
          report_failure($sformatf("tx_fclk did not toggle at cycle %0d", cycle));
        clock_failures++;
      end
    end
    last_tx_fclk = tx_fclk;
  endtask

  // edge 1 is the first core_clk rising edge after core_rst_n rises, judged at the falling edge that follows
  task automatic check_ready();
    int edge_number = cycle - core_release_cycle;

    if (core_holds > 0 || ready_failed)
      return;

    if (!ready_seen && edge_number < READY_EDGE && status_ready !== 1'b0) begin
      fail_check($sformatf("status_ready is %b after core_clk edge %0d from the release of core_rst_n (cycle %0d), expected 0 up to edge %0d",
                           status_ready, edge_number, cycle, READY_EDGE - 1));
      ready_failed = 1'b1;
    end else if (!ready_seen && edge_number >= READY_LATE_EDGE && status_ready !== 1'b1) begin
      fail_check($sformatf("status_ready is %b after core_clk edge %0d from the release of core_rst_n (cycle %0d), expected 1 from edge %0d or %0d",
                           status_ready, edge_number, cycle, READY_EDGE, READY_LATE_EDGE));
      ready_failed = 1'b1;
    end else if (ready_seen && status_ready !== 1'b1) begin
      fail_check($sformatf("status_ready is %b at cycle %0d without a core reset", status_ready, cycle));
      ready_failed = 1'b1;
    end else if (!ready_seen && status_ready === 1'b1) begin
      ready_seen = 1'b1;
      passed++;
      $display("note: status_ready rose at core_clk edge %0d after core_rst_n ended", edge_number);
    end
  endtask

  task automatic receive_tx();
    if (cycle >= quiet_from && (core_holds > 0 || cycle < quiet_until)) begin
      if (tx_data != 2'b00 && !quiet_failed) begin
        fail_check($sformatf("tx_data is %b at cycle %0d, before the reset sweep ended", tx_data, cycle));
        quiet_failed = 1'b1;
      end
      hunt = '0;
      return;
    end
    if (core_holds > 0)
      return;
    quiet_failed = 1'b0;

    if (!frame_active) begin
      hunt = {hunt[29:0], tx_data};
      if (hunt == SYNC_WORD) begin
        frame_active = 1'b1;
        frame_start_cycle = cycle - 15;
        frame_buffer[0] = SYNC_WORD;
        word_index = 1;
        bit_pairs = 0;
      end else if (hunt[31:29] != 3'b000) begin
        if (idle_failures < 4)
          report_failure($sformatf("tx_data is not 0 between frames at cycle %0d (%08h)", cycle, hunt));
        idle_failures++;
        hunt = '0;
      end
      return;
    end

    shift = {shift[29:0], tx_data};
    bit_pairs++;
    if (bit_pairs == 16) begin
      frame_buffer[word_index] = shift;
      word_index++;
      bit_pairs = 0;
      if (word_index == FRAME_WORDS) begin
        frame_active = 1'b0;
        hunt = '0;
        check_frame();
      end
    end
  endtask

  // frame checks
  task automatic check_frame();
    int index;
    int base;
    int differ;
    logic [31:0] difference;
    logic [31:0] crc;

    if (checking_paused) begin
      frames_skipped++;
      $display("note: frame begun at cycle %0d not checked", frame_start_cycle);
      return;
    end
    index = frames_seen;
    frames_seen++;

    if (index >= frame_count) begin
      fail_check($sformatf("frame %0d begun at cycle %0d is beyond the %0d expected", index, frame_start_cycle, frame_count));
    end else begin
      base = index * FRAME_WORDS;
      differ = 0;
      for (int w = 0; w < FRAME_WORDS; w++) begin
        difference = (frame_buffer[w] ^ expected[base + w]) & mask[base + w];
        if (difference != 0) begin
          if (differ < 8)
            report_failure($sformatf("frame %0d word %0d expected %08h got %08h (mask %08h)",
                                     index, w, expected[base + w], frame_buffer[w], mask[base + w]));
          differ++;
        end
      end
      check(differ == 0, $sformatf("frame %0d: %0d words differ from expected.hex", index, differ));
      for (int w = 0; w < FRAME_WORDS; w++)
        received[index * FRAME_WORDS + w] = frame_buffer[w];
    end

    crc = 32'hFFFF_FFFF;
    for (int w = 1; w < FRAME_WORDS - 1; w++)
      crc = crc32_word(crc, frame_buffer[w]);
    check(crc == frame_buffer[FRAME_WORDS - 1],
          $sformatf("frame %0d CRC-32 expected %08h got %08h", index, crc, frame_buffer[FRAME_WORDS - 1]));

    check(frame_buffer[1][31:16] == next_frame_number[15:0],
          $sformatf("frame %0d number expected %0d got %0d", index, next_frame_number[15:0], frame_buffer[1][31:16]));
    next_frame_number = frame_buffer[1][31:16] + 1;

    check_timestamp(index);

    if (index == figure_frame) begin
      figure_value = 255;
      for (int axc = 0; axc < 4; axc++)
        if (frame_buffer[4][8 * axc +: 8] < figure_value)
          figure_value = frame_buffer[4][8 * axc +: 8];
      check(frame_buffer[1][15:0] == 16'd1,
            $sformatf("figure frame %0d covers %0d subframes, not one", index, frame_buffer[1][15:0]));
    end
  endtask

  function automatic int line_before(input int moment);
    int low = 0;
    int high = completed_line;
    int middle;

    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (last_bit_cycle[middle] <= moment)
        low = middle;
      else
        high = middle - 1;
    end
    return low;
  endfunction

  task automatic check_timestamp(input int index);
    int stamp = frame_buffer[2];
    int start;
    int frame_start;
    int latency;
    int strobes_low = 0;
    int strobes_high = 0;
    bit status_match = 1'b0;

    // a frame sent on command while the timeline is invalid has no subframe to stamp
    frame_start = subframe_start[line_before(frame_start_cycle)];
    if (frame_start < 0) begin
      $display("note: frame %0d begun at cycle %0d while no subframe had started, its timestamp goes unchecked",
               index, frame_start_cycle);
    end else if (stamp < last_bit_cycle[0] || stamp > cycle) begin
      fail_check($sformatf("frame %0d timestamp %0d is outside the stream", index, stamp));
    end else begin
      start = subframe_start[line_before(stamp)];
      if (start < 0) begin
        fail_check($sformatf("frame %0d timestamp %0d falls where no subframe has started", index, stamp));
      end else begin
        latency = stamp - last_bit_cycle[start];
        check(latency >= 0 && latency <= PRESENT_LIMIT,
              $sformatf("frame %0d timestamp %0d is %0d cycles after the last bit of subframe start line %0d, limit %0d",
                        index, stamp, latency, start, PRESENT_LIMIT));
        check(frame_start == start || frame_start_cycle - last_bit_cycle[frame_start] <= DELIVERY_CYCLES,
              $sformatf("frame %0d timestamp names subframe start line %0d, but line %0d began a subframe before the frame",
                        index, start, frame_start));
      end
    end

    // strobes near a core reset release may fall either side of it
    foreach (strobe_cycles[i]) begin
      if (strobe_cycles[i] <= stamp && strobe_cycles[i] > core_release_cycle + READY_SLACK)
        strobes_low++;
      if (strobe_cycles[i] <= stamp && strobe_cycles[i] > core_release_cycle - 2)
        strobes_high++;
    end
    check(frame_buffer[3][31:16] >= strobes_low && frame_buffer[3][31:16] <= strobes_high,
          $sformatf("frame %0d strobe count expected %0d got %0d", index, strobes_low, frame_buffer[3][31:16]));

    // status word against the outputs
    for (int c = stamp - 4; c <= stamp + 4; c++)
      if (c >= 0 && cycle - c < HISTORY && status_history[c % HISTORY] == frame_buffer[3][15:0])
        status_match = 1'b1;
    for (int c = frame_start_cycle - 8; c <= frame_start_cycle + 64; c++)
      if (c >= 0 && cycle - c < HISTORY && status_history[c % HISTORY] == frame_buffer[3][15:0])
        status_match = 1'b1;
    check(status_match,
          $sformatf("frame %0d status %04h does not match the status outputs (%04h at the timestamp)",
                    index, frame_buffer[3][15:0], status_history[stamp % HISTORY]));
  endtask

  // test mode clocking
  task automatic count_tx_toggles(input int edges, output int toggles, output int glitches);
    logic previous;

    toggles = 0;
    glitches = 0;
    previous = tx_fclk;
    for (int i = 0; i < edges; i++) begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 4.0);
      if (tx_fclk !== previous)
        toggles++;
      previous = tx_fclk;
      #(SCAN_PERIOD / 4.0);
      scan_clk = 1'b0;
      if (tx_fclk !== previous)
        glitches++;
    end
  endtask

  task automatic run_test_clocks();
    $display("case test_clocks: functional reset, then scan_clk on the core domain with test_mode 1 and scan_en 0");
    fork
      begin
        repeat (2 * INITIAL_RESET_CYCLES)
          #(RX_PERIOD / 2.0) rx_fclk = ~rx_fclk;
      end
    join_none
    repeat (INITIAL_RESET_CYCLES)
      @(negedge core_clk);
    core_holds = 0;
    rx_holds = 0;

    // nothing is judged before the reset has acted on the divider
    repeat (16)
      @(negedge core_clk);
    switch_clocks();
  endtask

  task automatic switch_clocks();
    int toggles;
    int glitches;
    int misses = 0;
    logic previous;

    previous = tx_fclk;
    for (int i = 0; i < RETURN_CYCLES; i++) begin
      @(negedge core_clk);
      if (tx_fclk === previous)
        misses++;
      previous = tx_fclk;
    end
    check(misses == 0, $sformatf("tx_fclk missed %0d of %0d core_clk edges before test_mode", misses, RETURN_CYCLES));

    // core_clk and rx_fclk stop low so that the muxes switch without a glitch
    core_clock_stopped = 1'b1;
    wait (!core_clk);
    #(core_period);
    test_mode = 1'b1;
    scan_en = 1'b0;
    #(SCAN_PERIOD);
    count_tx_toggles(SCAN_CYCLES, toggles, glitches);
    check(toggles == SCAN_CYCLES && glitches == 0,
          $sformatf("with test_mode 1 tx_fclk toggled on %0d of %0d scan_clk rising edges and %0d times elsewhere",
                    toggles, SCAN_CYCLES, glitches));

    // back to core_clk, while scan_clk keeps running
    test_mode = 1'b0;
    #(SCAN_PERIOD);
    core_clock_stopped = 1'b0;
    fork
      repeat (8)
        #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    join_none
    repeat (4)
      @(negedge core_clk);
    misses = 0;
    previous = tx_fclk;
    for (int i = 0; i < RETURN_CYCLES; i++) begin
      @(negedge core_clk);
      if (tx_fclk === previous)
        misses++;
      previous = tx_fclk;
    end
    check(misses == 0, $sformatf("after test_mode fell tx_fclk missed %0d of %0d core_clk edges", misses, RETURN_CYCLES));
  endtask

  // counters whose increments race a frame's read, summed over the frames that can carry them
  task automatic check_sums();
    int first;
    int last;
    int word;
    int total;

    for (int i = 0; i < sum_count; i++) begin
      first = sums[i][63:56];
      last = sums[i][55:48];
      word = sums[i][47:32];
      if (last >= frames_seen)
        continue;
      total = 0;
      for (int f = first; f <= last; f++)
        total += sums[i][24] ? received[f * FRAME_WORDS + word][31:16] : received[f * FRAME_WORDS + word][15:0];
      check(total == int'(sums[i][15:0]),
            $sformatf("frames %0d to %0d word %0d bits %s sum to %0d, expected %0d", first, last, word,
                      sums[i][24] ? "31:16" : "15:0", total, sums[i][15:0]));
    end
  endtask

  // meetings of a read-and-clear and an increment, counted by the occupancy map models
  task automatic check_probe();
    $display("note: occupancy map probe: %0d read-and-clears inside an increment of the same word, %0d on the same address of the other map",
             map_probe::same_map, map_probe::other_map);
    if (info[5] == '1)
      return;
    check(map_probe::same_map >= info[5][31:16],
          $sformatf("the read-and-clear met an increment of its own word %0d times, the case needs %0d", map_probe::same_map, info[5][31:16]));
    check(map_probe::other_map >= info[5][15:0],
          $sformatf("the read-and-clear met an increment of the other map's word %0d times, the case needs %0d", map_probe::other_map, info[5][15:0]));
  endtask

  task automatic case_checks();
    stream_checked = 1'b1;
    if (loaded) begin
      for (int f = frames_seen; f < frame_count; f++)
        fail_check($sformatf("frame %0d not received", f));
      if (frame_active)
        $display("note: a frame begun at cycle %0d was still being sent at the end", frame_start_cycle);
      for (int e = next_event; e < event_count; e++)
        fail_check($sformatf("event %0d at line %0d was never applied", e, events[e][63:32]));

      decode_lines(1'b0);
      check_status_point("at the end");
      if (core_holds == 0 && rx_holds == 0) begin
        check(status_ready === 1'b1, $sformatf("status_ready is %b at the end", status_ready));
        check(status_link_up === 1'b1, $sformatf("status_link_up is %b at the end", status_link_up));
      end

      check(idle_failures == 0, $sformatf("tx_data left 0 between frames %0d times", idle_failures));
      check(clock_failures == 0, $sformatf("tx_fclk missed %0d toggles", clock_failures));
      check(unknown_failures == 0, $sformatf("outputs were unknown in %0d cycles", unknown_failures));
      if (frames_skipped > 0)
        $display("note: %0d frames not checked", frames_skipped);

      if (figure_frame >= 0) begin
        if (figure_value >= 0)
          $display("FIGURE axc_symbols_per_ms %0d", figure_value);
        else
          fail_check($sformatf("figure frame %0d not received", figure_frame));
      end
      check_sums();
      check_probe();
      if (restart_start >= 0)
        restart_checks();
    end
  endtask

  // verdict
  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;

    if (passed == 0 && failed == 0)
      fail_check("no check ran");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // clocks, timebase and checks
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    time_count <= cycle;
    time_strobe <= cycle % CYCLES_PER_SUBFRAME == strobe_phase;
    if (cycle % CYCLES_PER_SUBFRAME == strobe_phase)
      strobe_cycles.push_back(cycle);
  end

  always @(negedge core_clk) begin
    if (loaded && !finishing && !stream_checked) begin
      release_core_resets();
      decode_lines(1'b0);
      dispatch_events();
      watch_status();
      watch_restart();
      receive_tx();
    end
  end

  task automatic run_case();
    real stream_time;

    if (case_name == "core_reset")
      plan_restart();
    plan_stream();
    core_release_at.push_back(INITIAL_RESET_CYCLES);
    core_release_cycle = INITIAL_RESET_CYCLES;
    quiet_until = INITIAL_RESET_CYCLES + SWEEP_CYCLES;
    fork
      release_rx_after(INITIAL_RESET_CYCLES * core_period);
    join_none

    // watchdog
    stream_time = stream_lines * 16.0 * RX_PERIOD;
    for (int e = 0; e < event_count; e++)
      if (events[e][31:24] == 8'd4)
        stream_time += events[e][15:0] * 16.0 * RX_PERIOD;
    fork
      begin
        #(stream_time + 200000.0);
        fail_check($sformatf("watchdog: the run did not end by %0.0f ns", $realtime));
        finish_run();
      end
    join_none

    loaded = 1'b1;
    drive_stream();

    // let a frame in progress end
    for (int c = 0; c < 2 * FRAME_WORDS * 16 && frame_active; c++)
      @(negedge core_clk);
    @(negedge core_clk);
  endtask

  initial begin
    bit case_ok;

    if (!$value$plusargs("period_ns=%f", core_period))
      $display("note: no +period_ns given, core_clk runs at %0.4f ns", core_period);
    fork
      forever begin
        #(core_period / 2.0);
        if (!core_clock_stopped || core_clk)
          core_clk = ~core_clk;
      end
    join_none

    load_case(case_ok);
    if (case_ok) begin
      run_case();
      case_checks();
      if ($test$plusargs("test_clocks")) begin
        $display("test_clocks: scan_clk on the core domain with test_mode 1 and scan_en 0, after the case");
        switch_clocks();
      end
    end else if (case_name == "test_clocks" && failed == 0) begin
      run_test_clocks();
    end
    finish_run();
  end

endmodule
