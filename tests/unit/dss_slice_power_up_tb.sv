module dss_slice_power_up_tb;
  timeunit 1ps;
  timeprecision 1fs;

  import dss_pkg::*;

  localparam realtime CORE_PERIOD = 904.2;
  localparam realtime RX_PERIOD = 2034.5;
  localparam int      CORE_RESET_CYCLES = 16;
  localparam int      RX_RESET_CYCLES = 8;
  localparam int      LEAD_WORDS = 2;
  localparam int      LINK_LIMIT = 64;
  localparam int      COMMAND_LIMIT = 64;
  localparam int      TABLE_LIMIT = 64;
  localparam int      TAIL_CYCLES = 200;
  localparam real     PI = 3.14159265358979;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        rx_fclk = 1'b0;
  logic        rx_rst_n = 1'b1;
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
  logic        status_ecc_corrected;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dss_slice dut (.*);

  logic [31:0] control_queue [$];
  logic [15:0] payload [$];
  int          cycle = 0;
  int          errors = 0;
  bit          released = 1'b0;
  bit          rx_started = 1'b0;
  bit          link_seen = 1'b0;
  int          link_cycle = -1;
  int          ready_cycle = -1;
  int          sync_end_cycle = -1;
  int          command_end_cycle = -1;
  int          table_start_cycle = -1;
  int          table_end_cycle = -1;
  int          table_valid_cycle = -1;
  int          frame_cycle = -1;
  int          words_sent = 0;
  realtime     start_delay = 0.0;
  logic [31:0] hunt = '0;
  logic [31:0] shift = '0;
  int          pairs = 0;
  int          frame_words = 0;
  logic [31:0] frame_head [4] = '{default: '0};
  logic [2:0]  flags_reported = '0;
  bit          others_reported = 1'b0;
  bit          link_reported = 1'b0;
  bit          table_reported = 1'b0;

  function automatic logic [15:0] crc16_halfword(input logic [15:0] crc, input logic [15:0] data);
    for (int i = 15; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0);
    return crc;
  endfunction

  task automatic queue_packet(input logic [15:0] header);
    logic [15:0] words [$];
    logic [15:0] crc = 16'hFFFF;

    words.push_back(header);
    words.push_back(16'(payload.size()));
    foreach (payload[i])
      words.push_back(payload[i]);
    foreach (words[i])
      crc = crc16_halfword(crc, words[i]);
    words.push_back(crc);
    foreach (words[i])
      control_queue.push_back({5'b0, 1'b1, i == 0, 9'b0, words[i]});
    payload.delete();
  endtask

  function automatic void fail(input string message);
    $display("ERROR %s at cycle %0d", message, cycle);
    errors++;
  endfunction

  // core clock at a random phase
  initial begin
    #(real'($urandom % 904));
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    time_count <= time_count + 1;
  end

  // lanes, a bit on every rx_fclk edge from its start, each bit centred on its edge
  // zero control words lead until the slice is ready, so that the receiver's first match is the sync
  // word that the command follows and a first word dropped or added shows at the ports
  task automatic send_word(input logic [31:0] control);
    logic [3:0][31:0] data;

    for (int lane = 0; lane < 4; lane++)
      data[lane] = $urandom;
    for (int position = 31; position >= 0; position--) begin
      rx_ctrl = control[position];
      for (int lane = 0; lane < 4; lane++)
        rx_data[lane] = data[lane][position];
      #(RX_PERIOD / 4.0);
      rx_fclk = ~rx_fclk;
      #(RX_PERIOD / 4.0);
    end
    words_sent++;
  endtask

  initial begin
    wait (rx_started);
    while (words_sent < LEAD_WORDS || !status_ready)
      send_word(32'h0);
    send_word(SYNC_WORD);
    sync_end_cycle = cycle;

    payload.push_back(16'd1);
    queue_packet(16'h3000);
    while (control_queue.size() > 0)
      send_word(control_queue.pop_front());
    command_end_cycle = cycle;

    // a table load, sent once status_link_up is seen
    while (!link_seen)
      send_word(SYNC_WORD);
    for (int w = 0; w < 256; w++) begin
      payload.push_back(16'(int'(32767.0 * $cos(2.0 * PI * w / 256.0))));
      payload.push_back(16'(int'(32767.0 * $sin(2.0 * PI * w / 256.0))));
    end
    queue_packet(16'h2000);
    table_start_cycle = cycle;
    while (control_queue.size() > 0)
      send_word(control_queue.pop_front());
    table_end_cycle = cycle;
    forever
      send_word(SYNC_WORD);
  end

  // checks at the ports
  always @(negedge core_clk) begin
    if (released) begin
      // each fault is reported when it first shows
      if (({status_packet_error, status_ecc_error, status_ecc_corrected} & ~flags_reported) != 3'b000) begin
        fail($sformatf("sticky flags packet_error %b ecc_error %b ecc_corrected %b", status_packet_error,
                       status_ecc_error, status_ecc_corrected));
        flags_reported |= {status_packet_error, status_ecc_error, status_ecc_corrected};
      end
      if ({status_running, status_lte_locked, status_nr_locked} != '0 && !others_reported) begin
        fail($sformatf("running %b lte_locked %b nr_locked %b without a run", status_running, status_lte_locked,
                       status_nr_locked));
        others_reported = 1'b1;
      end
      if (!rx_started && status_link_up)
        fail("status_link_up before rx_fclk started");
      if (link_seen && !status_link_up && !link_reported) begin
        fail("status_link_up fell");
        link_reported = 1'b1;
      end
      if (status_link_up && !link_seen) begin
        link_seen = 1'b1;
        link_cycle = cycle;
      end
      if (status_ready && ready_cycle < 0)
        ready_cycle = cycle;
      if (table_valid_cycle < 0 && status_table_valid != 3'b000) begin
        table_valid_cycle = cycle;
        if (status_table_valid != 3'b001 || table_end_cycle < 0)
          fail($sformatf("status_table_valid %b before the load ended", status_table_valid));
      end else if (table_valid_cycle >= 0 && status_table_valid != 3'b001 && !table_reported) begin
        fail($sformatf("status_table_valid %b after the load", status_table_valid));
        table_reported = 1'b1;
      end
      receive_tx();
    end
  end

  task automatic receive_tx();
    if (frame_words >= 4)
      return;
    if (frame_cycle < 0) begin
      hunt = {hunt[29:0], tx_data};
      if (hunt == SYNC_WORD) begin
        frame_cycle = cycle;
        frame_head[0] = SYNC_WORD;
        frame_words = 1;
        pairs = 0;
      end
      return;
    end
    shift = {shift[29:0], tx_data};
    pairs++;
    if (pairs == 16) begin
      frame_head[frame_words] = shift;
      frame_words++;
      pairs = 0;
    end
  endtask

  initial begin
    realtime asserted;

    // both resets at their minimum lengths with rx_fclk stopped
    #1.0;
    asserted = $realtime;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    fork
      #(CORE_RESET_CYCLES * CORE_PERIOD) core_rst_n = 1'b1;
      #(RX_RESET_CYCLES * RX_PERIOD) rx_rst_n = 1'b1;
    join
    released = 1'b1;

    // rx_fclk starts 0.1 ns to 2 us later
    start_delay = real'(100 + $urandom % 1999901);
    #(start_delay);
    rx_started = 1'b1;

    // link, then the command's frame, then the table load
    wait (sync_end_cycle >= 0);
    for (int i = 0; i < LINK_LIMIT && !link_seen; i++)
      @(negedge core_clk);
    if (!link_seen) begin
      fail($sformatf("status_link_up still 0 %0d cycles after the sync word", LINK_LIMIT));
    end else begin
      wait (command_end_cycle >= 0);
      repeat (COMMAND_LIMIT) @(negedge core_clk);
      if (frame_cycle < 0)
        fail($sformatf("no frame %0d cycles after the send command", COMMAND_LIMIT));
      wait (table_end_cycle >= 0);
      repeat (TABLE_LIMIT) @(negedge core_clk);
      if (table_valid_cycle < 0)
        fail($sformatf("status_table_valid %b %0d cycles after the table load", status_table_valid, TABLE_LIMIT));
    end
    repeat (TAIL_CYCLES) @(negedge core_clk);

    if (frame_cycle >= 0 && frame_cycle < command_end_cycle)
      fail($sformatf("a frame began at cycle %0d, before the send command", frame_cycle));
    if (frame_words >= 4) begin
      if (frame_head[1][31:16] != 16'd0)
        fail($sformatf("frame number %0d", frame_head[1][31:16]));
      if (frame_head[3][15:0] != 16'h4000)
        fail($sformatf("frame status word %04h, expected 4000 (link up alone)", frame_head[3][15:0]));
    end

    $display("rx_fclk started %0.1f ns after the resets; ready at cycle %0d, link up at %0d (sync word %0d), frame at %0d (command %0d), table valid at %0d (load %0d to %0d)",
             start_delay / 1000.0, ready_cycle, link_cycle, sync_end_cycle, frame_cycle, command_end_cycle,
             table_valid_cycle, table_start_cycle, table_end_cycle);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
