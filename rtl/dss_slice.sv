module dss_slice
  import dss_pkg::*;
#(
  parameter int AXC_COUNT = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_fclk,
  input  logic        rx_rst_n,
  input  logic [3:0]  rx_data,
  input  logic        rx_ctrl,
  output logic [1:0]  tx_data,
  output logic        tx_fclk,
  input  logic        time_strobe,
  input  logic [31:0] time_count,
  output logic        status_link_up,
  output logic        status_ready,
  output logic        status_running,
  output logic [2:0]  status_table_valid,
  output logic [3:0]  status_lte_locked,
  output logic [3:0]  status_nr_locked,
  output logic        status_packet_error,
  output logic        status_ecc_error,
  output logic        status_ecc_corrected,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int TRACKERS = 2 * AXC_COUNT;

  // clocks
  logic core_clk_int;
  logic rx_clk_int;

  clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clk_int)
  );

  clock_mux u_rx_clock_mux (
    .clk_func (rx_fclk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (rx_clk_int)
  );

  // resets
  logic core_rst;
  logic rx_rst;
  logic rx_rst_in_n;

  assign rx_rst_in_n = rx_rst_n & core_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk_int),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  // the rx side stays in reset for eight edges after rx_fclk starts, so that the crossing clears its
  // write pointer even when both resets were released while rx_fclk was stopped
  reset_sync #(
    .STAGES (8)
  ) u_rx_reset_sync (
    .clk       (rx_clk_int),
    .rst_in_n  (rx_rst_in_n),
    .test_mode (test_mode),
    .rst_out   (rx_rst)
  );

  // lane receiver
  logic             rx_word_valid;
  logic [3:0][31:0] rx_data_word;
  logic [31:0]      rx_ctrl_word;
  logic             rx_aligned;

  lane_rx u_lane_rx (
    .clk        (rx_clk_int),
    .rst        (rx_rst),
    .rx_data    (rx_data),
    .rx_ctrl    (rx_ctrl),
    .word_valid (rx_word_valid),
    .data_word  (rx_data_word),
    .ctrl_word  (rx_ctrl_word),
    .aligned    (rx_aligned)
  );

  // lane crossing
  logic             cdc_valid;
  logic [3:0][38:0] cdc_data;
  logic [31:0]      cdc_ctrl;
  logic             link_up;
  logic             link_lost;

  lane_cdc u_lane_cdc (
    .rx_clk     (rx_clk_int),
    .rx_rst     (rx_rst),
    .wr_valid   (rx_word_valid),
    .wr_data    (rx_data_word),
    .wr_ctrl    (rx_ctrl_word),
    .rx_aligned (rx_aligned),
    .core_clk   (core_clk_int),
    .core_rst   (core_rst),
    .rd_valid   (cdc_valid),
    .rd_data    (cdc_data),
    .rd_ctrl    (cdc_ctrl),
    .link_up    (link_up),
    .link_lost  (link_lost)
  );

  // control decoder and timeline
  logic        sample_strobe;
  logic [11:0] sample_addr;
  logic [14:0] sample_index;
  logic [3:0]  subframe_number;
  logic        timeline_valid;
  logic        link_drop;
  logic        run;
  logic [3:0]  axc_enable;
  logic [8:0]  lte_cell_id;
  logic [9:0]  nr_cell_id;
  logic [15:0] energy_threshold;
  logic [15:0] corr_threshold;
  logic [15:0] track_threshold;
  logic [7:0]  readout_period;
  logic        readout_request;
  logic [2:0]  table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [TRACKERS-1:0] tracker_locked;
  logic [AXC_COUNT-1:0] ecc_error;
  logic [AXC_COUNT-1:0] ecc_corrected;
  logic        classifier_ready;
  logic        fft_busy;
  logic        accum_ready;

  ctrl_decode #(
    .AXC_COUNT (AXC_COUNT)
  ) u_ctrl_decode (
    .clk                 (core_clk_int),
    .rst                 (core_rst),
    .in_valid            (cdc_valid),
    .in_ctrl             (cdc_ctrl),
    .link_up             (link_up),
    .link_lost           (link_lost),
    .sample_strobe       (sample_strobe),
    .sample_addr         (sample_addr),
    .sample_index        (sample_index),
    .subframe_number     (subframe_number),
    .timeline_valid      (timeline_valid),
    .link_drop           (link_drop),
    .run                 (run),
    .axc_enable          (axc_enable),
    .lte_cell_id         (lte_cell_id),
    .nr_cell_id          (nr_cell_id),
    .energy_threshold    (energy_threshold),
    .corr_threshold      (corr_threshold),
    .track_threshold     (track_threshold),
    .readout_period      (readout_period),
    .readout_request     (readout_request),
    .table_we            (table_we),
    .table_addr          (table_addr),
    .table_wdata         (table_wdata),
    .tracker_locked      (tracker_locked),
    .ecc_error           (ecc_error),
    .ecc_corrected       (ecc_corrected),
    .engine_ready        (classifier_ready & accum_ready),
    .fft_busy            (fft_busy),
    .status_link_up      (status_link_up),
    .status_ready        (status_ready),
    .status_running      (status_running),
    .status_table_valid  (status_table_valid),
    .status_lte_locked   (status_lte_locked),
    .status_nr_locked    (status_nr_locked),
    .status_packet_error (status_packet_error),
    .status_ecc_error    (status_ecc_error),
    .status_ecc_corrected (status_ecc_corrected)
  );

  // symbol buffers and prefix trackers
  logic [AXC_COUNT-1:0]        fft_rd_en;
  logic [11:0]                 fft_rd_addr;
  logic [AXC_COUNT-1:0][31:0]  fft_rd_data;
  logic [TRACKERS-1:0]         win_req;
  logic [TRACKERS-1:0][11:0]   win_start;
  logic [TRACKERS-1:0][3:0]    win_subframe;
  logic [TRACKERS-1:0][4:0]    win_symbol;

  for (genvar axc = 0; axc < AXC_COUNT; axc++) begin : g_axc
    logic        new_valid;
    logic [31:0] new_sample;
    logic [1:0]        trk_rd_req;
    logic [1:0][11:0]  trk_rd_addr;
    logic [1:0]        trk_rd_valid;
    logic [1:0][31:0]  trk_rd_data;
    logic              tracking;

    assign tracking = run & axc_enable[axc] & timeline_valid;

    sym_buffer u_sym_buffer (
      .clk          (core_clk_int),
      .rst          (core_rst),
      .wr_valid     (sample_strobe),
      .wr_addr      (sample_addr),
      .wr_data      (cdc_data[axc]),
      .new_valid    (new_valid),
      .new_sample   (new_sample),
      .trk_rd_req   (trk_rd_req),
      .trk_rd_addr  (trk_rd_addr),
      .trk_rd_valid (trk_rd_valid),
      .trk_rd_data  (trk_rd_data),
      .fft_rd_en    (fft_rd_en[axc]),
      .fft_rd_addr  (fft_rd_addr),
      .fft_rd_data  (fft_rd_data[axc]),
      .ecc_error    (ecc_error[axc]),
      .ecc_corrected (ecc_corrected[axc])
    );

    for (genvar tech = 0; tech < 2; tech++) begin : g_tech
      cp_tracker #(
        .TECH (tech)
      ) u_cp_tracker (
        .clk             (core_clk_int),
        .rst             (core_rst),
        .enable          (tracking),
        .sample_strobe   (new_valid),
        .sample_addr     (sample_addr),
        .sample_index    (sample_index),
        .subframe_number (subframe_number),
        .new_sample      (new_sample),
        .rd_req          (trk_rd_req[tech]),
        .rd_addr         (trk_rd_addr[tech]),
        .rd_valid        (trk_rd_valid[tech]),
        .rd_data         (trk_rd_data[tech]),
        .threshold       (track_threshold),
        .win_req         (win_req[2 * axc + tech]),
        .win_start       (win_start[2 * axc + tech]),
        .win_subframe    (win_subframe[2 * axc + tech]),
        .win_symbol      (win_symbol[2 * axc + tech]),
        .locked          (tracker_locked[2 * axc + tech])
      );
    end
  end

  // fft scheduler and engine
  logic        fft_in_valid;
  logic [31:0] fft_in_data;
  logic        fft_in_first;
  logic        fft_in_size;
  window_tag_t fft_in_tag;
  logic        sched_busy;
  logic        fft_out_valid;
  logic [31:0] fft_out_data;
  logic [10:0] fft_out_bin;
  logic        fft_out_first;
  logic        fft_out_last;
  logic        fft_out_size;
  window_tag_t fft_out_tag;

  fft_sched #(
    .AXC_COUNT (AXC_COUNT)
  ) u_fft_sched (
    .clk          (core_clk_int),
    .rst          (core_rst),
    .run          (run),
    .link_drop    (link_drop),
    .req_valid    (win_req),
    .req_start    (win_start),
    .req_subframe (win_subframe),
    .req_symbol   (win_symbol),
    .rd_en        (fft_rd_en),
    .rd_addr      (fft_rd_addr),
    .rd_data      (fft_rd_data),
    .out_valid    (fft_in_valid),
    .out_data     (fft_in_data),
    .out_first    (fft_in_first),
    .out_size     (fft_in_size),
    .out_tag      (fft_in_tag),
    .busy         (sched_busy)
  );

  fft_engine u_fft_engine (
    .clk         (core_clk_int),
    .rst         (core_rst),
    .link_drop   (link_drop),
    .in_valid    (fft_in_valid),
    .in_data     (fft_in_data),
    .in_first    (fft_in_first),
    .in_size     (fft_in_size),
    .in_tag      (fft_in_tag),
    .out_valid   (fft_out_valid),
    .out_data    (fft_out_data),
    .out_bin     (fft_out_bin),
    .out_first   (fft_out_first),
    .out_last    (fft_out_last),
    .out_size    (fft_out_size),
    .out_tag     (fft_out_tag),
    .busy        (fft_busy),
    .table_we    (table_we),
    .table_addr  (table_addr),
    .table_wdata (table_wdata)
  );

  // windows of a technology stop when none of its trackers is locked or requesting and no window
  // is queued, read or transformed, so that the classifier can decide the slot it holds
  logic [1:0] windows_stopped;

  for (genvar tech = 0; tech < 2; tech++) begin : g_stop
    logic [AXC_COUNT-1:0] tech_locked;
    logic [AXC_COUNT-1:0] tech_request;

    for (genvar axc = 0; axc < AXC_COUNT; axc++) begin : g_axc
      assign tech_locked[axc]  = tracker_locked[2 * axc + tech];
      assign tech_request[axc] = win_req[2 * axc + tech];
    end

    always_ff @(posedge core_clk_int) begin
      windows_stopped[tech] <= !(|tech_locked) && !(|tech_request) && !sched_busy && !fft_busy;
    end
  end

  // classifier and accumulator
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
  logic        acc_rd_req;
  logic        acc_rd_tech;
  logic [7:0]  acc_rd_addr;
  logic        acc_rd_valid;
  logic [127:0] acc_rd_data;

  rb_classifier u_rb_classifier (
    .clk              (core_clk_int),
    .rst              (core_rst),
    .link_drop        (link_drop),
    .windows_stopped  (windows_stopped),
    .in_valid         (fft_out_valid),
    .in_data          (fft_out_data),
    .in_bin           (fft_out_bin),
    .in_first         (fft_out_first),
    .in_last          (fft_out_last),
    .in_size          (fft_out_size),
    .in_tag           (fft_out_tag),
    .lte_cell_id      (lte_cell_id),
    .nr_cell_id       (nr_cell_id),
    .energy_threshold (energy_threshold),
    .corr_threshold   (corr_threshold),
    .inc_valid        (inc_valid),
    .inc_tech         (inc_tech),
    .inc_addr         (inc_addr),
    .inc_mask         (inc_mask),
    .slot_done        (slot_done),
    .slot_tech        (slot_tech),
    .slot_subframe    (slot_subframe),
    .slot_number      (slot_number),
    .symbol_done      (symbol_done),
    .symbol_mask      (symbol_mask),
    .ready            (classifier_ready)
  );

  occ_accum u_occ_accum (
    .clk       (core_clk_int),
    .rst       (core_rst),
    .inc_valid (inc_valid),
    .inc_tech  (inc_tech),
    .inc_addr  (inc_addr),
    .inc_mask  (inc_mask),
    .rd_req    (acc_rd_req),
    .rd_tech   (acc_rd_tech),
    .rd_addr   (acc_rd_addr),
    .rd_valid  (acc_rd_valid),
    .rd_data   (acc_rd_data),
    .ready     (accum_ready)
  );

  // tx lanes
  tx_framer u_tx_framer (
    .clk             (core_clk_int),
    .rst             (core_rst),
    .ready           (classifier_ready & accum_ready),
    .readout_period  (readout_period),
    .readout_request (readout_request),
    .slot_done       (slot_done),
    .slot_tech       (slot_tech),
    .slot_subframe   (slot_subframe),
    .slot_number     (slot_number),
    .symbol_done     (symbol_done),
    .symbol_mask     (symbol_mask),
    .sample_strobe   (sample_strobe),
    .sample_index    (sample_index),
    .timeline_valid  (timeline_valid),
    .time_strobe     (time_strobe),
    .time_count      (time_count),
    .status_word     ({status_ecc_corrected, status_link_up, status_running, status_table_valid,
                       status_nr_locked, status_lte_locked,
                       status_packet_error, status_ecc_error}),
    .rd_req          (acc_rd_req),
    .rd_tech         (acc_rd_tech),
    .rd_addr         (acc_rd_addr),
    .rd_valid        (acc_rd_valid),
    .rd_data         (acc_rd_data),
    .tx_data         (tx_data),
    .tx_fclk         (tx_fclk)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
