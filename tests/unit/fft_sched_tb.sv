module fft_sched_tb;

  import dss_pkg::*;

  localparam int AXC_COUNT    = 4;
  localparam int REQUESTERS   = 2 * AXC_COUNT;
  localparam int READ_LATENCY = 3;

  typedef struct {
    int          requester;
    int          start;
    window_tag_t tag;
  } window_t;

  logic                                clk = 1'b0;
  logic                                rst = 1'b1;
  logic                                run = 1'b0;
  logic                                link_drop = 1'b0;
  logic [REQUESTERS-1:0]               req_valid = '0;
  logic [REQUESTERS-1:0][11:0]         req_start = '0;
  logic [REQUESTERS-1:0][3:0]          req_subframe = '0;
  logic [REQUESTERS-1:0][4:0]          req_symbol = '0;
  logic [AXC_COUNT-1:0]                rd_en;
  logic [11:0]                         rd_addr;
  logic [AXC_COUNT-1:0][31:0]          rd_data;
  logic                                out_valid;
  logic [31:0]                         out_data;
  logic                                out_first;
  logic                                out_size;
  window_tag_t                         out_tag;
  logic                                busy;

  logic [31:0]                         buffer [AXC_COUNT][4096];
  logic [AXC_COUNT-1:0][31:0]          read_pipe [READ_LATENCY];
  window_t                             expected [$];
  window_t                             current;
  int                                  errors = 0;
  int                                  windows_seen = 0;
  int                                  position = -1;
  int                                  cycle = 0;
  int                                  first_cycles [$];
  bit                                  dropped = 1'b0;
  logic                                busy_before = 1'b0;

  fft_sched #(
    .AXC_COUNT (AXC_COUNT)
  ) u_dut (
    .clk          (clk),
    .rst          (rst),
    .run          (run),
    .link_drop    (link_drop),
    .req_valid    (req_valid),
    .req_start    (req_start),
    .req_subframe (req_subframe),
    .req_symbol   (req_symbol),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_first    (out_first),
    .out_size     (out_size),
    .out_tag      (out_tag),
    .busy         (busy)
  );

  always #1 clk = ~clk;

  // symbol buffers with the fixed read latency, returning noise when not read
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int a = 0; a < AXC_COUNT; a++) begin
      read_pipe[0][a] <= rd_en[a] ? buffer[a][rd_addr] : $urandom;
    end
    for (int s = 1; s < READ_LATENCY; s++) begin
      read_pipe[s] <= read_pipe[s-1];
    end
  end

  assign rd_data = read_pipe[READ_LATENCY-1];

  function automatic int bit_reverse(int value, int bits);
    int result;
    result = 0;
    for (int i = 0; i < bits; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  function automatic logic [15:0] negate(logic [15:0] value);
    return (value == 16'h8000) ? 16'h7fff : -value;
  endfunction

  function automatic window_t make_window(int requester, int start, int subframe, int symbol);
    window_t window;
    window.requester    = requester;
    window.start        = start;
    window.tag.tech     = 1'(requester % 2);
    window.tag.axc      = 2'(requester / 2);
    window.tag.live     = 1'b1;
    window.tag.subframe = 4'(subframe);
    window.tag.symbol   = 5'(symbol);
    return window;
  endfunction

  // one cycle of requests, optionally with link_drop; windows expected once the requests are taken
  task automatic request(logic [REQUESTERS-1:0] mask, logic expect_served, logic drop = 1'b0);
    window_t taken [$];
    @(negedge clk);
    for (int r = 0; r < REQUESTERS; r++) begin
      if (mask[r]) begin
        int start;
        int subframe;
        int symbol;
        start    = int'($urandom_range(0, 4095));
        subframe = int'($urandom_range(0, 9));
        symbol   = int'($urandom_range(0, 27));
        req_start[r]    = 12'(start);
        req_subframe[r] = 4'(subframe);
        req_symbol[r]   = 5'(symbol);
        taken.push_back(make_window(r, start, subframe, symbol));
      end
    end
    req_valid = mask;
    link_drop = drop;
    @(negedge clk);
    req_valid = '0;
    link_drop = 1'b0;
    if (expect_served) begin
      expected = {expected, taken};
    end
  endtask

  task automatic wait_idle();
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < 20 && waited < 40000) begin
      @(negedge clk);
      quiet = (out_valid || expected.size() != 0 || position >= 0) ? 0 : quiet + 1;
      waited++;
    end
    if (quiet < 20) begin
      errors++;
      $display("ERROR: %0d windows not sent", expected.size());
      expected.delete();
    end
    if (busy) begin
      errors++;
      $display("ERROR: busy with no window queued or read");
    end
  endtask

  // a link loss clears live in the window being read or sent
  always @(posedge clk) begin
    if (link_drop) begin
      dropped = 1'b1;
    end
  end

  // busy from a taken request to the last read of its window
  always @(negedge clk) begin
    if (!rst && expected.size() != 0 && !busy) begin
      errors++;
      $display("ERROR: busy low with %0d windows taken and not sent", expected.size());
    end
    if (!rst && rd_en != '0 && !busy_before) begin
      errors++;
      $display("ERROR: busy low in the cycle before a read");
    end
    busy_before = busy;
  end

  // output check
  always @(negedge clk) begin
    if (dropped) begin
      current.tag.live = 1'b0;
      foreach (expected[w]) begin
        expected[w].tag.live = 1'b0;
      end
      dropped = 1'b0;
    end
    if (!rst && out_valid) begin
      int          points;
      int          sample;
      logic [31:0] value;
      if (out_first) begin
        if (position >= 0) begin
          errors++;
          $display("ERROR: window started before the previous one ended");
        end
        if (expected.size() == 0) begin
          errors++;
          $display("ERROR: unexpected window with tag %h", out_tag);
          current = make_window(0, 0, 0, 0);
        end else begin
          current = expected.pop_front();
        end
        position = 0;
        first_cycles.push_back(cycle);
        if (out_size != (current.tag.tech == TECH_LTE)) begin
          errors++;
          $display("ERROR: window %0d size %0b, expected tag %h", windows_seen, out_size, current.tag);
        end
      end
      if (out_tag != current.tag) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR: window %0d sample %0d tag %h expected %h", windows_seen, position, out_tag, current.tag);
        end
      end
      if (position < 0) begin
        errors++;
        $display("ERROR: sample outside a window");
      end else begin
        points = (current.tag.tech == TECH_LTE) ? 2048 : 1024;
        sample = bit_reverse(position, (points == 2048) ? 11 : 10);
        value  = buffer[current.tag.axc][(current.start + sample) % 4096];
        if (position >= points / 2) begin
          value = {negate(value[31:16]), negate(value[15:0])};
        end
        if (out_data != value) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR: window %0d sample %0d got %h expected %h", windows_seen, position, out_data, value);
          end
        end
        position++;
        if (position == points) begin
          position = -1;
          windows_seen++;
        end
      end
    end else if (!rst && position >= 0) begin
      errors++;
      $display("ERROR: gap inside a window");
      position = -1;
    end
  end

  initial begin
    int gap_before;
    int served;

    for (int a = 0; a < AXC_COUNT; a++) begin
      for (int n = 0; n < 4096; n++) begin
        buffer[a][n] = $urandom;
      end
    end
    buffer[1][100] = 32'h8000_8000;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    run = 1'b1;

    // single windows, one crossing the end of the buffer, one with a full-scale negative sample
    request(8'b0000_0100, 1'b1);
    wait_idle();
    @(negedge clk);
    req_start[3] = 12'd4090;
    req_valid    = 8'b0000_1000;
    @(negedge clk);
    req_valid = '0;
    expected.push_back(make_window(3, 4090, int'(req_subframe[3]), int'(req_symbol[3])));
    wait_idle();
    @(negedge clk);
    req_start[2] = 12'd100 - 12'd1;
    req_valid    = 8'b0000_0100;
    @(negedge clk);
    req_valid = '0;
    expected.push_back(make_window(2, 99, int'(req_subframe[2]), int'(req_symbol[2])));
    wait_idle();

    // all trackers in one cycle are served in index order, back to back
    first_cycles.delete();
    request(8'b1111_1111, 1'b1);
    wait_idle();
    for (int w = 1; w < REQUESTERS; w++) begin
      gap_before = first_cycles[w] - first_cycles[w-1];
      if (gap_before != ((w % 2 == 1) ? 2048 : 1024)) begin
        errors++;
        $display("ERROR: window %0d of the burst starts %0d cycles after the previous one", w, gap_before);
      end
    end

    // later requests wait behind earlier ones whatever their index
    request(8'b1000_0000, 1'b1);
    request(8'b0100_0000, 1'b1);
    request(8'b0000_0011, 1'b1);
    request(8'b0011_0000, 1'b1);
    wait_idle();

    // clearing run finishes the window being read and discards the queue
    request(8'b0000_1010, 1'b0);
    expected.push_back(make_window(1, int'(req_start[1]), int'(req_subframe[1]), int'(req_symbol[1])));
    request(8'b0100_0000, 1'b0);
    repeat (200) @(negedge clk);
    run = 1'b0;
    request(8'b0001_0000, 1'b0);
    repeat (3000) @(negedge clk);
    run = 1'b1;
    request(8'b0000_0001, 1'b1);
    wait_idle();

    // a link loss drops queued windows, the one being read is finished and not live
    request(8'b0000_0110, 1'b0);
    expected.push_back(make_window(1, int'(req_start[1]), int'(req_subframe[1]), int'(req_symbol[1])));
    repeat (500) @(negedge clk);
    request(8'b0000_0000, 1'b0, 1'b1);
    request(8'b0100_0000, 1'b1);
    wait_idle();

    // one to eight losses during an lte read, with requests between them and in each link_drop cycle:
    // only the window being read is sent, not live, and the request after the last loss is served
    for (int losses = 1; losses <= 8; losses++) begin
      int errors_before;
      errors_before = errors;
      request(8'b0000_0001, 1'b1);
      request(8'b0000_0110, 1'b0);
      repeat (100) @(negedge clk);
      for (int loss = 0; loss < losses; loss++) begin
        request(8'(1 << (2 + loss % 6)) | 8'b0000_0010, 1'b0);
        repeat (40) @(negedge clk);
        request(8'(1 << (7 - loss % 6)), 1'b0, 1'b1);
        repeat (100) @(negedge clk);
      end
      request(8'b0010_0001, 1'b1);
      wait_idle();
      if (errors != errors_before) begin
        $display("ERROR: in the run of %0d link losses", losses);
      end
    end

    // a loss from the first read of a window to just after its first output
    for (int delay = 0; delay < 5; delay++) begin
      request(8'b0000_0100, 1'b1);
      do begin
        @(negedge clk);
      end while (rd_en == '0);
      repeat (delay) @(negedge clk);
      link_drop = 1'b1;
      @(negedge clk);
      link_drop = 1'b0;
      wait_idle();
    end

    served = windows_seen;
    repeat (20) @(negedge clk);
    $display("windows %0d", served);
    if (errors == 0 && served == 50) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
