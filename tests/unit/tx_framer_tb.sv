module tx_framer_tb;

  localparam logic [31:0] SYNC         = 32'h1ACF_FC1D;
  localparam int          FRAME_WORDS  = 1518;
  localparam int          FRAME_CYCLES = FRAME_WORDS * 16;
  localparam int          MAP_WORDS    = 182 + 196;

  logic         clk = 1'b0;
  logic         rst;
  logic         ready;
  logic [7:0]   readout_period;
  logic         readout_request;
  logic         slot_done;
  logic         slot_tech;
  logic [3:0]   slot_subframe;
  logic         slot_number;
  logic         symbol_done;
  logic [3:0]   symbol_mask;
  logic         sample_strobe;
  logic [14:0]  sample_index;
  logic         timeline_valid = 1'b1;
  logic         time_strobe;
  logic [31:0]  time_count;
  logic [15:0]  status_word;
  logic         rd_req;
  logic         rd_tech;
  logic [7:0]   rd_addr;
  logic         rd_valid;
  logic [127:0] rd_data;
  logic [1:0]   tx_data;
  logic         tx_fclk;

  always #1 clk = ~clk;

  tx_framer dut (.*);

  int unsigned cycle;
  int          errors;
  bit          timeline_on;
  bit          quiet;
  bit          coincide;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus: a sample every second cycle, timebase, symbol_done pulses
  initial begin
    sample_strobe = 1'b0;
    sample_index  = '0;
    wait (timeline_on);
    // every other subframe has a time_strobe pulse in the cycle that presents sample 0
    forever begin
      for (int index = 0; index < 30720; index++) begin
        @(posedge clk);
        sample_strobe <= 1'b1;
        sample_index  <= 15'(index);
        time_strobe   <= (index == 0 && coincide) || $urandom_range(0, 699) == 0;
        @(posedge clk);
        sample_strobe <= 1'b0;
        time_strobe   <= $urandom_range(0, 699) == 0;
      end
      coincide = !coincide;
    end
  end

  always @(posedge clk) begin
    time_count  <= time_count + 32'd3 + ($urandom_range(0, 99) == 0 ? 32'd1000 : 32'd0);
    if (!quiet) begin
      if (!(sample_index >= 15'd2040 && sample_index <= 15'd2056)) begin
        symbol_done <= $urandom_range(0, 299) == 0;
        symbol_mask <= 4'($urandom_range(1, 15));
      end else begin
        symbol_done <= 1'b0;
      end
    end
  end

  // accumulator stand-in: answers 3 to 5 cycles after the request, rd_data is noise otherwise
  typedef struct {
    int           due;
    logic         tech;
    logic [7:0]   addr;
    logic [127:0] data;
  } response_t;

  response_t responses [$];
  response_t requests [$];

  function automatic logic [127:0] noise();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(posedge clk) begin
    rd_valid <= 1'b0;
    rd_data  <= noise();
    if (!rst && rd_req) begin
      response_t entry;
      entry.due  = int'(cycle) + int'($urandom_range(2, 4));
      entry.tech = rd_tech;
      entry.addr = rd_addr;
      entry.data = noise();
      responses.push_back(entry);
      requests.push_back(entry);
    end
    if (responses.size() != 0 && responses[0].due == int'(cycle)) begin
      rd_valid <= 1'b1;
      rd_data  <= responses[0].data;
      void'(responses.pop_front());
    end
  end

  // reference model of the triggers and header fields, at the sampling edge
  typedef struct {
    int          start;
    logic [31:0] word1;
    logic [31:0] word2;
    logic [15:0] strobes;
    logic [31:0] word4;
  } header_t;

  header_t     expected [$];
  int          busy_until;
  int          period_seen;
  logic [15:0] frame_number;
  logic [15:0] subframes;
  logic [31:0] stamp_time;
  logic [15:0] stamp_strobes;
  logic [15:0] strobes;
  int          counts [4];
  int          frames_expected;

  task automatic start_frame(input int start);
    header_t header;
    header.start   = start;
    header.word1   = {frame_number, subframes};
    header.word2   = stamp_time;
    header.strobes = stamp_strobes;
    header.word4   = {8'(counts[3]), 8'(counts[2]), 8'(counts[1]), 8'(counts[0])};
    expected.push_back(header);
    frames_expected++;
    frame_number = frame_number + 16'd1;
    subframes    = '0;
    counts       = '{0, 0, 0, 0};
    busy_until   = start + FRAME_CYCLES + 1;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      busy_until   = 0;
      period_seen  = -10;
      frame_number = '0;
      subframes    = '0;
      stamp_time   = '0;
      stamp_strobes = '0;
      strobes      = '0;
      counts       = '{0, 0, 0, 0};
    end else begin
      strobes = strobes + 16'(time_strobe);
      if (period_seen == int'(cycle) - 1 && ready && int'(cycle) >= busy_until && readout_period != '0
          && subframes >= 16'(readout_period)) begin
        start_frame(int'(cycle));
      end else if (readout_request && ready && int'(cycle) >= busy_until) begin
        start_frame(int'(cycle));
      end
      if (sample_strobe && sample_index == 15'd0) begin
        stamp_time    = time_count;
        stamp_strobes = strobes;
        if (subframes != 16'hFFFF) begin
          subframes = subframes + 16'd1;
        end
      end
      if (sample_strobe && sample_index == 15'd2048) begin
        period_seen = int'(cycle);
      end
      if (symbol_done) begin
        for (int a = 0; a < 4; a++) begin
          if (symbol_mask[a] && counts[a] < 255) begin
            counts[a]++;
          end
        end
      end
    end
  end

  // status changes only well after word 3 of a frame has gone
  always @(posedge clk) begin
    if (expected.size() != 0 && int'(cycle) == expected[$].start + 1000) begin
      status_word <= 16'($urandom);
    end
  end

  logic [15:0] frame_status [$];

  always @(posedge clk) begin
    if (expected.size() != 0 && int'(cycle) == expected[$].start + 500) begin
      frame_status.push_back(status_word);
    end
  end

  // receiver
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value;
    value = crc;
    for (int i = 31; i >= 0; i--) begin
      value = (value[31] ^ word[i]) ? {value[30:0], 1'b0} ^ 32'h04C1_1DB7 : {value[30:0], 1'b0};
    end
    return value;
  endfunction

  logic [31:0] window;
  logic [31:0] words [FRAME_WORDS];
  bit          receiving;
  int          received_bits;
  int          idle_nonzero;
  int          frames_received;
  int          sync_latency;
  logic        last_fclk;
  int          since_reset;

  task automatic check_frame(input int sync_cycle);
    header_t     header;
    logic [31:0] crc;
    logic [15:0] status;
    if (expected.size() == 0) begin
      $display("ERROR: frame at cycle %0d that the model does not expect", sync_cycle);
      errors++;
      return;
    end
    header = expected.pop_front();
    status = frame_status.pop_front();
    if (sync_latency < 0) begin
      sync_latency = sync_cycle - header.start;
    end else if (sync_cycle - header.start != sync_latency) begin
      $display("ERROR: frame %0d started %0d cycles after its trigger, earlier frames %0d", frames_received,
               sync_cycle - header.start, sync_latency);
      errors++;
    end
    if (words[1] != header.word1 || words[2] != header.word2 || words[3] != {header.strobes, status}
        || words[4] != header.word4) begin
      $display("ERROR: frame %0d header %h %h %h %h, expected %h %h %h %h", frames_received, words[1], words[2],
               words[3], words[4], header.word1, header.word2, {header.strobes, status}, header.word4);
      errors++;
    end
    for (int m = 0; m < MAP_WORDS; m++) begin
      response_t request;
      logic      tech;
      int        addr;
      tech = m >= 182;
      addr = tech ? m - 182 : m;
      if (requests.size() == 0) begin
        $display("ERROR: frame %0d: map word %0d never requested", frames_received, m);
        errors++;
        break;
      end
      request = requests.pop_front();
      if (request.tech != tech || int'(request.addr) != addr) begin
        $display("ERROR: frame %0d: request %0d for map %0d word %0d", frames_received, m, request.tech, request.addr);
        errors++;
      end
      for (int q = 0; q < 4; q++) begin
        if (words[5 + 4 * m + q] != request.data[127 - 32 * q -: 32]) begin
          $display("ERROR: frame %0d word %0d is %h, expected %h", frames_received, 5 + 4 * m + q,
                   words[5 + 4 * m + q], request.data[127 - 32 * q -: 32]);
          errors++;
        end
      end
    end
    crc = '1;
    for (int w = 1; w < FRAME_WORDS - 1; w++) begin
      crc = crc_word(crc, words[w]);
    end
    if (words[FRAME_WORDS - 1] != crc) begin
      $display("ERROR: frame %0d crc %h, expected %h", frames_received, words[FRAME_WORDS - 1], crc);
      errors++;
    end
    frames_received++;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      window        <= '0;
      receiving     = 1'b0;
      received_bits = 0;
      idle_nonzero  = -1;
      last_fclk     = tx_fclk;
      since_reset   = 0;
    end else begin
      logic [31:0] next_window;
      since_reset++;
      if (since_reset > 2 && tx_fclk == last_fclk) begin
        $display("ERROR: tx_fclk did not toggle at cycle %0d", cycle);
        errors++;
      end
      last_fclk   = tx_fclk;
      next_window = {window[29:0], tx_data};
      window <= next_window;
      if (receiving) begin
        received_bits += 2;
        if (received_bits % 32 == 0) begin
          words[received_bits / 32] = next_window;
        end
        if (received_bits == 32 * (FRAME_WORDS - 1)) begin
          receiving = 1'b0;
          check_frame(int'(cycle) - 16 * (FRAME_WORDS - 1));
        end
      end else begin
        if (tx_data != 2'b00 && idle_nonzero < 0) begin
          idle_nonzero = int'(cycle);
        end
        if (next_window == SYNC) begin
          if (idle_nonzero < int'(cycle) - 15) begin
            $display("ERROR: lanes not idle before the frame at cycle %0d", cycle);
            errors++;
          end
          receiving     = 1'b1;
          received_bits = 0;
          words[0]      = next_window;
          idle_nonzero  = -1;
        end else if (idle_nonzero >= 0 && int'(cycle) - idle_nonzero > 16) begin
          $display("ERROR: lanes not 0 between frames at cycle %0d", idle_nonzero);
          errors++;
          idle_nonzero = -1;
        end
      end
    end
  end

  task automatic command();
    @(posedge clk);
    readout_request <= 1'b1;
    @(posedge clk);
    readout_request <= 1'b0;
  endtask

  task automatic wait_sample(input int index);
    while (!(sample_strobe && sample_index == 15'(index))) begin
      @(posedge clk);
    end
  endtask

  initial begin
    errors          = 0;
    sync_latency    = -1;
    frames_expected = 0;
    frames_received = 0;
    timeline_on     = 1'b0;
    quiet           = 1'b0;
    rst             = 1'b1;
    ready           = 1'b0;
    readout_period  = 8'd1;
    readout_request = 1'b0;
    slot_done       = 1'b0;
    slot_tech       = 1'b0;
    slot_subframe   = '0;
    slot_number     = 1'b0;
    symbol_done     = 1'b0;
    symbol_mask     = '0;
    time_strobe     = 1'b0;
    time_count      = 32'h1234_5678;
    status_word     = 16'hA5A5;
    rd_valid        = 1'b0;
    rd_data         = '0;
    repeat (8) @(posedge clk);
    rst <= 1'b0;

    // a command before the sweep ends is ignored
    repeat (50) @(posedge clk);
    command();
    repeat (250) @(posedge clk);
    ready <= 1'b1;
    repeat (100) @(posedge clk);
    timeline_on = 1'b1;

    // one frame a subframe at sample 2,048
    repeat (2) begin
      wait_sample(0);
      wait_sample(30000);
    end

    // every second subframe
    readout_period <= 8'd2;
    repeat (4) begin
      wait_sample(0);
      wait_sample(30000);
    end

    // commands only, one of them during a frame, and symbol counts that saturate
    readout_period <= 8'd0;
    wait_sample(10000);
    command();
    repeat (5000) @(posedge clk);
    command();
    repeat (FRAME_CYCLES) @(posedge clk);
    quiet = 1'b1;
    repeat (300) begin
      symbol_done <= 1'b1;
      symbol_mask <= 4'b0101;
      @(posedge clk);
      symbol_done <= 1'b0;
      repeat (3) @(posedge clk);
    end
    quiet = 1'b0;
    wait_sample(20000);
    command();
    repeat (FRAME_CYCLES + 200) @(posedge clk);

    if (frames_received != frames_expected || frames_expected != 6) begin
      $display("ERROR: %0d frames received, %0d expected by the model, 6 planned", frames_received, frames_expected);
      errors++;
    end
    $display("frames %0d, trigger to sync word %0d cycles", frames_received, sync_latency);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("errors %0d", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
