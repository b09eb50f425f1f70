module ctrl_decode_tb #(
  parameter int AXC_COUNT = 4
);
  timeunit 1ps;
  timeprecision 1ps;

  import dss_pkg::*;

  localparam int TRACKERS = 2 * AXC_COUNT;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 in_valid = 1'b0;
  logic [31:0]          in_ctrl = SYNC_WORD;
  logic                 link_up = 1'b1;
  logic                 link_lost = 1'b0;
  logic                 sample_strobe;
  logic [11:0]          sample_addr;
  logic [14:0]          sample_index;
  logic [3:0]           subframe_number;
  logic                 timeline_valid;
  logic                 link_drop;
  logic                 run;
  logic [3:0]           axc_enable;
  logic [8:0]           lte_cell_id;
  logic [9:0]           nr_cell_id;
  logic [15:0]          energy_threshold;
  logic [15:0]          corr_threshold;
  logic [15:0]          track_threshold;
  logic [7:0]           readout_period;
  logic                 readout_request;
  logic [2:0]           table_we;
  logic [7:0]           table_addr;
  logic [31:0]          table_wdata;
  logic [TRACKERS-1:0]  tracker_locked = '0;
  logic [AXC_COUNT-1:0] ecc_error = '0;
  logic [AXC_COUNT-1:0] ecc_corrected = '0;
  logic [1:0]           clear_reports = '0;
  logic [1:0]           clear_pulse = '0;
  logic                 engine_ready = 1'b0;
  logic                 fft_busy = 1'b0;
  logic                 status_link_up;
  logic                 status_ready;
  logic                 status_running;
  logic [2:0]           status_table_valid;
  logic [3:0]           status_lte_locked;
  logic [3:0]           status_nr_locked;
  logic                 status_packet_error;
  logic                 status_ecc_error;
  logic                 status_ecc_corrected;

  ctrl_decode #(
    .AXC_COUNT (AXC_COUNT)
  ) dut (
    .clk                 (clk),
    .rst                 (rst),
    .in_valid            (in_valid),
    .in_ctrl             (in_ctrl),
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
    .ecc_error           (ecc_error | AXC_COUNT'(clear_pulse[0])),
    .ecc_corrected       (ecc_corrected | AXC_COUNT'(clear_pulse[1])),
    .engine_ready        (engine_ready),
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

  always #452 clk = ~clk;

  int          errors = 0;
  int          gap = 36;
  logic [15:0] expected_register [7];
  logic [2:0]  expected_valid;
  logic        expected_error;
  logic [31:0] table_contents [3][256];
  int          table_writes [3];
  int          requests = 0;
  logic [31:0] loaded [256];
  logic        link_lost_before = 1'b0;

  task automatic fail(string message);
    $display("ERROR %s at %0t", message, $realtime);
    errors++;
  endtask

  // ecc reports timed to the cycle in which a clear command takes effect
  always @(negedge clk) begin
    clear_pulse = '0;
    if (clear_reports != '0 && dut.clear_flags) begin
      clear_pulse   = clear_reports;
      clear_reports = '0;
    end
  end

  // monitors
  always @(posedge clk) begin
    link_lost_before <= !rst && link_lost;
  end

  always @(negedge clk) begin
    if (link_drop !== link_lost_before) begin
      fail($sformatf("link_drop %b one cycle after link_lost %b", link_drop, link_lost_before));
    end
    if (!rst && table_we != '0) begin
      if (!$onehot(table_we)) begin
        fail("table_we not one-hot");
      end
      for (int t = 0; t < 3; t++) begin
        if (table_we[t]) begin
          table_contents[t][table_addr] = table_wdata;
          table_writes[t]++;
        end
      end
    end
    if (!rst && readout_request) begin
      requests++;
    end
  end

  function automatic logic [15:0] crc16(logic [15:0] words [$]);
    logic [15:0] crc;
    logic [15:0] word;
    crc = 16'hFFFF;
    foreach (words[k]) begin
      word = words[k];
      for (int i = 15; i >= 0; i--) begin
        if (crc[15] ^ word[i]) begin
          crc = {crc[14:0], 1'b0} ^ 16'h1021;
        end else begin
          crc = {crc[14:0], 1'b0};
        end
      end
    end
    return crc;
  endfunction

  // one control word a sample period
  task automatic send_word(logic [31:0] value);
    repeat (gap - 1) @(negedge clk);
    in_ctrl  = value;
    in_valid = 1'b1;
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic send_halfword(logic [15:0] value, logic start);
    send_word({5'b00000, 1'b1, start, 9'h000, value});
  endtask

  // sends halfwords 0 to count-1 of a packet, then its crc unless cut short
  task automatic send_packet(logic [15:0] words [$], int count, logic corrupt);
    logic [15:0] crc;
    crc = crc16(words);
    for (int k = 0; k < count && k < words.size(); k++) begin
      send_halfword(words[k], k == 0);
    end
    if (count >= words.size()) begin
      send_halfword(corrupt ? crc ^ 16'h0400 : crc, 1'b0);
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic write_register(logic [15:0] address, logic [15:0] value, logic corrupt);
    send_packet('{16'h1000, 16'd2, address, value}, 4, corrupt);
  endtask

  task automatic command(logic [15:0] code);
    send_packet('{16'h3000, 16'd1, code}, 3, 1'b0);
  endtask

  task automatic load_table(int target, int cut, logic corrupt);
    logic [15:0] words [$];
    words = '{16'h2000 | 16'(target << 8), 16'd512};
    for (int w = 0; w < 256; w++) begin
      loaded[w] = $urandom;
      words.push_back(loaded[w][31:16]);
      words.push_back(loaded[w][15:0]);
    end
    table_writes[target] = 0;
    send_packet(words, cut, corrupt);
  endtask

  task automatic check_state(string step);
    if (run !== expected_register[0][0] || axc_enable !== expected_register[0][7:4]
        || lte_cell_id !== expected_register[1][8:0] || nr_cell_id !== expected_register[2][9:0]
        || energy_threshold !== expected_register[3] || corr_threshold !== expected_register[4]
        || track_threshold !== expected_register[5] || readout_period !== expected_register[6][7:0]) begin
      fail({step, ": registers differ"});
    end
    if (status_table_valid !== expected_valid) begin
      fail($sformatf("%s: table flags %b expected %b", step, status_table_valid, expected_valid));
    end
    if (status_packet_error !== expected_error) begin
      fail($sformatf("%s: packet error %b expected %b", step, status_packet_error, expected_error));
    end
    if (status_running !== expected_register[0][0]) begin
      fail({step, ": status_running"});
    end
  endtask

  task automatic clear_errors();
    command(16'd2);
    expected_error = 1'b0;
  endtask

  task automatic reset_model();
    expected_register = '{16'h00F0, 16'h0000, 16'h0000, 16'h0100, 16'h0100, 16'h0100, 16'h0001};
    expected_valid    = '0;
    expected_error    = 1'b0;
  endtask

  task automatic check_timeline(int index, int subframe, string step);
    @(posedge sample_strobe);
    @(negedge clk);
    if (!timeline_valid || sample_index !== 15'(index) || subframe_number !== 4'(subframe)) begin
      fail($sformatf("%s: timeline %b %0d/%0d expected %0d/%0d", step, timeline_valid,
                     subframe_number, sample_index, subframe, index));
    end
  endtask

  initial begin
    logic [11:0] address_before;
    int          strobes;

    reset_model();
    repeat (20) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    check_state("reset values");
    if (status_link_up !== 1'b1 || status_ready !== 1'b0 || timeline_valid !== 1'b0
        || link_drop !== 1'b0 || status_ecc_error !== 1'b0 || status_ecc_corrected !== 1'b0) begin
      fail("reset status");
    end

    // sample strobe and address
    address_before = sample_addr;
    send_word(SYNC_WORD);
    if (!sample_strobe || sample_addr !== address_before + 12'd1) begin
      fail("strobe one cycle after in_valid with the next address");
    end
    @(negedge clk);
    if (sample_strobe) begin
      fail("strobe longer than a cycle");
    end
    if (timeline_valid) begin
      fail("timeline valid without a marker");
    end

    // timeline from a marker, subframe steps and wrap
    gap = 2;
    fork
      send_word({1'b1, 4'd8, 27'd0});
      check_timeline(0, 8, "marker");
    join
    strobes = 1;
    while (strobes < 2 * SAMPLES_PER_SUBFRAME + 5) begin
      send_word(SYNC_WORD);
      strobes++;
      @(negedge clk);
      if (sample_index !== 15'((strobes - 1) % SAMPLES_PER_SUBFRAME)
          || subframe_number !== 4'((8 + (strobes - 1) / SAMPLES_PER_SUBFRAME) % 10)) begin
        fail($sformatf("count %0d/%0d after %0d samples", subframe_number, sample_index, strobes));
        break;
      end
    end

    // marker elsewhere restarts, marker out of range is ignored
    fork
      send_word({1'b1, 4'd2, 27'd0});
      check_timeline(0, 2, "restart");
    join
    fork
      send_word({1'b1, 4'd12, 27'd0});
      check_timeline(1, 2, "out-of-range marker");
    join

    // link loss
    @(negedge clk);
    link_lost = 1'b1;
    link_up   = 1'b0;
    @(negedge clk);
    link_lost = 1'b0;
    if (link_drop !== 1'b1 || timeline_valid) begin
      fail("link_drop not in the first cycle without a timeline");
    end
    @(negedge clk);
    if (timeline_valid || link_drop || status_link_up) begin
      fail("link loss");
    end
    link_up = 1'b1;
    send_word(SYNC_WORD);
    if (timeline_valid) begin
      fail("timeline valid before a marker");
    end
    fork
      send_word({1'b1, 4'd5, 27'd0});
      check_timeline(0, 5, "marker after link loss");
    join
    gap = 36;

    // register writes
    for (int address = 1; address < 7; address++) begin
      logic [15:0] value;
      value = 16'($urandom);
      write_register(16'(address), value, 1'b0);
      expected_register[address] = value;
      check_state($sformatf("write register %0d", address));
    end
    write_register(16'h0000, 16'h00A0, 1'b0);
    expected_register[0] = 16'h00A0;
    check_state("write control");

    // bad crc, clear command
    write_register(16'h0003, 16'h5555, 1'b1);
    expected_error = 1'b1;
    check_state("bad crc");
    clear_errors();
    check_state("clear command");

    // aborted by a new start, by a link loss
    send_packet('{16'h1000, 16'd2, 16'h0004, 16'h7777}, 3, 1'b0);
    write_register(16'h0005, 16'h0042, 1'b0);
    expected_error       = 1'b1;
    expected_register[5] = 16'h0042;
    check_state("abort by start");
    clear_errors();
    send_packet('{16'h1000, 16'd2, 16'h0004, 16'h7777}, 3, 1'b0);
    link_lost = 1'b1;
    @(negedge clk);
    link_lost = 1'b0;
    send_halfword(16'h7777, 1'b0);
    send_halfword(crc16('{16'h1000, 16'd2, 16'h0004, 16'h7777}), 1'b0);
    repeat (4) @(negedge clk);
    expected_error = 1'b1;
    check_state("abort by link loss");
    clear_errors();

    // halfwords outside a packet are ignored
    send_halfword(16'h1234, 1'b0);
    repeat (4) @(negedge clk);
    check_state("stray halfword");

    // malformed and unknown packets
    send_packet('{16'h4000, 16'd1, 16'h0001}, 3, 1'b0);
    expected_error = 1'b1;
    check_state("unknown type");
    clear_errors();
    send_packet('{16'h1100, 16'd2, 16'h0003, 16'h0001}, 4, 1'b0);
    expected_error = 1'b1;
    check_state("unknown register target");
    clear_errors();
    send_packet('{16'h1001, 16'd2, 16'h0003, 16'h0001}, 4, 1'b0);
    expected_error = 1'b1;
    check_state("header low bits set");
    clear_errors();
    send_packet('{16'h1000, 16'd3, 16'h0003, 16'h0001, 16'h0001}, 5, 1'b0);
    expected_error = 1'b1;
    check_state("wrong length");
    clear_errors();
    write_register(16'h0007, 16'h0001, 1'b0);
    expected_error = 1'b1;
    check_state("unknown register");
    clear_errors();
    write_register(16'h0103, 16'h0001, 1'b0);
    expected_error = 1'b1;
    check_state("register address above 0xff");
    clear_errors();
    command(16'd3);
    expected_error = 1'b1;
    check_state("unknown command");
    clear_errors();
    send_packet('{16'h2300, 16'd512}, 2, 1'b0);
    expected_error = 1'b1;
    check_state("unknown table");
    clear_errors();

    // run refused while a table is invalid
    write_register(16'h0000, 16'h0031, 1'b0);
    expected_error = 1'b1;
    check_state("run with invalid tables");
    clear_errors();

    // table loads
    for (int target = 0; target < 3; target++) begin
      load_table(target, 514, 1'b0);
      expected_valid[target] = 1'b1;
      check_state($sformatf("load table %0d", target));
      if (table_writes[target] != 256) begin
        fail($sformatf("table %0d took %0d writes", target, table_writes[target]));
      end
      for (int w = 0; w < 256; w++) begin
        if (table_contents[target][w] !== loaded[w]) begin
          fail($sformatf("table %0d entry %0d", target, w));
          break;
        end
      end
    end

    // running
    write_register(16'h0000, 16'h00F1, 1'b0);
    expected_register[0] = 16'h00F1;
    check_state("run");
    write_register(16'h0003, 16'h0999, 1'b0);
    expected_error = 1'b1;
    check_state("write refused while running");
    clear_errors();
    write_register(16'h0000, 16'h0051, 1'b0);
    expected_register[0] = 16'h0051;
    check_state("axc enable while running");
    load_table(1, 514, 1'b0);
    expected_error = 1'b1;
    check_state("load refused while running");
    if (table_writes[1] != 0) begin
      fail("refused load wrote the table");
    end
    clear_errors();
    write_register(16'h0000, 16'h00F0, 1'b0);
    expected_register[0] = 16'h00F0;
    check_state("stop");

    // load refused while the transform is busy
    fft_busy = 1'b1;
    load_table(0, 514, 1'b0);
    fft_busy = 1'b0;
    expected_error = 1'b1;
    check_state("load refused while busy");
    clear_errors();

    // failed and aborted loads leave the flag cleared
    load_table(2, 514, 1'b1);
    expected_valid[2] = 1'b0;
    expected_error    = 1'b1;
    check_state("load with bad crc");
    clear_errors();
    load_table(2, 100, 1'b0);
    write_register(16'h0001, 16'h01F7, 1'b0);
    expected_register[1] = 16'h01F7;
    expected_error       = 1'b1;
    check_state("load aborted by a start");
    clear_errors();
    load_table(1, 300, 1'b0);
    link_lost = 1'b1;
    @(negedge clk);
    link_lost = 1'b0;
    repeat (4) @(negedge clk);
    expected_valid[1] = 1'b0;
    expected_error    = 1'b1;
    check_state("load aborted by a link loss");
    clear_errors();
    load_table(2, 514, 1'b0);
    expected_valid[2] = 1'b1;
    check_state("reload");
    write_register(16'h0000, 16'h00F1, 1'b0);
    expected_error = 1'b1;
    check_state("run after a failed reload");
    clear_errors();

    // send command
    requests = 0;
    command(16'd1);
    if (requests != 1) begin
      fail($sformatf("send command gave %0d request cycles", requests));
    end

    // ecc flags, each on its own, from any axc
    @(negedge clk);
    ecc_error[AXC_COUNT - 1] = 1'b1;
    @(negedge clk);
    ecc_error = '0;
    @(negedge clk);
    if (status_ecc_error !== 1'b1 || status_ecc_corrected !== 1'b0) begin
      fail("ecc error flag not set alone");
    end
    clear_errors();
    if (status_ecc_error !== 1'b0) begin
      fail("ecc error flag not cleared");
    end
    for (int axc = 0; axc < AXC_COUNT; axc++) begin
      ecc_corrected[axc] = 1'b1;
      @(negedge clk);
      ecc_corrected = '0;
      @(negedge clk);
      if (status_ecc_corrected !== 1'b1 || status_ecc_error !== 1'b0) begin
        fail($sformatf("corrected flag not set alone from axc %0d", axc));
      end
      clear_errors();
      if (status_ecc_corrected !== 1'b0) begin
        fail($sformatf("corrected flag from axc %0d not cleared", axc));
      end
    end

    // a report in the cycle of the clear wins over it
    ecc_error[0] = 1'b1;
    @(negedge clk);
    ecc_error = '0;
    clear_reports = 2'b10;
    clear_errors();
    @(negedge clk);
    if (clear_reports != '0 || status_ecc_error !== 1'b0 || status_ecc_corrected !== 1'b1) begin
      fail("corrected report lost to a clear in the same cycle");
    end
    clear_reports = 2'b01;
    clear_errors();
    @(negedge clk);
    if (clear_reports != '0 || status_ecc_error !== 1'b1 || status_ecc_corrected !== 1'b0) begin
      fail("error report lost to a clear in the same cycle");
    end
    clear_errors();

    // status mapping
    for (int pattern = 0; pattern < 4; pattern++) begin
      tracker_locked = TRACKERS'($urandom);
      engine_ready   = pattern[0];
      link_up        = pattern[1];
      repeat (2) @(negedge clk);
      for (int axc = 0; axc < 4; axc++) begin
        if (status_lte_locked[axc] !== (axc < AXC_COUNT ? tracker_locked[2 * axc] : 1'b0)
            || status_nr_locked[axc] !== (axc < AXC_COUNT ? tracker_locked[2 * axc + 1] : 1'b0)) begin
          fail($sformatf("locked status of axc %0d", axc));
        end
      end
      if (status_ready !== engine_ready || status_link_up !== link_up) begin
        fail("ready or link status");
      end
    end
    link_up = 1'b1;

    // core reset clears flags and registers
    write_register(16'h0006, 16'h0003, 1'b0);
    ecc_error[0]     = 1'b1;
    ecc_corrected[0] = 1'b1;
    @(negedge clk);
    ecc_error     = '0;
    ecc_corrected = '0;
    @(negedge clk);
    if (status_ecc_error !== 1'b1 || status_ecc_corrected !== 1'b1) begin
      fail("ecc flags not both set before the reset");
    end
    rst = 1'b1;
    repeat (16) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    reset_model();
    check_state("after reset");
    if (status_ecc_error !== 1'b0 || status_ecc_corrected !== 1'b0) begin
      fail("ecc flags not cleared by the reset");
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
