module occ_accum_tb;

  logic         clk = 1'b0;
  logic         rst;
  logic         inc_valid;
  logic         inc_tech;
  logic [7:0]   inc_addr;
  logic [7:0]   inc_mask;
  logic         rd_req;
  logic         rd_tech;
  logic [7:0]   rd_addr;
  logic         rd_valid;
  logic [127:0] rd_data;
  logic         ready;

  always #1 clk = ~clk;

  occ_accum dut (.*);

  int unsigned cycle;
  int          errors;
  int          reads_checked;
  int          ambiguous_included;
  int          ambiguous_deferred;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // increments not yet seen in a read, in arrival order per word
  typedef struct {
    int         arrival;
    logic [7:0] mask;
  } increment_t;

  increment_t pending [2][256][$];
  int         last_arrival [2];
  int         request_cycle;
  logic       request_tech;
  logic [7:0] request_addr;
  bit         request_open;

  // an increment sampled 4 or more cycles before the read-and-clear is always written before it,
  // one sampled at or after it never, and the one in between may go either way
  function automatic void check_read(input logic tech, input logic [7:0] addr, input logic [127:0] data, input int asked);
    int certain;
    int candidates;
    int sums [8];
    bit matched;
    int chosen;
    certain    = 0;
    candidates = 0;
    foreach (pending[tech][addr][i]) begin
      if (pending[tech][addr][i].arrival <= asked - 4) begin
        certain++;
      end
      if (pending[tech][addr][i].arrival < asked) begin
        candidates++;
      end
    end
    matched = 1'b0;
    chosen  = 0;
    for (int take = certain; take <= candidates && !matched; take++) begin
      bit equal;
      for (int k = 0; k < 8; k++) begin
        sums[k] = 0;
      end
      for (int i = 0; i < take; i++) begin
        for (int k = 0; k < 8; k++) begin
          sums[k] += int'(pending[tech][addr][i].mask[k]);
        end
      end
      equal = 1'b1;
      for (int k = 0; k < 8; k++) begin
        if (int'(data[16 * k +: 16]) != (sums[k] > 65535 ? 65535 : sums[k])) begin
          equal = 1'b0;
        end
      end
      if (equal) begin
        matched = 1'b1;
        chosen  = take;
      end
    end
    if (!matched) begin
      $display("ERROR: map %0d word %0d read %h, increments %0d certain, %0d possible", tech, addr, data, certain, candidates);
      errors++;
      return;
    end
    if (candidates > certain) begin
      if (chosen > certain) begin
        ambiguous_included++;
      end else begin
        ambiguous_deferred++;
      end
    end
    for (int i = 0; i < chosen; i++) begin
      void'(pending[tech][addr].pop_front());
    end
    reads_checked++;
  endfunction

  // monitor at the sampling edge
  always @(posedge clk) begin
    if (!rst && inc_valid) begin
      increment_t entry;
      if (int'(cycle) - last_arrival[inc_tech] < 4) begin
        $display("ERROR: testbench broke the increment spacing");
        errors++;
      end
      last_arrival[inc_tech] = int'(cycle);
      entry.arrival = int'(cycle);
      entry.mask    = inc_mask;
      pending[inc_tech][inc_addr].push_back(entry);
    end
    if (!rst && rd_req) begin
      request_cycle = int'(cycle);
      request_tech  = rd_tech;
      request_addr  = rd_addr;
      request_open  = 1'b1;
    end
    if (!rst && rd_valid) begin
      if (!request_open) begin
        $display("ERROR: rd_valid without a request");
        errors++;
      end else begin
        if (int'(cycle) - request_cycle < 3 || int'(cycle) - request_cycle > 5) begin
          $display("ERROR: read returned after %0d cycles", int'(cycle) - request_cycle);
          errors++;
        end
        check_read(request_tech, request_addr, rd_data, request_cycle);
        request_open = 1'b0;
      end
    end
  end

  // drive
  task automatic increment(input logic tech, input logic [7:0] addr, input logic [7:0] mask);
    @(posedge clk);
    inc_valid <= 1'b1;
    inc_tech  <= tech;
    inc_addr  <= addr;
    inc_mask  <= mask;
    @(posedge clk);
    inc_valid <= 1'b0;
  endtask

  task automatic read_and_clear(input logic tech, input logic [7:0] addr);
    @(posedge clk);
    rd_req  <= 1'b1;
    rd_tech <= tech;
    rd_addr <= addr;
    @(posedge clk);
    rd_req <= 1'b0;
    while (!rd_valid) begin
      @(posedge clk);
    end
  endtask

  task automatic read_everything();
    for (int t = 0; t < 2; t++) begin
      for (int w = 0; w < 256; w++) begin
        read_and_clear(1'(t), 8'(w));
      end
    end
  endtask

  // increments and reads on a few words from two independent processes
  task automatic random_traffic(input int length);
    bit done;
    done = 1'b0;
    fork
      begin
        int gap [2];
        gap = '{0, 0};
        for (int n = 0; n < length; n++) begin
          @(posedge clk);
          inc_valid <= 1'b0;
          for (int t = 0; t < 2; t++) begin
            if (gap[t] > 0) begin
              gap[t]--;
            end
          end
          begin
            int t;
            t = int'($urandom_range(0, 1));
            if (gap[t] == 0 && $urandom_range(0, 2) != 0) begin
              inc_valid <= 1'b1;
              inc_tech  <= 1'(t);
              inc_addr  <= 8'($urandom_range(0, 5));
              inc_mask  <= 8'($urandom_range(1, 255));
              gap[t]    = 4 + int'($urandom_range(0, 3));
            end
          end
        end
        @(posedge clk);
        inc_valid <= 1'b0;
        done = 1'b1;
      end
      begin
        while (!done) begin
          repeat ($urandom_range(0, 10)) @(posedge clk);
          read_and_clear(1'($urandom_range(0, 1)), 8'($urandom_range(0, 5)));
        end
      end
    join
  endtask

  initial begin
    errors        = 0;
    rst           = 1'b1;
    inc_valid     = 1'b0;
    inc_tech      = 1'b0;
    inc_addr      = '0;
    inc_mask      = '0;
    rd_req        = 1'b0;
    rd_tech       = 1'b0;
    rd_addr       = '0;
    request_open  = 1'b0;
    last_arrival  = '{-100, -100};
    repeat (8) @(posedge clk);
    rst <= 1'b0;

    // the sweep clears whatever the maps held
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
    read_everything();

    // a read-and-clear at every offset from an increment of the same word, both maps
    for (int t = 0; t < 2; t++) begin
      for (int offset = -6; offset <= 7; offset++) begin
        fork
          begin
            repeat (offset < 0 ? 0 : offset) @(posedge clk);
            read_and_clear(1'(t), 8'd17);
          end
          begin
            repeat (offset < 0 ? -offset : 0) @(posedge clk);
            increment(1'(t), 8'd17, 8'hA5);
            repeat (3) @(posedge clk);
            increment(1'(t), 8'd17, 8'h0F);
          end
        join
        repeat (10) @(posedge clk);
      end
    end

    // increments to one word every 4 cycles with reads in between, on both maps at once
    fork
      for (int n = 0; n < 200; n++) begin
        increment(1'b0, 8'd3, 8'hFF);
        repeat (2) @(posedge clk);
      end
      for (int n = 0; n < 200; n++) begin
        increment(1'b1, 8'd3, 8'h81);
        repeat (2) @(posedge clk);
      end
      for (int n = 0; n < 40; n++) begin
        repeat ($urandom_range(4, 12)) @(posedge clk);
        read_and_clear(1'(n % 2), 8'd3);
      end
    join

    random_traffic(40000);
    read_everything();

    // saturation
    for (int n = 0; n < 65540; n++) begin
      increment(1'b1, 8'd200, n < 10 ? 8'h09 : 8'h08);
      repeat (2) @(posedge clk);
    end
    repeat (10) @(posedge clk);
    read_and_clear(1'b1, 8'd200);

    read_everything();
    repeat (10) @(posedge clk);
    for (int t = 0; t < 2; t++) begin
      for (int w = 0; w < 256; w++) begin
        if (pending[t][w].size() != 0) begin
          $display("ERROR: map %0d word %0d: %0d increments never read", t, w, pending[t][w].size());
          errors++;
        end
      end
    end
    $display("reads checked %0d, boundary increments sent at once %0d, deferred %0d", reads_checked,
             ambiguous_included, ambiguous_deferred);
    if (ambiguous_included == 0 || ambiguous_deferred == 0) begin
      $display("ERROR: the read-and-clear boundary was not exercised both ways");
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("errors %0d", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
