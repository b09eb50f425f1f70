module rb_classifier_tb;
  import dss_pkg::*;

  localparam int  DEADLINE       = 16384;
  localparam int  LTE_CELL       = 137;
  localparam int  NR_CELL        = 613;
  localparam int  ENERGY_SETTING = 16'h0100;
  localparam int  CORR_SETTING   = 100;

  logic        clk = 1'b0;
  logic        rst;
  logic        link_drop;
  logic [1:0]  windows_stopped;
  logic        in_valid;
  logic [31:0] in_data;
  logic [10:0] in_bin;
  logic        in_first;
  logic        in_last;
  logic        in_size;
  window_tag_t in_tag;
  logic [8:0]  lte_cell_id;
  logic [9:0]  nr_cell_id;
  logic [15:0] energy_threshold;
  logic [15:0] corr_threshold;
  logic        inc_valid;
  logic        inc_tech;
  logic [7:0]  inc_addr;
  logic [7:0]  inc_mask;
  logic        slot_done;
  logic        slot_tech;
  logic [3:0]  slot_subframe;
  logic        slot_number;
  logic        symbol_done;
  logic [3:0]  symbol_mask;
  logic        ready;

  always #1 clk = ~clk;

  rb_classifier dut (.*);

  int unsigned cycle;
  int          errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // occupancy seen at the outputs
  int dut_counts [2][256][8];
  int dut_done_axc [4];
  int dut_done_events;
  int dut_slot_events [2];
  int last_increment [2];

  always @(posedge clk) begin
    if (!rst && inc_valid) begin
      if (int'(cycle) - last_increment[inc_tech] < 4) begin
        $display("ERROR: increments for tech %0d only %0d cycles apart", inc_tech, int'(cycle) - last_increment[inc_tech]);
        errors++;
      end
      last_increment[inc_tech] = int'(cycle);
      for (int k = 0; k < 8; k++) begin
        dut_counts[inc_tech][inc_addr][k] += int'(inc_mask[k]);
      end
    end
    if (!rst && symbol_done) begin
      dut_done_events++;
      for (int a = 0; a < 4; a++) begin
        dut_done_axc[a] += int'(symbol_mask[a]);
      end
    end
    if (!rst && slot_done) begin
      dut_slot_events[slot_tech]++;
    end
  end

  // gold sequence straight from TS 36.211 section 7.2
  bit gold_right [0:1279];
  bit gold_wrong [0:1279];

  function automatic longint unsigned c_init_of(input bit tech, input int subframe, input int symbol, input int cell_id);
    int slot_index;
    int symbol_in_slot;
    if (tech) begin
      slot_index     = 2 * subframe + symbol / 14;
      symbol_in_slot = symbol % 14;
      return ((longint'(131072) * (14 * slot_index + symbol_in_slot + 1) * (2 * cell_id + 1)) + 2 * cell_id) % 64'h8000_0000;
    end else begin
      slot_index     = 2 * subframe + symbol / 7;
      symbol_in_slot = symbol % 7;
      return longint'(1024) * (7 * (slot_index + 1) + symbol_in_slot + 1) * (2 * cell_id + 1) + 2 * cell_id + 1;
    end
  endfunction

  function automatic void make_gold(input longint unsigned c_init, input bit wrong);
    bit x1 [0:2930];
    bit x2 [0:2930];
    for (int n = 0; n < 31; n++) begin
      x1[n] = (n == 0);
      x2[n] = c_init[n];
    end
    for (int n = 0; n < 2900; n++) begin
      x1[n + 31] = x1[n + 3] ^ x1[n];
      x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    end
    for (int n = 0; n < 1280; n++) begin
      if (wrong) begin
        gold_wrong[n] = x1[n + 1600] ^ x2[n + 1600];
      end else begin
        gold_right[n] = x1[n + 1600] ^ x2[n + 1600];
      end
    end
  endfunction

  function automatic bit reference_symbol(input bit tech, input int symbol);
    if (tech) begin
      return symbol == 2 || symbol == 16;
    end else begin
      return symbol == 0 || symbol == 4 || symbol == 7 || symbol == 11;
    end
  endfunction

  // subcarrier of a bin, -1 outside the band
  function automatic int subcarrier_of(input bit tech, input int bin);
    if (tech) begin
      return (bin >= 206 && bin <= 817) ? bin - 206 : -1;
    end else if (bin >= 424 && bin <= 1023) begin
      return bin - 424;
    end else if (bin >= 1025 && bin <= 1624) begin
      return bin - 425;
    end else begin
      return -1;
    end
  endfunction

  // sequence index i of a reference element, -1 if the subcarrier carries none
  function automatic int element_of(input bit tech, input int symbol, input int k, input int cell_id);
    int v;
    if (!reference_symbol(tech, symbol)) begin
      return -1;
    end
    if (tech) begin
      return (k % 2 == 0) ? k / 2 : -1;
    end
    v = (symbol == 4 || symbol == 11) ? 3 : 0;
    return (k % 6 == (v + cell_id % 6) % 6) ? k / 6 + 10 : -1;
  endfunction

  // reference model
  localparam int MAX_RB = 100;

  function automatic int rb_count(input bit tech);
    return tech ? 51 : 100;
  endfunction

  function automatic int slot_symbols(input bit tech);
    return tech ? 14 : 7;
  endfunction

  bit      open_valid [2];
  int      open_subframe [2];
  int      open_symbol [2];
  bit [3:0] open_mask [2];
  int      open_time [2];
  longint  open_energy [2][MAX_RB];
  longint  open_corr [2][MAX_RB];

  bit      record_valid [2];
  int      record_slot [2];
  bit      record_closed [2][14];
  bit      record_energy [2][14][MAX_RB];
  bit      record_presence [2][MAX_RB];

  int      expected_counts [2][256][8];
  int      expected_done_axc [4];
  int      expected_done_events;
  int      expected_slot_events [2];

  longint  window_energy [MAX_RB];
  longint  window_real [MAX_RB];
  longint  window_imag [MAX_RB];
  bit      window_accepted;

  function automatic int slot_of(input bit tech, input int subframe, input int symbol);
    return 2 * subframe + symbol / slot_symbols(tech);
  endfunction

  function automatic void decide(input bit tech);
    int symbol;
    int word;
    if (!record_valid[tech]) begin
      return;
    end
    for (int j = 0; j < slot_symbols(tech); j++) begin
      if (record_closed[tech][j]) begin
        symbol = (record_slot[tech] % 2) * slot_symbols(tech) + j;
        for (int r = 0; r < rb_count(tech); r++) begin
          if (record_energy[tech][j][r] && record_presence[tech][r]) begin
            word = tech ? 7 * symbol + r / 8 : 13 * symbol + r / 8;
            expected_counts[tech][word][r % 8]++;
          end
        end
      end
    end
    expected_slot_events[tech]++;
    record_valid[tech] = 1'b0;
  endfunction

  function automatic void close_symbol(input bit tech);
    int  n;
    int  j;
    int  slot;
    bit  reference;
    n         = $countones(open_mask[tech]);
    j         = open_symbol[tech] % slot_symbols(tech);
    slot      = slot_of(tech, open_subframe[tech], open_symbol[tech]);
    reference = reference_symbol(tech, open_symbol[tech]);
    if (record_valid[tech] && record_slot[tech] != slot) begin
      decide(tech);
    end
    if (!record_valid[tech]) begin
      record_valid[tech] = 1'b1;
      record_slot[tech]  = slot;
      for (int s = 0; s < 14; s++) begin
        record_closed[tech][s] = 1'b0;
      end
      for (int r = 0; r < MAX_RB; r++) begin
        record_presence[tech][r] = 1'b0;
      end
    end
    record_closed[tech][j] = 1'b1;
    for (int r = 0; r < rb_count(tech); r++) begin
      record_energy[tech][j][r] = open_energy[tech][r] >= longint'(n) * 256 * ENERGY_SETTING;
      if (reference && open_corr[tech][r] >= longint'(n) * CORR_SETTING) begin
        record_presence[tech][r] = 1'b1;
      end
    end
    expected_done_events++;
    for (int a = 0; a < 4; a++) begin
      expected_done_axc[a] += int'(open_mask[tech][a]);
    end
    open_valid[tech] = 1'b0;
    if (j == slot_symbols(tech) - 1) begin
      decide(tech);
    end
  endfunction

  function automatic void expire(input int now);
    for (int t = 0; t < 2; t++) begin
      if (open_valid[t] && now - open_time[t] >= DEADLINE) begin
        close_symbol(1'(t));
      end
    end
  endfunction

  function automatic void model_start(input bit tech, input int axc, input int subframe, input int symbol, input bit live, input int now);
    expire(now);
    window_accepted = live;
    for (int r = 0; r < MAX_RB; r++) begin
      window_energy[r] = 0;
      window_real[r]   = 0;
      window_imag[r]   = 0;
    end
    if (!window_accepted) begin
      return;
    end
    if (open_valid[tech] && open_subframe[tech] == subframe && open_symbol[tech] == symbol) begin
      open_mask[tech][axc] = 1'b1;
      return;
    end
    if (open_valid[tech]) begin
      close_symbol(tech);
    end
    if (record_valid[tech] && record_slot[tech] != slot_of(tech, subframe, symbol)) begin
      decide(tech);
    end
    open_valid[tech]    = 1'b1;
    open_subframe[tech] = subframe;
    open_symbol[tech]   = symbol;
    open_mask[tech]     = 4'b1 << axc;
    open_time[tech]     = now;
    for (int r = 0; r < MAX_RB; r++) begin
      open_energy[tech][r] = 0;
      open_corr[tech][r]   = 0;
    end
  endfunction

  function automatic void model_end(input bit tech);
    longint metric;
    if (!window_accepted || !open_valid[tech]) begin
      return;
    end
    for (int r = 0; r < rb_count(tech); r++) begin
      metric = (window_real[r] < 0 ? -window_real[r] : window_real[r])
             + (window_imag[r] < 0 ? -window_imag[r] : window_imag[r]);
      open_energy[tech][r] += window_energy[r];
      open_corr[tech][r]   += metric;
    end
  endfunction

  function automatic void model_link_loss();
    open_valid[0] = 1'b0;
    open_valid[1] = 1'b0;
  endfunction

  // stimulus plan of one window: energy spread per rb, reference mode and amplitude
  int rb_spread [MAX_RB];
  int rb_reference [MAX_RB];
  int rb_amplitude [MAX_RB];

  function automatic int clip(input int value);
    return value > 32767 ? 32767 : value < -32768 ? -32768 : value;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic void plan_window(input bit tech, input int axc, input int symbol, input int energy_scale);
    int choice;
    for (int r = 0; r < rb_count(tech); r++) begin
      choice = random_range(0, 99);
      if (choice < 30) begin
        rb_spread[r] = random_range(0, 4);
      end else if (choice < 97) begin
        rb_spread[r] = random_range(20, 160) * energy_scale / 4;
      end else begin
        rb_spread[r] = random_range(0, 1) == 0 ? 40000 : 50000;
      end
      choice = random_range(0, 99);
      if (!reference_symbol(tech, symbol) || choice < 35) begin
        rb_reference[r] = 0;
      end else if (choice < 85) begin
        rb_reference[r] = 1;
      end else begin
        rb_reference[r] = 2;
      end
      rb_amplitude[r] = tech ? random_range(2, 20) : random_range(8, 50);
    end
    if (axc == 0) begin
      rb_spread[tech ? 25 : 49] = 120 * energy_scale / 4;
      rb_spread[tech ? 25 : 50] = 120 * energy_scale / 4;
    end
  endfunction

  // drive
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last  <= 1'b0;
    end
  endtask

  task automatic stream_window(input bit tech, input int axc, input int subframe, input int symbol, input bit live,
                               input int energy_scale);
    int size;
    int k;
    int element;
    int i_value;
    int q_value;
    int a;
    int b;
    int r;
    size = tech ? 1024 : 2048;
    plan_window(tech, axc, symbol, energy_scale);
    make_gold(c_init_of(tech, subframe, symbol, tech ? NR_CELL : LTE_CELL), 1'b0);
    make_gold(c_init_of(tech, subframe, symbol, tech ? NR_CELL + 1 : LTE_CELL + 1), 1'b1);
    @(posedge clk);
    model_start(tech, axc, subframe, symbol, live, int'(cycle));
    for (int bin = 0; bin < size; bin++) begin
      k       = subcarrier_of(tech, bin);
      i_value = random_range(-3, 3);
      q_value = random_range(-3, 3);
      if (k >= 0) begin
        r       = k / 12;
        element = element_of(tech, symbol, k, tech ? NR_CELL : LTE_CELL);
        if (rb_spread[r] >= 40000 && rb_spread[r] < 50000) begin
          i_value = random_range(0, 3) == 0 ? -32768 : random_range(-32768, 32767);
          q_value = random_range(-32768, 32767);
        end else if (rb_spread[r] >= 50000) begin
          // squares that are multiples of 2^26 vanish if the bin energy wraps instead of saturating
          i_value = 8192 * random_range(-4, 3);
          q_value = 8192 * random_range(-4, 3);
        end else begin
          i_value = random_range(-rb_spread[r], rb_spread[r]);
          q_value = random_range(-rb_spread[r], rb_spread[r]);
        end
        if (element >= 0 && rb_reference[r] == 1) begin
          i_value = clip(rb_amplitude[r] * (1 - 2 * int'(gold_right[2 * element])) + random_range(-2, 2));
          q_value = clip(rb_amplitude[r] * (1 - 2 * int'(gold_right[2 * element + 1])) + random_range(-2, 2));
        end else if (element >= 0 && rb_reference[r] == 2) begin
          i_value = rb_amplitude[r] * (1 - 2 * int'(gold_wrong[2 * element]));
          q_value = rb_amplitude[r] * (1 - 2 * int'(gold_wrong[2 * element + 1]));
        end
        window_energy[r] += longint'(i_value) * i_value + longint'(q_value) * q_value;
        if (element >= 0) begin
          a = 1 - 2 * int'(gold_right[2 * element]);
          b = 1 - 2 * int'(gold_right[2 * element + 1]);
          window_real[r] += longint'(a) * i_value + longint'(b) * q_value;
          window_imag[r] += longint'(a) * q_value - longint'(b) * i_value;
        end
      end
      in_valid     <= 1'b1;
      in_data      <= {16'(i_value), 16'(q_value)};
      in_bin       <= 11'(bin);
      in_first     <= bin == 0;
      in_last      <= bin == size - 1;
      in_size      <= !tech;
      in_tag.tech     <= tech;
      in_tag.axc      <= 2'(axc);
      in_tag.live     <= live;
      in_tag.subframe <= 4'(subframe);
      in_tag.symbol   <= 5'(symbol);
      if (bin != size - 1) begin
        @(posedge clk);
      end
    end
    model_end(tech);
  endtask

  task automatic link_loss();
    @(posedge clk);
    link_drop <= 1'b1;
    model_link_loss();
    @(posedge clk);
    link_drop <= 1'b0;
  endtask

  // keeps window starts well clear of a deadline so the model needs no cycle accuracy
  task automatic clear_of_deadlines();
    int guard;
    guard = 1;
    while (guard != 0) begin
      guard = 0;
      for (int t = 0; t < 2; t++) begin
        if (open_valid[t] && int'(cycle) + 1 - open_time[t] > DEADLINE - 80 && int'(cycle) + 1 - open_time[t] < DEADLINE + 80) begin
          guard = 1;
        end
      end
      if (guard != 0) begin
        idle(1);
      end
    end
  endtask

  task automatic wait_until(input int target);
    while (int'(cycle) < target) begin
      idle(1);
    end
  endtask

  task automatic window(input bit tech, input int axc, input int subframe, input int symbol, input bit live, input int energy_scale);
    clear_of_deadlines();
    stream_window(tech, axc, subframe, symbol, live, energy_scale);
  endtask

  // one lte symbol period: nr symbol 2k on its own, then lte k and nr 2k+1 interleaved
  task automatic symbol_period(input int subframe, input int k, input bit [3:0] axcs, input bit live);
    for (int a = 0; a < 4; a++) begin
      if (axcs[a]) begin
        window(1'b1, a, subframe, 2 * k, live, 4 - a);
      end
    end
    idle(DEADLINE + 200);
    for (int a = 0; a < 4; a++) begin
      if (axcs[a]) begin
        window(1'b0, a, subframe, k, live, 1 + 2 * a);
        window(1'b1, a, subframe, 2 * k + 1, live, 4 - a);
      end
    end
    idle(DEADLINE + 200);
  endtask

  initial begin
    errors           = 0;
    rst              = 1'b1;
    link_drop        = 1'b0;
    windows_stopped  = '0;
    in_valid         = 1'b0;
    in_data          = '0;
    in_bin           = '0;
    in_first         = 1'b0;
    in_last          = 1'b0;
    in_size          = 1'b0;
    in_tag           = '0;
    lte_cell_id      = 9'(LTE_CELL);
    nr_cell_id       = 10'(NR_CELL);
    energy_threshold = 16'(ENERGY_SETTING);
    corr_threshold   = 16'(CORR_SETTING);
    last_increment   = '{-100, -100};
    repeat (8) @(posedge clk);
    rst <= 1'b0;

    // sweep of the metrics memory
    repeat (255) @(posedge clk);
    if (ready) begin
      $display("ERROR: ready before the sweep ended");
      errors++;
    end
    repeat (3) @(posedge clk);
    if (!ready) begin
      $display("ERROR: ready not set after the sweep");
      errors++;
    end

    // subframe 0: all antennas, then antenna 2 missing in slot 1
    for (int k = 0; k < 7; k++) begin
      symbol_period(0, k, 4'b1111, 1'b1);
    end
    for (int k = 7; k < 14; k++) begin
      symbol_period(0, k, 4'b1011, 1'b1);
    end

    // subframe 1: link loss between two antennas' windows of lte symbol 2,
    // the windows requested before it still arrive, not live
    symbol_period(1, 0, 4'b1111, 1'b1);
    symbol_period(1, 1, 4'b1111, 1'b1);
    window(1'b1, 0, 1, 4, 1'b1, 3);
    window(1'b1, 1, 1, 4, 1'b1, 3);
    window(1'b0, 0, 1, 2, 1'b1, 2);
    window(1'b0, 1, 1, 2, 1'b1, 2);
    link_loss();
    window(1'b0, 2, 1, 2, 1'b0, 2);
    window(1'b1, 2, 1, 4, 1'b0, 3);
    idle(DEADLINE + 200);
    // antenna 3 late by 15,000 cycles still joins lte symbol 3
    for (int a = 0; a < 4; a++) begin
      window(1'b1, a, 1, 6, 1'b1, 4 - a);
    end
    idle(DEADLINE + 200);
    begin
      int opened;
      opened = int'(cycle) + 1;
      for (int a = 0; a < 3; a++) begin
        window(1'b0, a, 1, 3, 1'b1, 1 + 2 * a);
        window(1'b1, a, 1, 7, 1'b1, 4 - a);
      end
      wait_until(opened + 15000);
      window(1'b0, 3, 1, 3, 1'b1, 7);
      window(1'b1, 3, 1, 7, 1'b1, 1);
    end
    idle(DEADLINE + 200);
    symbol_period(1, 4, 4'b0111, 1'b1);

    // antenna 3 late by 17,500 cycles opens lte symbol 5 again on its own
    for (int a = 0; a < 4; a++) begin
      window(1'b1, a, 1, 10, 1'b1, 4 - a);
    end
    idle(DEADLINE + 200);
    begin
      int opened;
      opened = int'(cycle) + 1;
      for (int a = 0; a < 3; a++) begin
        window(1'b0, a, 1, 5, 1'b1, 1 + 2 * a);
        window(1'b1, a, 1, 11, 1'b1, 4 - a);
      end
      wait_until(opened + 17500);
      window(1'b0, 3, 1, 5, 1'b1, 7);
      window(1'b1, 3, 1, 11, 1'b1, 1);
    end
    idle(DEADLINE + 200);

    // lte symbol 6 and nr symbols 12, 13 never arrive, so each slot 0 is decided
    // as soon as a symbol of slot 1 opens, long before that symbol closes
    begin
      int decided [2];
      decided = dut_slot_events;
      window(1'b1, 0, 1, 14, 1'b1, 4);
      idle(600);
      if (dut_slot_events[1] != decided[1] + 1) begin
        $display("ERROR: nr slot not decided when the next slot opened");
        errors++;
      end
      for (int a = 1; a < 4; a++) begin
        window(1'b1, a, 1, 14, 1'b1, 4 - a);
      end
      idle(DEADLINE + 200);
      window(1'b0, 0, 1, 7, 1'b1, 1);
      idle(600);
      if (dut_slot_events[0] != decided[0] + 1) begin
        $display("ERROR: lte slot not decided when the next slot opened");
        errors++;
      end
      window(1'b1, 0, 1, 15, 1'b1, 4);
      for (int a = 1; a < 4; a++) begin
        window(1'b0, a, 1, 7, 1'b1, 1 + 2 * a);
        window(1'b1, a, 1, 15, 1'b1, 4 - a);
      end
      idle(DEADLINE + 200);
    end

    // nr symbols closed by the next symbol's window with no gap, while lte keeps its own symbol open
    window(1'b1, 0, 1, 16, 1'b1, 4);
    window(1'b1, 1, 1, 16, 1'b1, 4);
    window(1'b0, 0, 1, 8, 1'b1, 3);
    window(1'b1, 0, 1, 17, 1'b1, 4);
    window(1'b1, 1, 1, 17, 1'b1, 4);
    window(1'b0, 1, 1, 8, 1'b1, 3);
    window(1'b1, 0, 1, 18, 1'b1, 4);
    window(1'b1, 2, 1, 18, 1'b1, 4);
    idle(DEADLINE + 200);
    // windows back to back, so sweeps and decisions share the port with the stream
    for (int k = 10; k < 14; k++) begin
      for (int a = 0; a < 4; a++) begin
        window(1'b1, a, 1, 2 * k, 1'b1, 4 - a);
      end
      for (int a = 0; a < 4; a++) begin
        window(1'b0, a, 1, k, 1'b1, 1 + 2 * a);
        window(1'b1, a, 1, 2 * k + 1, 1'b1, 4 - a);
      end
    end
    idle(DEADLINE + 200);

    // lte deadlines inside nr windows, so sweeps merge flag words while rb sums are written
    begin
      int nr_symbol;
      nr_symbol = 0;
      for (int k = 0; k < 14; k++) begin
        idle(random_range(1, 12));
        window(1'b0, k % 4, 2, k, 1'b1, 3);
        for (int w = 0; w < 5; w++) begin
          for (int a = 0; a < 4; a++) begin
            window(1'b1, a, 2 + nr_symbol / 28, nr_symbol % 28, 1'b1, 4 - a);
          end
          nr_symbol++;
        end
      end
    end
    idle(DEADLINE + 200);

    // a marker restarts the timeline at a lower subframe number, and the first window
    // after it decides the slot that each technology has open
    begin
      int decided [2];
      for (int k = 0; k < 3; k++) begin
        for (int a = 0; a < 4; a++) begin
          window(1'b0, a, 7, k, 1'b1, 1 + 2 * a);
          window(1'b1, a, 7, k, 1'b1, 4 - a);
        end
      end
      idle(DEADLINE + 200);
      decided = dut_slot_events;
      window(1'b0, 0, 3, 0, 1'b1, 1);
      idle(600);
      if (dut_slot_events[0] != decided[0] + 1 || dut_slot_events[1] != decided[1]) begin
        $display("ERROR: lte slot not decided alone by a window of a lower subframe");
        errors++;
      end
      window(1'b1, 0, 3, 0, 1'b1, 4);
      idle(600);
      if (dut_slot_events[1] != decided[1] + 1) begin
        $display("ERROR: nr slot not decided by a window of a lower subframe");
        errors++;
      end
      for (int a = 1; a < 4; a++) begin
        window(1'b0, a, 3, 0, 1'b1, 1 + 2 * a);
        window(1'b1, a, 3, 0, 1'b1, 4 - a);
      end
      for (int k = 1; k < 7; k++) begin
        for (int a = 0; a < 4; a++) begin
          window(1'b0, a, 3, k, 1'b1, 1 + 2 * a);
          window(1'b1, a, 3, k, 1'b1, 4 - a);
        end
      end
      idle(DEADLINE + 200);

      // a restart at the same subframe number after the lte slot was decided starts a new
      // decision of that slot, made when a symbol of another slot opens
      decided = dut_slot_events;
      for (int a = 0; a < 4; a++) begin
        window(1'b0, a, 3, 4, 1'b1, 1 + 2 * a);
      end
      idle(DEADLINE + 200);
      if (dut_slot_events[0] != decided[0]) begin
        $display("ERROR: reopened lte slot decided before another slot opened");
        errors++;
      end
      window(1'b0, 0, 3, 7, 1'b1, 1);
      idle(600);
      if (dut_slot_events[0] != decided[0] + 1) begin
        $display("ERROR: reopened lte slot not decided when another slot opened");
        errors++;
      end
      for (int a = 1; a < 4; a++) begin
        window(1'b0, a, 3, 7, 1'b1, 1 + 2 * a);
      end
      idle(DEADLINE + 200);
    end

    // windows stop with no open symbol, so the collected slot of that technology is decided at once
    begin
      int decided [2];
      for (int k = 0; k < 2; k++) begin
        for (int a = 0; a < 4; a++) begin
          window(1'b0, a, 4, k, 1'b1, 1 + 2 * a);
          window(1'b1, a, 4, 2 * k, 1'b1, 4 - a);
          window(1'b1, a, 4, 2 * k + 1, 1'b1, 4 - a);
        end
      end
      idle(DEADLINE + 200);
      expire(int'(cycle));
      decided = dut_slot_events;
      idle(2000);
      if (dut_slot_events[0] != decided[0] || dut_slot_events[1] != decided[1]) begin
        $display("ERROR: slot decided with windows_stopped at 0");
        errors++;
      end
      windows_stopped <= 2'b01;
      decide(1'b0);
      idle(600);
      if (dut_slot_events[0] != decided[0] + 1 || dut_slot_events[1] != decided[1]) begin
        $display("ERROR: lte slot not decided alone when lte windows stopped");
        errors++;
      end
      windows_stopped <= 2'b11;
      decide(1'b1);
      idle(600);
      if (dut_slot_events[1] != decided[1] + 1 || dut_slot_events[0] != decided[0] + 1) begin
        $display("ERROR: nr slot not decided once when nr windows stopped");
        errors++;
      end
      windows_stopped <= 2'b00;
      idle(10);
    end

    // windows stop while an lte symbol is open after one has closed in its slot: the slot is
    // decided only after the deadline closes the open symbol
    begin
      int decided [2];
      int opened;
      for (int a = 0; a < 4; a++) begin
        window(1'b0, a, 5, 0, 1'b1, 1 + 2 * a);
      end
      window(1'b0, 0, 5, 1, 1'b1, 1);
      decided = dut_slot_events;
      opened  = open_time[0];
      for (int a = 1; a < 4; a++) begin
        window(1'b0, a, 5, 1, 1'b1, 1 + 2 * a);
      end
      windows_stopped <= 2'b01;
      wait_until(opened + DEADLINE - 200);
      if (dut_slot_events[0] != decided[0]) begin
        $display("ERROR: lte slot decided while a symbol was open");
        errors++;
      end
      wait_until(opened + DEADLINE + 2000);
      expire(int'(cycle));
      decide(1'b0);
      if (dut_slot_events[0] != decided[0] + 1) begin
        $display("ERROR: lte slot not decided after its open symbol closed");
        errors++;
      end
      windows_stopped <= 2'b00;
      idle(10);
    end

    // a link loss discards the open lte symbol, and stopped windows then decide the symbols that closed
    begin
      int decided [2];
      for (int a = 0; a < 4; a++) begin
        window(1'b0, a, 6, 0, 1'b1, 1 + 2 * a);
      end
      for (int a = 0; a < 4; a++) begin
        window(1'b0, a, 6, 1, 1'b1, 1 + 2 * a);
      end
      link_loss();
      idle(2000);
      decided = dut_slot_events;
      windows_stopped <= 2'b01;
      decide(1'b0);
      idle(600);
      if (dut_slot_events[0] != decided[0] + 1) begin
        $display("ERROR: lte slot not decided when windows stopped after a link loss");
        errors++;
      end
      windows_stopped <= 2'b00;
    end

    idle(4000);
    expire(int'(cycle));
    idle(2000);

    // compare
    begin
      int checked;
      int counted;
      checked = 0;
      counted = 0;
      for (int t = 0; t < 2; t++) begin
        for (int w = 0; w < 256; w++) begin
          for (int k = 0; k < 8; k++) begin
            checked++;
            counted += expected_counts[t][w][k] != 0 ? 1 : 0;
            if (dut_counts[t][w][k] != expected_counts[t][w][k]) begin
              if (errors < 20) begin
                $display("ERROR: tech %0d word %0d counter %0d: %0d, expected %0d", t, w, k,
                         dut_counts[t][w][k], expected_counts[t][w][k]);
              end
              errors++;
            end
          end
        end
      end
      $display("counters checked %0d, nonzero %0d", checked, counted);
      if (counted < 500) begin
        $display("ERROR: too few nonzero counters for a meaningful check");
        errors++;
      end
    end
    if (dut_done_events != expected_done_events) begin
      $display("ERROR: %0d symbol_done events, expected %0d", dut_done_events, expected_done_events);
      errors++;
    end
    for (int a = 0; a < 4; a++) begin
      if (dut_done_axc[a] != expected_done_axc[a]) begin
        $display("ERROR: antenna %0d counted in %0d symbols, expected %0d", a, dut_done_axc[a], expected_done_axc[a]);
        errors++;
      end
    end
    for (int t = 0; t < 2; t++) begin
      if (dut_slot_events[t] != expected_slot_events[t]) begin
        $display("ERROR: tech %0d: %0d slot decisions, expected %0d", t, dut_slot_events[t], expected_slot_events[t]);
        errors++;
      end
    end
    $display("symbols %0d, slot decisions lte %0d nr %0d, cycles %0d", expected_done_events,
             expected_slot_events[0], expected_slot_events[1], cycle);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("errors %0d", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
