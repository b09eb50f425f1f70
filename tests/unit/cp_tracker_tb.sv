`timescale 1ns / 1ps

module cp_tracker_tb;

  localparam int SUBFRAME        = 30720;
  localparam int SAMPLES         = 244000;
  localparam int STRONG          = 4000;
  localparam int LOCK_LIMIT      = 10;
  localparam int STEP_LOCK_LIMIT = 16;
  localparam int PLACEMENT       = 8;
  localparam int BACKOFF         = 24;

  // The floor lies below the random peaks of the other technology, so only the energy test and
  // the agreement rule keep a tracker from locking on it.
  localparam int THRESHOLD = 1000;

  // A step of more than 24 samples towards earlier times leaves windows past their symbol until
  // the six misses unlock the tracker, and a long-prefix symbol among them adds one.
  localparam int STEP_OUTSIDE_LIMIT = 7;

  // axc 0 carries only lte and axc 1 only nr, so each other tracker sees only the other technology
  // each delta pair puts windows on both sides of the nominal symbol ends
  localparam int START_INDEX      = 27000;
  localparam int ENABLE_AT [2]    = '{SUBFRAME + 1700, SUBFRAME + 4100};
  localparam int STEP_AT          = 2 * SUBFRAME + 3000;
  localparam int DELTA_FIRST [2]  = '{-30, 44};
  localparam int DELTA_SECOND [2] = '{30, -50};
  localparam int BROKEN_FROM      = 3 * SUBFRAME + 12000;
  localparam int BROKEN_TO        = 4 * SUBFRAME + 1000;
  localparam int DISABLE_FROM     = 4 * SUBFRAME + 24000;
  localparam int DISABLE_TO       = 4 * SUBFRAME + 26000;
  localparam int RESET_AT         = 5 * SUBFRAME + 20000;
  localparam int REENABLE_AT      = 6 * SUBFRAME + 600;

  // marker 8 samples after a slot start, 3 samples after the lte request of axc 0
  localparam int RESTART_SHIFT    = 8;
  localparam int RESTART_AT       = 7 * SUBFRAME + SUBFRAME / 2 + RESTART_SHIFT;
  localparam int RESTART_SUBFRAME = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // timeline
  logic        sample_strobe = 1'b0;
  logic [11:0] sample_addr = '0;
  logic [14:0] sample_index = '0;
  logic [3:0]  subframe_number = '0;
  logic [15:0] threshold = 16'(THRESHOLD);

  logic [1:0]             enable = '0;
  logic [1:0][38:0]       wr_data = '0;
  logic [1:0]             fft_rd_en = '0;
  logic [11:0]            fft_rd_addr = '0;

  logic [1:0]             new_valid;
  logic [1:0][31:0]       new_sample;
  logic [1:0][1:0]        trk_rd_req;
  logic [1:0][1:0][11:0]  trk_rd_addr;
  logic [1:0][1:0]        trk_rd_valid;
  logic [1:0][1:0][31:0]  trk_rd_data;
  logic [1:0][31:0]       fft_rd_data;
  logic [1:0]             ecc_error;

  logic [1:0][1:0]        win_req;
  logic [1:0][1:0][11:0]  win_start;
  logic [1:0][1:0][3:0]   win_subframe;
  logic [1:0][1:0][4:0]   win_symbol;
  logic [1:0][1:0]        locked;

  for (genvar axc = 0; axc < 2; axc++) begin : g_axc
    sym_buffer u_sym_buffer (
      .clk          (clk),
      .rst          (rst),
      .wr_valid     (sample_strobe),
      .wr_addr      (sample_addr),
      .wr_data      (wr_data[axc]),
      .new_valid    (new_valid[axc]),
      .new_sample   (new_sample[axc]),
      .trk_rd_req   (trk_rd_req[axc]),
      .trk_rd_addr  (trk_rd_addr[axc]),
      .trk_rd_valid (trk_rd_valid[axc]),
      .trk_rd_data  (trk_rd_data[axc]),
      .fft_rd_en    (fft_rd_en[axc]),
      .fft_rd_addr  (fft_rd_addr),
      .fft_rd_data  (fft_rd_data[axc]),
      .ecc_error    (ecc_error[axc])
    );

    for (genvar tech = 0; tech < 2; tech++) begin : g_tech
      cp_tracker #(
        .TECH (tech)
      ) u_cp_tracker (
        .clk             (clk),
        .rst             (rst),
        .enable          (enable[axc]),
        .sample_strobe   (new_valid[axc]),
        .sample_addr     (sample_addr),
        .sample_index    (sample_index),
        .subframe_number (subframe_number),
        .new_sample      (new_sample[axc]),
        .rd_req          (trk_rd_req[axc][tech]),
        .rd_addr         (trk_rd_addr[axc][tech]),
        .rd_valid        (trk_rd_valid[axc][tech]),
        .rd_data         (trk_rd_data[axc][tech]),
        .threshold       (threshold),
        .win_req         (win_req[axc][tech]),
        .win_start       (win_start[axc][tech]),
        .win_subframe    (win_subframe[axc][tech]),
        .win_symbol      (win_symbol[axc][tech]),
        .locked          (locked[axc][tech])
      );
    end
  end

  // A third buffer carries LTE alone on about 45% of its blocks, from the reference model's radio, whose
  // residual correlation at the NR lag passes the energy test. Its NR tracker must never lock.
  localparam int LTE_ONLY_ENABLE = SUBFRAME + 2900;

  logic [31:0]           lte_only_stimulus [SAMPLES];
  logic                  lte_only_enable = 1'b0;
  logic [38:0]           lte_only_wr_data = '0;
  logic                  lte_only_new_valid;
  logic [31:0]           lte_only_new_sample;
  logic [1:0]            lte_only_rd_req;
  logic [1:0][11:0]      lte_only_rd_addr;
  logic [1:0]            lte_only_rd_valid;
  logic [1:0][31:0]      lte_only_rd_data;
  logic [31:0]           lte_only_fft_data;
  logic                  lte_only_ecc_error;
  logic [1:0]            lte_only_win_req;
  logic [1:0][11:0]      lte_only_win_start;
  logic [1:0][3:0]       lte_only_win_subframe;
  logic [1:0][4:0]       lte_only_win_symbol;
  logic [1:0]            lte_only_locked;

  initial begin
    $readmemh("tests/unit/cp_tracker_lte_only.hex", lte_only_stimulus);
  end

  sym_buffer u_lte_only_buffer (
    .clk          (clk),
    .rst          (rst),
    .wr_valid     (sample_strobe),
    .wr_addr      (sample_addr),
    .wr_data      (lte_only_wr_data),
    .new_valid    (lte_only_new_valid),
    .new_sample   (lte_only_new_sample),
    .trk_rd_req   (lte_only_rd_req),
    .trk_rd_addr  (lte_only_rd_addr),
    .trk_rd_valid (lte_only_rd_valid),
    .trk_rd_data  (lte_only_rd_data),
    .fft_rd_en    (1'b0),
    .fft_rd_addr  (fft_rd_addr),
    .fft_rd_data  (lte_only_fft_data),
    .ecc_error    (lte_only_ecc_error)
  );

  for (genvar tech = 0; tech < 2; tech++) begin : g_lte_only
    cp_tracker #(
      .TECH (tech)
    ) u_cp_tracker (
      .clk             (clk),
      .rst             (rst),
      .enable          (lte_only_enable),
      .sample_strobe   (lte_only_new_valid),
      .sample_addr     (sample_addr),
      .sample_index    (sample_index),
      .subframe_number (subframe_number),
      .new_sample      (lte_only_new_sample),
      .rd_req          (lte_only_rd_req[tech]),
      .rd_addr         (lte_only_rd_addr[tech]),
      .rd_valid        (lte_only_rd_valid[tech]),
      .rd_data         (lte_only_rd_data[tech]),
      .threshold       (threshold),
      .win_req         (lte_only_win_req[tech]),
      .win_start       (lte_only_win_start[tech]),
      .win_subframe    (lte_only_win_subframe[tech]),
      .win_symbol      (lte_only_win_symbol[tech]),
      .locked          (lte_only_locked[tech])
    );
  end

  typedef struct {
    int          sample;
    logic [11:0] start;
    logic [3:0]  subframe;
    logic [4:0]  symbol;
  } window_t;

  // timing of one technology
  function automatic int fft_size(input int tech);
    return (tech == 0) ? 2048 : 1024;
  endfunction

  function automatic int short_prefix(input int tech);
    return (tech == 0) ? 144 : 72;
  endfunction

  function automatic int long_prefix(input int tech);
    return (tech == 0) ? 160 : 88;
  endfunction

  function automatic int symbols(input int tech);
    return (tech == 0) ? 14 : 28;
  endfunction

  function automatic int symbol_end(input int tech, input int symbol);
    int half = symbols(tech) / 2;
    int slot = symbol / half;
    int in_slot = symbol % half;
    return slot * (SUBFRAME / 2) + fft_size(tech) + long_prefix(tech) - 1 + in_slot * (fft_size(tech) + short_prefix(tech));
  endfunction

  // symbol whose nominal end lies within 64 samples before the index or anywhere after it
  function automatic void locate(input int tech, input int index, output int symbol, output int position);
    if (index <= 63) begin
      symbol = symbols(tech) - 1;
      position = index + 1;
      return;
    end
    for (int k = 0; k < symbols(tech); k++) begin
      if (index <= symbol_end(tech, k) + 64) begin
        symbol = k;
        position = index - symbol_end(tech, k);
        return;
      end
    end
    symbol = -1;
    position = 0;
  endfunction

  function automatic longint wrap42(input longint value);
    return (value <<< 22) >>> 22;
  endfunction

  function automatic longint magnitude(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  // timeline as the markers give it, restarted once at RESTART_AT
  function automatic int timeline_index(input int absolute);
    return (absolute < RESTART_AT) ? absolute % SUBFRAME : (absolute - RESTART_AT) % SUBFRAME;
  endfunction

  function automatic int timeline_subframe(input int absolute);
    return (absolute < RESTART_AT) ? (absolute / SUBFRAME) % 10 : (RESTART_SUBFRAME + (absolute - RESTART_AT) / SUBFRAME) % 10;
  endfunction

  // tag of the symbol whose nominal end is given on the first timeline
  function automatic void tag_of(input int tech, input int nominal, output int symbol, output int subframe, output int timeline_end);
    int index;
    timeline_end = (nominal + RESTART_SHIFT >= RESTART_AT) ? nominal + RESTART_SHIFT : nominal;
    index = timeline_index(timeline_end);
    subframe = timeline_subframe(timeline_end);
    symbol = -1;
    for (int k = 0; k < symbols(tech); k++) begin
      if (symbol_end(tech, k) == index) begin
        symbol = k;
      end
    end
  endfunction

  // reference model, one sample at a time, in the order of the interface text
  class tracker_model;
    int      tech;
    int      n;
    int      l;
    longint  sum_real;
    longint  sum_imag;
    longint  sum_energy;
    int      count;
    bit      armed;
    longint  peak;
    longint  peak_energy;
    int      peak_position;
    bit      holding;
    int      estimate;
    int      estimate_view;
    int      agreed;
    int      misses;
    int      measurements;
    int      seeds;
    int      clamps;
    int      relative;
    longint  searched [2 * 64 + 145];
    longint  metric_last [2];
    bit      metric_known [2];

    function new(input int t);
      tech = t;
      n = fft_size(t);
      l = short_prefix(t);
      clear();
    endfunction

    function void clear();
      sum_real = 0;
      sum_imag = 0;
      sum_energy = 0;
      count = 0;
      armed = 0;
      relative = 0;
      holding = 0;
      estimate = 0;
      estimate_view = 0;
      agreed = 0;
      misses = 0;
      metric_known = '{0, 0};
    endfunction

    function void product(input logic [31:0] x, input logic [31:0] y, output longint re, output longint im);
      longint xr = longint'($signed(x[31:16]));
      longint xi = longint'($signed(x[15:0]));
      longint yr = longint'($signed(y[31:16]));
      longint yi = longint'($signed(y[15:0]));
      re = xr * yr + xi * yi;
      im = xi * yr - xr * yi;
    endfunction

    // the estimate rounded to a sample, halves up, less the backoff
    function int target();
      return ((estimate + 32) >>> 6) - BACKOFF;
    endfunction

    function void measure(input bit valid, input bit prominent, input int offset);
      int error = offset * 64 - estimate;
      int clamped = (error > 1024) ? 1024 : (error < -1024) ? -1024 : error;
      measurements++;
      if (error > 1024 || error < -1024) begin
        clamps++;
      end
      if (!holding) begin
        if (!(valid && prominent)) begin
          agreed = 0;
        end else if (agreed == 0 || error > 1024 || error < -1024) begin
          estimate = offset * 64;
          agreed = 1;
          seeds++;
        end else begin
          estimate += clamped >>> agreed;
          agreed++;
          if (agreed == 5) begin
            holding = 1;
            misses = 0;
          end
        end
      end else begin
        if (valid) begin
          estimate += clamped >>> 4;
        end
        if (valid && error >= -1536 && error <= 1536) begin
          misses = 0;
        end else begin
          misses++;
          if (misses == 6) begin
            holding = 0;
            agreed = 0;
          end
        end
      end
    endfunction

    // returns the lock state seen before this sample's own measurement, and keeps the estimate of that moment
    function bit step(input bit en, input bit restart, input int index, input int addr, input int subframe,
                      input logic [31:0] x_now, input logic [31:0] x_back,
                      input logic [31:0] x_lag, input logic [31:0] x_lag_back,
                      input int thr, output bit request, output window_t window);
      int     symbol;
      int     position;
      longint re;
      longint im;
      longint major;
      longint minor;
      longint metric;
      bit     view;
      request = 0;
      metric_last[1] = metric_last[0];
      metric_known[1] = metric_known[0];
      if (!en || restart) begin
        clear();
      end
      if (!en) begin
        return 0;
      end
      locate(tech, index, symbol, position);
      view = holding;
      estimate_view = estimate;

      if (holding && position == target()) begin
        request = 1;
        window.start = 12'(addr - n + 1);
        window.symbol = 5'(symbol);
        window.subframe = (symbol == symbols(tech) - 1 && position > 0) ? 4'((subframe + 9) % 10) : 4'(subframe);
      end

      product(x_now, x_back, re, im);
      sum_real += re;
      sum_imag += im;
      product(x_now, x_now, re, im);
      sum_energy += re;
      if (count >= l) begin
        product(x_lag, x_lag_back, re, im);
        sum_real -= re;
        sum_imag -= im;
        product(x_lag, x_lag, re, im);
        sum_energy -= re;
      end
      sum_real = wrap42(sum_real);
      sum_imag = wrap42(sum_imag);
      major = magnitude(sum_real);
      minor = magnitude(sum_imag);
      if (minor > major) begin
        major = minor;
        minor = magnitude(sum_real);
      end
      metric = major + (minor >>> 1);
      metric_last[0] = metric;
      metric_known[0] = 1;

      // search over e-64 to e+64, then the metric up to e+64+L for the sample L after the peak
      if (position == -64 && symbol % (symbols(tech) / 2) != 0 && count >= n + l) begin
        armed = 1;
        relative = -64;
        peak = metric;
        peak_energy = sum_energy;
        peak_position = relative;
      end else if (armed) begin
        relative++;
        if (relative <= 64 && metric > peak) begin
          peak = metric;
          peak_energy = sum_energy;
          peak_position = relative;
        end
      end
      if (armed) begin
        searched[relative + 64] = metric;
      end

      if (count < n + l + 1) begin
        count++;
      end

      if (armed && relative == 64 + l) begin
        armed = 0;
        measure(peak >= longint'(thr) * 65536 && 4 * peak >= peak_energy, (peak >>> 1) >= searched[peak_position + l + 64],
                peak_position);
      end
      return view;
    endfunction
  endclass

  // secded words as the buffer holds them
  function automatic logic [38:0] encode(input logic [31:0] data);
    logic [6:0] check = '0;
    for (int i = 0; i < 32; i++) begin
      if (data[i]) begin
        check ^= dss_pkg::SECDED_COLUMNS[7 * i +: 7];
      end
    end
    return {check, data};
  endfunction

  function automatic logic [31:0] decode(input logic [38:0] code);
    logic [6:0] syndrome = code[38:32];
    for (int i = 0; i < 32; i++) begin
      if (code[i]) begin
        syndrome ^= dss_pkg::SECDED_COLUMNS[7 * i +: 7];
      end
    end
    for (int i = 0; i < 32; i++) begin
      if (syndrome == dss_pkg::SECDED_COLUMNS[7 * i +: 7]) begin
        code[i] = ~code[i];
      end
    end
    return code[31:0];
  endfunction

  // signals
  int          part_real [2][2][SAMPLES];
  int          part_imag [2][2][SAMPLES];
  int          true_end [2][int];
  int          true_start [2][int];
  int          true_delta [2][int];
  logic [31:0] shadow [2][4096];

  function automatic int qpsk(input int amplitude);
    return ($urandom_range(1) == 0) ? amplitude : -amplitude;
  endfunction

  // symbols with prefixes copied from their tails, nominal ends moved by delta
  task automatic build(input int axc, input int tech, input int amplitude, input bit dominant);
    int size = fft_size(tech);
    int previous_end;
    int body_real [2048];
    int body_imag [2048];
    previous_end = -SUBFRAME - 1 + DELTA_FIRST[axc];
    for (int subframe = -1; subframe < 9; subframe++) begin
      for (int k = 0; k < symbols(tech); k++) begin
        int nominal = subframe * SUBFRAME + symbol_end(tech, k);
        int delta = (nominal >= STEP_AT) ? DELTA_SECOND[axc] : DELTA_FIRST[axc];
        int actual = nominal + delta;
        int start = previous_end + 1;
        int prefix = actual - start + 1 - size;
        bit broken = dominant && nominal >= BROKEN_FROM && nominal < BROKEN_TO;
        for (int i = 0; i < size; i++) begin
          body_real[i] = qpsk(amplitude);
          body_imag[i] = qpsk(amplitude);
        end
        for (int a = start; a <= actual; a++) begin
          int j = a - start;
          int sample = a - START_INDEX;
          if (sample >= 0 && sample < SAMPLES) begin
            if (j < prefix) begin
              part_real[axc][tech][sample] = broken ? qpsk(amplitude) : body_real[size - prefix + j];
              part_imag[axc][tech][sample] = broken ? qpsk(amplitude) : body_imag[size - prefix + j];
            end else begin
              part_real[axc][tech][sample] = body_real[j - prefix];
              part_imag[axc][tech][sample] = body_imag[j - prefix];
            end
          end
        end
        if (dominant) begin
          true_end[axc][(subframe + 1) * 64 + k] = actual;
          true_start[axc][(subframe + 1) * 64 + k] = start;
          true_delta[axc][(subframe + 1) * 64 + k] = delta;
        end
        previous_end = actual;
      end
    end
  endtask

  tracker_model model [2][2];
  window_t      expected [2][2][$];
  bit           view [2][2];

  int cycle = 0;
  int failures = 0;
  int sample = 0;
  int next_strobe = 20;
  logic [11:0] write_addr;
  int windows_seen [2][2];
  int placement [2][2 * PLACEMENT + 1];
  int placement_outside [2];
  int step_outside [2];
  int last_request [2][2];
  int restart_checked;
  int past_boundary [2];
  int past_subframe [2];
  int strobe_cycle [2];
  int strobe_gap [2] = '{1000, 1000};
  int busy_cycles [2][2];
  int estimates_checked [2][2];
  int metrics_checked [2][2];
  int lock_changes [2][2];
  bit last_locked [2][2];
  int locked_at [2][6];
  int reset_until = 16;
  bit reset_done = 0;
  int unlocked_in_broken [2];
  int fft_left = 0;
  int lte_only_locks [2];
  int lte_only_windows [2];
  int lte_only_first_lock [2][3];
  bit lte_only_last [2];
  int fft_axc = 0;
  int fft_size_now = 2048;
  int fft_index = 0;
  logic [11:0] fft_base;

  // the metric of sample n is formed in the slot of sample n + 1, when the model has already taken that sample
  function automatic bit rtl_metric_ready(input int axc, input int tech);
    case ({axc[0], tech[0]})
      2'b00:   return g_axc[0].g_tech[0].u_cp_tracker.phase[7];
      2'b01:   return g_axc[0].g_tech[1].u_cp_tracker.phase[7];
      2'b10:   return g_axc[1].g_tech[0].u_cp_tracker.phase[7];
      default: return g_axc[1].g_tech[1].u_cp_tracker.phase[7];
    endcase
  endfunction

  function automatic longint rtl_metric(input int axc, input int tech);
    case ({axc[0], tech[0]})
      2'b00:   return longint'(g_axc[0].g_tech[0].u_cp_tracker.metric);
      2'b01:   return longint'(g_axc[0].g_tech[1].u_cp_tracker.metric);
      2'b10:   return longint'(g_axc[1].g_tech[0].u_cp_tracker.metric);
      default: return longint'(g_axc[1].g_tech[1].u_cp_tracker.metric);
    endcase
  endfunction

  function automatic int rtl_estimate(input int axc, input int tech);
    case ({axc[0], tech[0]})
      2'b00:   return int'(g_axc[0].g_tech[0].u_cp_tracker.estimate);
      2'b01:   return int'(g_axc[0].g_tech[1].u_cp_tracker.estimate);
      2'b10:   return int'(g_axc[1].g_tech[0].u_cp_tracker.estimate);
      default: return int'(g_axc[1].g_tech[1].u_cp_tracker.estimate);
    endcase
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d sample %0d: %s", cycle, sample, message);
    end
  endtask

  function automatic logic [11:0] bitrev(input int value, input int bits);
    logic [11:0] result = '0;
    for (int i = 0; i < bits; i++) begin
      result[bits - 1 - i] = value[i];
    end
    return result;
  endfunction

  // random buffer contents, raw words as a memory holds them after power-up
  initial begin
    for (int axc = 0; axc < 2; axc++) begin
      for (int tech = 0; tech < 2; tech++) begin
        model[axc][tech] = new(tech);
        if (axc == tech) begin
          build(axc, tech, STRONG, 1'b1);
        end
      end
      for (int addr = 0; addr < 4096; addr++) begin
        automatic logic [38:0] raw = {7'($urandom), 32'($urandom)};
        shadow[axc][addr] = decode(raw);
        if (axc == 0 && addr[9]) begin
          g_axc[0].u_sym_buffer.g_bank[1].u_bank.u_macro.mem[{addr[11:10], addr[8:0]}] = raw;
        end else if (axc == 0) begin
          g_axc[0].u_sym_buffer.g_bank[0].u_bank.u_macro.mem[{addr[11:10], addr[8:0]}] = raw;
        end else if (addr[9]) begin
          g_axc[1].u_sym_buffer.g_bank[1].u_bank.u_macro.mem[{addr[11:10], addr[8:0]}] = raw;
        end else begin
          g_axc[1].u_sym_buffer.g_bank[0].u_bank.u_macro.mem[{addr[11:10], addr[8:0]}] = raw;
        end
      end
    end
    write_addr = 12'($urandom);
  end

  always @(posedge clk) begin
    cycle++;

    // core reset in the middle of a sample slot, the next sample in the first cycle after it
    if (!reset_done && START_INDEX + sample == RESET_AT && cycle == next_strobe - 18) begin
      reset_done = 1;
      reset_until = cycle + 16;
      next_strobe = reset_until;
      fft_left = 0;
      for (int axc = 0; axc < 2; axc++) begin
        for (int tech = 0; tech < 2; tech++) begin
          model[axc][tech].clear();
          view[axc][tech] = 0;
          expected[axc][tech].delete();
        end
      end
    end
    rst <= (cycle < reset_until);

    // window requests seen in the cycle that just ended
    for (int axc = 0; axc < 2; axc++) begin
      for (int tech = 0; tech < 2; tech++) begin
        if (win_req[axc][tech]) begin
          windows_seen[axc][tech]++;
          if (expected[axc][tech].size() == 0) begin
            fail($sformatf("axc %0d tech %0d: window %03h/%0d/%0d not expected", axc, tech, win_start[axc][tech], win_subframe[axc][tech], win_symbol[axc][tech]));
          end else begin
            automatic window_t want = expected[axc][tech].pop_front();
            if (want.sample != sample - 1 || want.start != win_start[axc][tech] || want.subframe != win_subframe[axc][tech] || want.symbol != win_symbol[axc][tech]) begin
              fail($sformatf("axc %0d tech %0d: window %03h/%0d/%0d, expected %03h/%0d/%0d of sample %0d", axc, tech,
                             win_start[axc][tech], win_subframe[axc][tech], win_symbol[axc][tech],
                             want.start, want.subframe, want.symbol, want.sample));
            end
          end
          last_request[axc][tech] = START_INDEX + sample - 1;
          if (axc == tech) begin
            check_placement(axc, tech);
          end else begin
            fail($sformatf("axc %0d tech %0d: window from a tracker whose technology is absent", axc, tech));
          end
        end
      end
    end

    // lock changes and windows of the lte-only axc, by enable interval
    for (int tech = 0; tech < 2; tech++) begin
      automatic int interval = (START_INDEX + sample < RESET_AT) ? 0 : (START_INDEX + sample < RESTART_AT) ? 1 : 2;
      if (lte_only_win_req[tech]) begin
        lte_only_windows[tech]++;
      end
      if (lte_only_locked[tech] && !lte_only_last[tech]) begin
        lte_only_locks[tech]++;
        if (lte_only_first_lock[tech][interval] == 0) begin
          lte_only_first_lock[tech][interval] = START_INDEX + sample;
        end
      end
      lte_only_last[tech] = lte_only_locked[tech];
    end

    // metric of every enabled sample
    for (int axc = 0; axc < 2; axc++) begin
      for (int tech = 0; tech < 2; tech++) begin
        if (rtl_metric_ready(axc, tech) && model[axc][tech].metric_known[1]) begin
          if (rtl_metric(axc, tech) != model[axc][tech].metric_last[1]) begin
            fail($sformatf("axc %0d tech %0d: metric %0d, expected %0d", axc, tech, rtl_metric(axc, tech), model[axc][tech].metric_last[1]));
          end else begin
            metrics_checked[axc][tech]++;
          end
        end
      end
    end

    // tracker occupancy against the sample slot
    for (int axc = 0; axc < 2; axc++) begin
      if (new_valid[axc]) begin
        if (strobe_cycle[axc] > 0 && cycle - strobe_cycle[axc] < strobe_gap[axc]) begin
          strobe_gap[axc] = cycle - strobe_cycle[axc];
        end
        strobe_cycle[axc] = cycle;
      end
    end
    if (g_axc[0].g_tech[0].u_cp_tracker.busy && cycle - strobe_cycle[0] > busy_cycles[0][0]) begin
      busy_cycles[0][0] = cycle - strobe_cycle[0];
    end
    if (g_axc[0].g_tech[1].u_cp_tracker.busy && cycle - strobe_cycle[0] > busy_cycles[0][1]) begin
      busy_cycles[0][1] = cycle - strobe_cycle[0];
    end
    if (g_axc[1].g_tech[0].u_cp_tracker.busy && cycle - strobe_cycle[1] > busy_cycles[1][0]) begin
      busy_cycles[1][0] = cycle - strobe_cycle[1];
    end
    if (g_axc[1].g_tech[1].u_cp_tracker.busy && cycle - strobe_cycle[1] > busy_cycles[1][1]) begin
      busy_cycles[1][1] = cycle - strobe_cycle[1];
    end

    sample_strobe <= 1'b0;
    fft_rd_en <= '0;

    if (cycle >= reset_until && cycle >= next_strobe && sample < SAMPLES) begin
      automatic int absolute = START_INDEX + sample;
      automatic int index = timeline_index(absolute);
      automatic int subframe = timeline_subframe(absolute);

      // the restart comes just after a request, and both trackers unlock at once
      if (absolute == RESTART_AT) begin
        for (int axc = 0; axc < 2; axc++) begin
          if (!locked[axc][axc]) begin
            fail($sformatf("axc %0d: not locked before the restart", axc));
          end
        end
        if (RESTART_AT - last_request[0][0] > 8) begin
          fail($sformatf("axc 0: last request %0d samples before the restart", RESTART_AT - last_request[0][0]));
        end
      end
      if (absolute == RESTART_AT + 2) begin
        for (int axc = 0; axc < 2; axc++) begin
          if (locked[axc][axc]) begin
            fail($sformatf("axc %0d: still locked after the restart", axc));
          end else begin
            restart_checked++;
          end
        end
      end

      // every expected window of the previous sample must have come
      for (int axc = 0; axc < 2; axc++) begin
        for (int tech = 0; tech < 2; tech++) begin
          if (expected[axc][tech].size() != 0) begin
            fail($sformatf("axc %0d tech %0d: window of sample %0d missing", axc, tech, expected[axc][tech][0].sample));
            expected[axc][tech].delete();
          end
          if (sample > 0 && locked[axc][tech] != view[axc][tech]) begin
            fail($sformatf("axc %0d tech %0d: locked %b, expected %b", axc, tech, locked[axc][tech], view[axc][tech]));
          end
          if (sample > 0 && rtl_estimate(axc, tech) != model[axc][tech].estimate_view) begin
            fail($sformatf("axc %0d tech %0d: estimate %0d, expected %0d", axc, tech, rtl_estimate(axc, tech), model[axc][tech].estimate_view));
          end else if (sample > 0) begin
            estimates_checked[axc][tech]++;
          end
        end
      end

      write_addr = write_addr + 12'd1;
      lte_only_wr_data <= encode(lte_only_stimulus[sample]);
      lte_only_enable <= (absolute >= LTE_ONLY_ENABLE) && !(absolute >= RESET_AT && absolute < REENABLE_AT);
      for (int axc = 0; axc < 2; axc++) begin
        automatic logic [31:0] word;
        automatic int re = part_real[axc][0][sample] + part_real[axc][1][sample];
        automatic int im = part_imag[axc][0][sample] + part_imag[axc][1][sample];
        automatic bit en = (absolute >= ENABLE_AT[axc]) && !(absolute >= DISABLE_FROM && absolute < DISABLE_TO)
                           && !(absolute >= RESET_AT && absolute < REENABLE_AT);
        word = {16'(re), 16'(im)};
        wr_data[axc] <= encode(word);
        enable[axc] <= en;
        for (int tech = 0; tech < 2; tech++) begin
          automatic bit request;
          automatic window_t window;
          automatic int n = fft_size(tech);
          automatic int l = short_prefix(tech);
          view[axc][tech] = model[axc][tech].step(en, absolute == RESTART_AT, index, int'(write_addr), subframe, word,
                                                  shadow[axc][write_addr - 12'(n)],
                                                  shadow[axc][write_addr - 12'(l)],
                                                  shadow[axc][write_addr - 12'(l) - 12'(n)],
                                                  THRESHOLD, request, window);
          if (request) begin
            window.sample = sample;
            expected[axc][tech].push_back(window);
          end
          track_lock(axc, tech, absolute);
        end
        shadow[axc][write_addr] = word;
      end

      sample_strobe <= 1'b1;
      sample_addr <= write_addr;
      sample_index <= 15'(index);
      subframe_number <= 4'(subframe);
      sample++;
      next_strobe = cycle + 35 + $urandom_range(2);
    end

    // back-to-back fft windows on both buffers, data not checked here
    if (cycle >= reset_until) begin
      if (fft_left == 0) begin
        fft_axc = $urandom_range(1);
        fft_size_now = ($urandom_range(1) == 0) ? 2048 : 1024;
        fft_base = 12'($urandom);
        fft_index = 0;
        fft_left = fft_size_now;
      end
      fft_rd_en[fft_axc] <= 1'b1;
      fft_rd_addr <= fft_base + bitrev(fft_index, (fft_size_now == 2048) ? 11 : 10);
      fft_index++;
      fft_left--;
    end

    if (sample == SAMPLES && cycle >= next_strobe) begin
      report();
      $finish;
    end
  end

  // placement of the strong technology's windows against the true symbols
  // windows outside their symbol are allowed only from a timing step to the lock that follows it
  task automatic check_placement(input int axc, input int tech);
    int absolute = START_INDEX + sample - 1;
    int nearest = -1;
    int deviation;
    int symbol;
    int subframe;
    int nominal;
    for (int key = 0; key < 10 * 64; key++) begin
      if (true_end[axc].exists(key) && (nearest < 0 || distance(true_end[axc][key], absolute) < distance(true_end[axc][nearest], absolute))) begin
        nearest = key;
      end
    end
    deviation = absolute - true_end[axc][nearest];
    if (absolute > true_end[axc][nearest] || absolute - fft_size(tech) + 1 < true_start[axc][nearest]) begin
      if (absolute >= STEP_AT && (locked_at[axc][1] == 0 || absolute < locked_at[axc][1])) begin
        step_outside[axc]++;
      end else begin
        fail($sformatf("axc %0d: window %0d to %0d outside symbol %0d at %0d to %0d", axc, absolute - fft_size(tech) + 1, absolute,
                       nearest % 64, true_start[axc][nearest], true_end[axc][nearest]));
      end
      return;
    end
    if (deviation + BACKOFF >= -PLACEMENT && deviation + BACKOFF <= PLACEMENT) begin
      placement[axc][deviation + BACKOFF + PLACEMENT]++;
    end else begin
      placement_outside[axc]++;
    end
    tag_of(tech, true_end[axc][nearest] - true_delta[axc][nearest], symbol, subframe, nominal);
    if (win_symbol[axc][tech] != 5'(symbol) || win_subframe[axc][tech] != 4'(subframe)) begin
      fail($sformatf("axc %0d: window tagged %0d/%0d, symbol %0d/%0d ends there", axc,
                     win_subframe[axc][tech], win_symbol[axc][tech], subframe, symbol));
    end
    if (absolute > nominal) begin
      past_boundary[axc]++;
    end
    if (timeline_index(absolute) < 64) begin
      past_subframe[axc]++;
    end
  endtask

  function automatic int distance(input int first, input int second);
    return (first > second) ? first - second : second - first;
  endfunction

  // lock points of the strong technology
  task automatic track_lock(input int axc, input int tech, input int absolute);
    int phase;
    if (view[axc][tech] != last_locked[axc][tech]) begin
      lock_changes[axc][tech]++;
      last_locked[axc][tech] = view[axc][tech];
      if (axc == tech && view[axc][tech]) begin
        phase = (absolute < STEP_AT) ? 0 : (absolute < BROKEN_FROM) ? 1 : (absolute < DISABLE_FROM) ? 2 : (absolute < RESET_AT) ? 3
              : (absolute < RESTART_AT) ? 4 : 5;
        if (locked_at[axc][phase] == 0) begin
          locked_at[axc][phase] = absolute;
        end
      end
      if (axc == tech && !view[axc][tech] && absolute >= BROKEN_FROM && absolute < BROKEN_TO) begin
        unlocked_in_broken[axc]++;
      end
    end
  endtask

  task automatic report();
    int symbol_length [2] = '{2192, 1096};
    int starts [2][6];
    for (int axc = 0; axc < 2; axc++) begin
      starts[axc] = '{ENABLE_AT[axc], STEP_AT, BROKEN_TO, DISABLE_TO, REENABLE_AT, RESTART_AT};
    end
    for (int axc = 0; axc < 2; axc++) begin
      int mode = PLACEMENT;
      int checked = 0;
      string histogram = "";
      for (int i = 0; i <= 2 * PLACEMENT; i++) begin
        checked += placement[axc][i];
        histogram = {histogram, $sformatf(" %0d", placement[axc][i])};
      end
      $display("axc %0d (%s strong, offsets %0d then %0d): %0d windows placed, %0d past a symbol boundary, %0d of them past a subframe boundary",
               axc, (axc == 0) ? "lte" : "nr", DELTA_FIRST[axc], DELTA_SECOND[axc], checked, past_boundary[axc], past_subframe[axc]);
      $display("  window end less the backoff against the true end, -%0d to +%0d samples:%s, %0d further",
               PLACEMENT, PLACEMENT, histogram, placement_outside[axc]);
      for (int i = 0; i <= 2 * PLACEMENT; i++) begin
        if (placement[axc][i] > placement[axc][mode]) begin
          mode = i;
        end
      end
      if (mode < PLACEMENT - 1 || mode > PLACEMENT + 1) begin
        fail($sformatf("axc %0d: windows are not centred on the true symbol ends less the backoff", axc));
      end
      if (checked < 20 || past_boundary[axc] == 0 || past_subframe[axc] == 0) begin
        fail($sformatf("axc %0d: too few windows checked", axc));
      end
      $display("  %0d windows outside their symbol after the step at %0d (at most %0d)", step_outside[axc], STEP_AT, STEP_OUTSIDE_LIMIT);
      if (step_outside[axc] > STEP_OUTSIDE_LIMIT) begin
        fail($sformatf("axc %0d: %0d windows outside their symbol after the step", axc, step_outside[axc]));
      end
      if (lock_changes[axc][1 - axc] != 0 || windows_seen[axc][1 - axc] != 0) begin
        fail($sformatf("axc %0d: the tracker of the absent technology locked", axc));
      end
      for (int phase = 0; phase < 6; phase++) begin
        int limit = starts[axc][phase] + fft_size(axc) + short_prefix(axc) + ((phase == 1) ? STEP_LOCK_LIMIT : LOCK_LIMIT) * symbol_length[axc];
        $display("  locked at stream sample %0d after the event at %0d", locked_at[axc][phase], starts[axc][phase]);
        if (locked_at[axc][phase] == 0 || locked_at[axc][phase] > limit) begin
          fail($sformatf("axc %0d: no lock in time after the event at %0d", axc, starts[axc][phase]));
        end
      end
      if (unlocked_in_broken[axc] == 0) begin
        fail($sformatf("axc %0d: still locked with the prefixes broken", axc));
      end
      $display("  shortest gap between new_valid pulses: %0d cycles", strobe_gap[axc]);
      for (int tech = 0; tech < 2; tech++) begin
        $display("  tracker %s: %0d windows, %0d lock changes, %0d measurements (%0d seeds, %0d clamped), %0d metrics and %0d estimates compared with the model, busy %0d cycles after new_valid at most",
                 (tech == 0) ? "lte" : "nr", windows_seen[axc][tech], lock_changes[axc][tech], model[axc][tech].measurements,
                 model[axc][tech].seeds, model[axc][tech].clamps, metrics_checked[axc][tech], estimates_checked[axc][tech], busy_cycles[axc][tech]);
      end
    end
    $display("lte-only axc: nr tracker %0d locks (first at stream samples %0d, %0d and %0d) and %0d windows; lte tracker %0d locks (first at %0d, %0d and %0d) and %0d windows",
             lte_only_locks[1], lte_only_first_lock[1][0], lte_only_first_lock[1][1], lte_only_first_lock[1][2], lte_only_windows[1],
             lte_only_locks[0], lte_only_first_lock[0][0], lte_only_first_lock[0][1], lte_only_first_lock[0][2], lte_only_windows[0]);
    if (lte_only_locks[1] != 0 || lte_only_windows[1] != 0) begin
      fail($sformatf("lte-only axc: the nr tracker locked %0d times on lte alone", lte_only_locks[1]));
    end
    for (int interval = 0; interval < 3; interval++) begin
      if (lte_only_first_lock[0][interval] == 0) begin
        fail($sformatf("lte-only axc: the lte tracker did not lock in enable interval %0d", interval));
      end
    end
    $display("restart: %0d trackers seen locked before it and unlocked after it", restart_checked);
    if (restart_checked != 2) begin
      fail("restart not checked");
    end
    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
  endtask

endmodule
