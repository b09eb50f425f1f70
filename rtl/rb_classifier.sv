module rb_classifier
  import dss_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        link_drop,
  input  logic [1:0]  windows_stopped,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [10:0] in_bin,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_size,
  input  window_tag_t in_tag,
  input  logic [8:0]  lte_cell_id,
  input  logic [9:0]  nr_cell_id,
  input  logic [15:0] energy_threshold,
  input  logic [15:0] corr_threshold,
  output logic        inc_valid,
  output logic        inc_tech,
  output logic [7:0]  inc_addr,
  output logic [7:0]  inc_mask,
  output logic        slot_done,
  output logic        slot_tech,
  output logic [3:0]  slot_subframe,
  output logic        slot_number,
  output logic        symbol_done,
  output logic [3:0]  symbol_mask,
  output logic        ready
);

  localparam logic [26:0] ENERGY_MAX = '1;
  localparam logic [18:0] CORR_MAX   = '1;

  function automatic logic [2:0] modulo_six(input logic [8:0] value);
    logic [3:0] digit_sum;
    logic [2:0] pair_sum;
    logic [1:0] modulo_three;
    // 4 is 1 modulo 3, so the base-4 digits sum to the same residue
    digit_sum    = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]) + 4'(value[8]);
    pair_sum     = 3'(digit_sum[1:0]) + 3'(digit_sum[3:2]);
    modulo_three = pair_sum >= 3'd6 ? 2'(pair_sum - 3'd6) : pair_sum >= 3'd3 ? 2'(pair_sum - 3'd3) : pair_sum[1:0];
    return (modulo_three[0] == value[0]) ? {1'b0, modulo_three} : {1'b0, modulo_three} + 3'd3;
  endfunction

  function automatic logic reference_symbol(input logic tech, input logic [4:0] symbol);
    if (tech) begin
      return symbol == 5'd2 || symbol == 5'd16;
    end else begin
      return symbol == 5'd0 || symbol == 5'd4 || symbol == 5'd7 || symbol == 5'd11;
    end
  endfunction

  // input registers
  logic        a_valid;
  logic [31:0] a_data;
  logic [10:0] a_bin;
  logic        a_first;
  logic        a_last;
  logic        a_size;
  window_tag_t a_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_data  <= in_data;
    a_bin   <= in_bin;
    a_first <= in_first;
    a_last  <= in_last;
    a_size  <= in_size;
    a_tag   <= in_tag;
    if (link_drop) begin
      a_tag.live <= 1'b0;
    end
  end

  // metrics memory sweep after reset
  logic       sweeping;
  logic [7:0] sweep_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping   <= 1'b1;
      sweep_addr <= '0;
      ready      <= 1'b0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'd255) begin
        sweeping <= 1'b0;
        ready    <= 1'b1;
      end
    end
  end

  // window acceptance
  // a window marked by a link loss is dropped, and one under classification is cut off
  logic       window_live;
  logic       a_start;
  logic       a_live;

  assign a_start = a_valid && a_first && a_tag.live && ready && !link_drop;
  assign a_live  = a_valid && a_tag.live && !link_drop && (a_first ? a_start : window_live);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_live <= 1'b0;
    end else begin
      if (link_drop || (a_valid && a_last)) begin
        window_live <= 1'b0;
      end else if (a_start) begin
        window_live <= 1'b1;
      end
    end
  end

  // window parameters
  logic       current_tech;
  logic       current_reference;
  logic [2:0] current_shift;
  logic [2:0] lte_cell_shift;
  logic       current_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      lte_cell_shift <= '0;
    end else begin
      lte_cell_shift <= modulo_six(lte_cell_id);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_tech      <= TECH_LTE;
      current_reference <= 1'b0;
      current_shift     <= '0;
    end else if (a_start) begin
      current_tech      <= a_tag.tech;
      current_reference <= reference_symbol(a_tag.tech, a_tag.symbol);
      if (a_tag.symbol == 5'd4 || a_tag.symbol == 5'd11) begin
        current_shift <= lte_cell_shift >= 3'd3 ? lte_cell_shift - 3'd3 : lte_cell_shift + 3'd3;
      end else begin
        current_shift <= lte_cell_shift;
      end
    end
  end

  // sequence generator
  logic gold_advance;
  logic gold_c_even;
  logic gold_c_odd;
  logic gold_ready;

  gold_sequence u_gold_sequence (
    .clk         (clk),
    .rst         (rst),
    .start       (a_start && reference_symbol(a_tag.tech, a_tag.symbol)),
    .tech        (a_tag.tech),
    .subframe    (a_tag.subframe),
    .symbol      (a_tag.symbol),
    .lte_cell_id (lte_cell_id),
    .nr_cell_id  (nr_cell_id),
    .advance     (gold_advance),
    .c_even      (gold_c_even),
    .c_odd       (gold_c_odd),
    .ready       (gold_ready)
  );

  // bin to subcarrier and rb position
  // lte: bins 424 to 1,023 and 1,025 to 1,624 around dc, nr: bins 206 to 817
  logic       in_band;
  logic       band_start;
  logic [3:0] rb_position;
  logic [3:0] position;
  logic [2:0] position_six;
  logic       element;
  logic       a_band;

  assign in_band      = a_size ? ((a_bin >= 11'd424 && a_bin <= 11'd1023) || (a_bin >= 11'd1025 && a_bin <= 11'd1624))
                               : (a_bin >= 11'd206 && a_bin <= 11'd817);
  assign band_start   = a_size ? a_bin == 11'd424 : a_bin == 11'd206;
  assign position     = band_start ? 4'd0 : rb_position;
  assign position_six = position >= 4'd6 ? 3'(position - 4'd6) : position[2:0];
  assign element      = a_size ? position_six == current_shift : !position[0];
  assign a_band       = a_live && in_band;
  assign gold_advance = a_band && current_reference && element;

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_position <= '0;
    end else if (a_band) begin
      rb_position <= position == 4'd11 ? 4'd0 : position + 4'd1;
    end
  end

  logic               b_valid;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic               b_reference;
  logic               b_c_even;
  logic               b_c_odd;
  logic               b_first;
  logic               b_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_band;
    end
  end

  always_ff @(posedge clk) begin
    b_i         <= a_data[31:16];
    b_q         <= a_data[15:0];
    b_reference <= gold_advance;
    b_c_even    <= gold_c_even;
    b_c_odd     <= gold_c_odd;
    b_first     <= position == 4'd0;
    b_last      <= position == 4'd11;
  end

  // rb energy and correlation
  logic        rb_valid;
  logic [26:0] rb_energy;
  logic [18:0] rb_corr;

  rb_metrics u_rb_metrics (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (b_valid),
    .in_i         (b_i),
    .in_q         (b_q),
    .in_reference (b_reference),
    .in_c_even    (b_c_even),
    .in_c_odd     (b_c_odd),
    .in_rb_first  (b_first),
    .in_rb_last   (b_last),
    .rb_valid     (rb_valid),
    .rb_energy    (rb_energy),
    .rb_corr      (rb_corr)
  );

  // rb ends in step with the metrics stages, to plan the memory port ahead
  logic [4:1] rb_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_end <= '0;
    end else begin
      rb_end <= {rb_end[3:1], b_valid && b_last};
    end
  end

  // thresholds for three antennas, the only count that is not a shift
  logic [17:0] energy_triple;
  logic [17:0] corr_triple;

  always_ff @(posedge clk) begin
    energy_triple <= {2'b0, energy_threshold} + {1'b0, energy_threshold, 1'b0};
    corr_triple   <= {2'b0, corr_threshold} + {1'b0, corr_threshold, 1'b0};
  end

  // per-technology engines
  logic [1:0]       engine_first;
  logic [1:0]       engine_mem_req;
  logic [1:0]       engine_mem_merge;
  logic [1:0][7:0]  engine_mem_addr;
  logic [1:0]       engine_mem_grant;
  logic [1:0]       engine_mem_rvalid;
  logic [1:0][63:0] engine_merge_wdata;
  logic [1:0]       engine_inc_req;
  logic [1:0][7:0]  engine_inc_addr;
  logic [1:0][7:0]  engine_inc_mask;
  logic [1:0]       engine_inc_grant;
  logic [1:0]       engine_done_req;
  logic [1:0][3:0]  engine_done_mask;
  logic [1:0]       engine_done_grant;
  logic [1:0]       engine_slot_req;
  logic [1:0][3:0]  engine_slot_subframe;
  logic [1:0]       engine_slot_number;
  logic [1:0]       engine_slot_grant;
  logic [1:0]       engine_sweep_active;
  logic [1:0][6:0]  engine_swept_count;
  logic [63:0]      rdata_q;

  for (genvar tech = 0; tech < 2; tech++) begin : g_engine
    rb_engine #(
      .TECH (1'(tech))
    ) u_rb_engine (
      .clk              (clk),
      .rst              (rst),
      .window_start     (a_start && a_tag.tech == 1'(tech)),
      .window_subframe  (a_tag.subframe),
      .window_symbol    (a_tag.symbol),
      .window_axc       (a_tag.axc),
      .window_end       (a_live && a_last && a_tag.tech == 1'(tech)),
      .discard          (link_drop),
      .windows_stopped  (windows_stopped[tech]),
      .energy_threshold (energy_threshold),
      .energy_triple    (energy_triple),
      .corr_threshold   (corr_threshold),
      .corr_triple      (corr_triple),
      .first_window     (engine_first[tech]),
      .mem_req          (engine_mem_req[tech]),
      .mem_merge        (engine_mem_merge[tech]),
      .mem_addr         (engine_mem_addr[tech]),
      .mem_grant        (engine_mem_grant[tech]),
      .mem_rvalid       (engine_mem_rvalid[tech]),
      .mem_rdata        (rdata_q),
      .merge_wdata      (engine_merge_wdata[tech]),
      .inc_req          (engine_inc_req[tech]),
      .inc_addr         (engine_inc_addr[tech]),
      .inc_mask         (engine_inc_mask[tech]),
      .inc_grant        (engine_inc_grant[tech]),
      .done_req         (engine_done_req[tech]),
      .done_mask        (engine_done_mask[tech]),
      .done_grant       (engine_done_grant[tech]),
      .slot_req         (engine_slot_req[tech]),
      .slot_subframe    (engine_slot_subframe[tech]),
      .slot_number      (engine_slot_number[tech]),
      .slot_grant       (engine_slot_grant[tech]),
      .sweep_active     (engine_sweep_active[tech]),
      .swept_count      (engine_swept_count[tech])
    );
  end

  assign current_first = engine_first[current_tech];

  // accumulation across antennas
  logic        write_valid;
  logic [26:0] write_energy;
  logic [18:0] write_corr;
  logic [6:0]  stream_rb;
  logic [27:0] energy_sum;
  logic [19:0] corr_sum;

  assign energy_sum = {1'b0, rdata_q[26:0]} + {1'b0, rb_energy};
  assign corr_sum   = {1'b0, rdata_q[45:27]} + {1'b0, rb_corr};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= rb_valid;
    end
  end

  // the first window of a symbol overwrites the sums, so they are never cleared
  always_ff @(posedge clk) begin
    if (rb_valid) begin
      if (current_first) begin
        write_energy <= rb_energy;
        write_corr   <= rb_corr;
      end else begin
        write_energy <= energy_sum[27] ? ENERGY_MAX : energy_sum[26:0];
        write_corr   <= corr_sum[19] ? CORR_MAX : corr_sum[18:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_start) begin
      stream_rb <= '0;
    end else if (write_valid) begin
      stream_rb <= stream_rb + 7'd1;
    end
  end

  // memory port: sweep, then the stream at fixed cycles, then engine reads
  // an engine merge read also takes the port two cycles later for its write
  logic        stream_read;
  logic        stream_ahead;
  logic [1:0]  owner_valid;
  logic [1:0]  owner_merge;
  logic [1:0]  owner_engine;
  logic [7:0]  merge_addr;
  logic [7:0]  owner_addr;
  logic        merge_write;
  logic        port_free;
  logic [1:0]  engine_allowed;
  logic        prefer_nr;
  logic        grant_engine;
  logic        granted_tech;
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;
  logic        read_issued;

  assign stream_read  = rb_end[3] && !current_first;
  assign stream_ahead = (rb_end[1] && !current_first) || rb_end[4];
  assign merge_write  = owner_valid[1] && owner_merge[1];
  assign port_free    = !sweeping && !write_valid && !stream_read && !merge_write;

  for (genvar tech = 0; tech < 2; tech++) begin : g_port
    assign engine_allowed[tech] = engine_mem_req[tech] && port_free && !(engine_mem_merge[tech] && stream_ahead);
  end

  assign granted_tech     = engine_allowed[1] && (!engine_allowed[0] || prefer_nr);
  assign grant_engine     = |engine_allowed;
  assign engine_mem_grant = grant_engine ? (granted_tech ? 2'b10 : 2'b01) : 2'b00;

  always_comb begin
    mem_enable = 1'b1;
    mem_write  = 1'b0;
    mem_addr   = engine_mem_addr[granted_tech];
    mem_wdata  = '0;
    if (sweeping) begin
      mem_write = 1'b1;
      mem_addr  = sweep_addr;
    end else if (write_valid) begin
      mem_write = 1'b1;
      mem_addr  = {current_tech, stream_rb};
      mem_wdata = {18'b0, write_corr, write_energy};
    end else if (stream_read) begin
      mem_addr = {current_tech, stream_rb};
    end else if (merge_write) begin
      mem_write = 1'b1;
      mem_addr  = merge_addr;
      mem_wdata = engine_merge_wdata[owner_engine[1]];
    end else if (!grant_engine) begin
      mem_enable = 1'b0;
    end
  end

  sram_256x64 u_metrics (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .rdata  (mem_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_valid <= '0;
      owner_merge <= '0;
      prefer_nr   <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      owner_valid <= {owner_valid[0], grant_engine};
      owner_merge <= {owner_merge[0], grant_engine && engine_mem_merge[granted_tech]};
      read_issued <= mem_enable && !mem_write;
      if (grant_engine) begin
        prefer_nr <= !granted_tech;
      end
    end
  end

  always_ff @(posedge clk) begin
    owner_engine <= {owner_engine[0], granted_tech};
    owner_addr   <= engine_mem_addr[granted_tech];
    merge_addr   <= owner_addr;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata_q <= mem_rdata;
    end
  end

  assign engine_mem_rvalid = owner_valid[1] ? (owner_engine[1] ? 2'b10 : 2'b01) : 2'b00;

  // outputs, lte first
  assign engine_inc_grant  = engine_inc_req[0] ? 2'b01 : {engine_inc_req[1], 1'b0};
  assign engine_done_grant = engine_done_req[0] ? 2'b01 : {engine_done_req[1], 1'b0};
  assign engine_slot_grant = engine_slot_req[0] ? 2'b01 : {engine_slot_req[1], 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      inc_valid   <= 1'b0;
      symbol_done <= 1'b0;
      slot_done   <= 1'b0;
    end else begin
      inc_valid   <= |engine_inc_req;
      symbol_done <= |engine_done_req;
      slot_done   <= |engine_slot_req;
    end
  end

  always_ff @(posedge clk) begin
    inc_tech      <= !engine_inc_req[0];
    inc_addr      <= engine_inc_req[0] ? engine_inc_addr[0] : engine_inc_addr[1];
    inc_mask      <= engine_inc_req[0] ? engine_inc_mask[0] : engine_inc_mask[1];
    symbol_mask   <= engine_done_req[0] ? engine_done_mask[0] : engine_done_mask[1];
    slot_tech     <= !engine_slot_req[0];
    slot_subframe <= engine_slot_req[0] ? engine_slot_subframe[0] : engine_slot_subframe[1];
    slot_number   <= engine_slot_req[0] ? engine_slot_number[0] : engine_slot_number[1];
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (write_valid && current_first) begin
        assert (!engine_sweep_active[current_tech] || stream_rb < engine_swept_count[current_tech])
          else $error("rb_classifier: first window overwrote rb %0d before its sweep read it", stream_rb);
      end
      if (merge_write) begin
        assert (!write_valid && !stream_read) else $error("rb_classifier: merge write met a stream access");
      end
      if (gold_advance) begin
        assert (gold_ready) else $error("rb_classifier: reference element before the sequence was ready");
      end
      if (a_start) begin
        assert (a_size == (a_tag.tech == TECH_LTE)) else $error("rb_classifier: window size does not match its tag");
      end
    end
  end

endmodule
