module lane_cdc_tb;
  timeunit 1ps;
  timeprecision 1fs;

  import dss_pkg::*;

  localparam realtime RX_PERIOD   = 2034.505;
  localparam realtime BOUND       = 7.25;
  localparam int      LANES       = 5;
  localparam int      MAX_BITS    = 1 << 18;
  localparam int      SWEEP_STEPS = 24;

  localparam int KIND_RX   = 0;
  localparam int KIND_CORE = 1;
  localparam int KIND_BOTH = 2;

  logic             core_clk = 1'b0;
  logic             rx_fclk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             rx_rst_n = 1'b0;
  logic [3:0]       rx_data;
  logic             rx_ctrl;
  logic             core_rst;
  logic             rx_rst;
  logic             word_valid;
  logic [3:0][31:0] data_word;
  logic [31:0]      ctrl_word;
  logic             aligned;
  logic             rd_valid;
  logic [3:0][38:0] rd_data;
  logic [31:0]      rd_ctrl;
  logic             link_up;
  logic             link_lost;
  logic [3:0][31:0] decoded;
  logic [3:0]       uncorrectable;

  // same reset wiring as the slice
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out   (core_rst)
  );

  reset_sync #(
    .STAGES (8)
  ) u_rx_reset_sync (
    .clk       (rx_fclk),
    .rst_in_n  (rx_rst_n & core_rst_n),
    .test_mode (1'b0),
    .rst_out   (rx_rst)
  );

  lane_rx u_lane_rx (
    .clk        (rx_fclk),
    .rst        (rx_rst),
    .rx_data    (rx_data),
    .rx_ctrl    (rx_ctrl),
    .word_valid (word_valid),
    .data_word  (data_word),
    .ctrl_word  (ctrl_word),
    .aligned    (aligned)
  );

  lane_cdc u_lane_cdc (
    .rx_clk     (rx_fclk),
    .rx_rst     (rx_rst),
    .wr_valid   (word_valid),
    .wr_data    (data_word),
    .wr_ctrl    (ctrl_word),
    .rx_aligned (aligned),
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .rd_ctrl    (rd_ctrl),
    .link_up    (link_up),
    .link_lost  (link_lost)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_decode
    secded_decode u_decode (
      .code          (rd_data[lane]),
      .data          (decoded[lane]),
      .uncorrectable (uncorrectable[lane])
    );
  end

  realtime     core_period;
  bit          rx_running = 1'b1;
  logic [LANES-1:0] stream [MAX_BITS];
  realtime     capture_time [MAX_BITS];
  int          pin_bit = -1;
  int          lead_bits;
  event        bit_captured;
  int          errors = 0;
  int          delivered = 0;
  int          links = 0;
  realtime     max_latency = 0.0;
  realtime     previous_delivery;
  int          shortest_interval = 1000;
  int          longest_interval = 0;
  realtime     last_core_edge;
  realtime     rx_release_time = 0.0;
  bit          link_period = 1'b0;
  bit          expect_first = 1'b0;
  int          next_end;
  logic        link_up_previous = 1'b0;
  bit          checking = 1'b0;

  // clocks
  initial begin
    if (!$value$plusargs("core_period=%f", core_period)) begin
      core_period = 896.0 + real'($urandom % 8225) / 1000.0;
    end
    #(real'($urandom % 1000));
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #(real'($urandom % 2000));
    forever begin
      #(RX_PERIOD / 2);
      if (rx_running) begin
        rx_fclk = ~rx_fclk;
      end
    end
  end

  // ddr driver, each bit centred on the edge that captures it
  function automatic logic [31:0] random_ctrl(int word);
    logic [31:0] value;
    value = (word % 4 == 0) ? SYNC_WORD : $urandom;
    if (word % 4 != 0 && value == SYNC_WORD) begin
      value = ~value;
    end
    return value;
  endfunction

  always @(rx_fclk) begin
    int          word;
    logic [31:0] value;
    if (pin_bit >= 0) begin
      capture_time[pin_bit] = $realtime;
      ->bit_captured;
    end
    #(RX_PERIOD / 4);
    pin_bit = pin_bit + 1;
    if (pin_bit < lead_bits) begin
      stream[pin_bit] = LANES'($urandom);
    end else if ((pin_bit - lead_bits) % 32 == 0) begin
      word = (pin_bit - lead_bits) / 32;
      for (int lane = 0; lane < LANES; lane++) begin
        value = (lane == 4) ? random_ctrl(word) : $urandom;
        for (int i = 0; i < 32; i++) begin
          stream[pin_bit + i][lane] = value[31 - i];
        end
      end
    end
    {rx_ctrl, rx_data} = stream[pin_bit];
  end

  function automatic logic [31:0] lane_word(int lane, int last);
    logic [31:0] value;
    for (int i = 0; i < 32; i++) begin
      value[31 - i] = stream[last - 31 + i][lane];
    end
    return value;
  endfunction

  function automatic logic [6:0] check_bits(logic [31:0] data);
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < 32; i++) begin
      if (data[i]) begin
        check = check ^ SECDED_COLUMNS[7 * i +: 7];
      end
    end
    return check;
  endfunction

  // the edge after the rx release searches words ending at or after the release edge
  function automatic int first_word_end();
    for (int last = 31; last <= pin_bit; last++) begin
      if (capture_time[last] >= rx_release_time - 1.0 && lane_word(4, last) == SYNC_WORD) begin
        return last + 32;
      end
    end
    return -1;
  endfunction

  always @(negedge rx_rst) begin
    rx_release_time = $realtime;
  end

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
  end

  // checker
  always @(negedge core_clk) begin
    realtime latency;
    int      interval;

    if (link_up && !link_up_previous) begin
      link_period  = 1'b1;
      expect_first = 1'b1;
      links++;
    end
    if (checking && link_lost !== (!link_up && link_up_previous && !core_rst)) begin
      $display("ERROR link_lost %b with link_up %b after %b at %0t", link_lost, link_up,
               link_up_previous, $realtime);
      errors++;
    end
    link_up_previous = link_up;

    if (checking && (^{rd_valid, link_up, link_lost} === 1'bx)) begin
      $display("ERROR unknown crossing control output at %0t", $realtime);
      errors++;
    end

    // core_rst rises asynchronously, so a word still on rd_valid then is never taken
    if (rd_valid && !core_rst) begin
      if (!link_up) begin
        $display("ERROR word delivered with the link down at %0t", $realtime);
        errors++;
      end
      if (expect_first) begin
        next_end     = first_word_end();
        expect_first = 1'b0;
      end else begin
        interval = int'((last_core_edge - previous_delivery) / core_period);
        if (interval < shortest_interval) begin
          shortest_interval = interval;
        end
        if (interval > longest_interval) begin
          longest_interval = interval;
        end
      end
      previous_delivery = last_core_edge;
      if (next_end < 32 || next_end > pin_bit) begin
        $display("ERROR word delivered with none expected at %0t", $realtime);
        errors++;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (rd_data[lane] !== {check_bits(lane_word(lane, next_end)), lane_word(lane, next_end)}
              || decoded[lane] !== lane_word(lane, next_end) || uncorrectable[lane]) begin
            $display("ERROR lane %0d word %h expected %h at %0t", lane, rd_data[lane],
                     lane_word(lane, next_end), $realtime);
            errors++;
          end
        end
        if (rd_ctrl !== lane_word(4, next_end)) begin
          $display("ERROR ctrl word %h expected %h at %0t", rd_ctrl, lane_word(4, next_end), $realtime);
          errors++;
        end
        latency = last_core_edge - capture_time[next_end];
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (latency > BOUND * core_period) begin
          $display("ERROR latency %0.2f cycles at %0t", latency / core_period, $realtime);
          errors++;
        end
      end
      delivered++;
      next_end = next_end + 32;
    end
  end

  // every word captured long enough before a reset must have been delivered
  task automatic check_nothing_lost();
    int pending;
    if (link_period) begin
      pending = expect_first ? first_word_end() : next_end;
      if (pending >= 32 && pending <= pin_bit && capture_time[pending] + BOUND * core_period < $realtime) begin
        $display("ERROR word ending at bit %0d lost before the reset at %0t", pending, $realtime);
        errors++;
      end
    end
    link_period = 1'b0;
  endtask

  task automatic wait_words(int count);
    int      target;
    realtime deadline;
    target   = delivered + count;
    deadline = $realtime + 16.0 * RX_PERIOD * (count + 8);
    while (delivered < target && $realtime < deadline) begin
      @(negedge core_clk);
    end
    if (delivered < target) begin
      $display("ERROR link did not deliver %0d words by %0t", count, $realtime);
      errors++;
    end
  endtask

  task automatic wait_word_end();
    do begin
      @(bit_captured);
    end while (pin_bit < lead_bits || (pin_bit - lead_bits) % 32 != 31);
  endtask

  task automatic expect_link_down();
    #(5.0 * core_period);
    if (link_up) begin
      $display("ERROR link still up 5 cycles after a reset at %0t", $realtime);
      errors++;
    end
  endtask

  task automatic reset_pulse(int kind, bit minimum);
    realtime rx_length;
    realtime core_length;
    rx_length   = minimum ? 8.0 * RX_PERIOD : 8.0 * RX_PERIOD + real'($urandom % 20000);
    core_length = minimum ? 16.0 * core_period : 16.0 * core_period + real'($urandom % 20000);
    check_nothing_lost();
    case (kind)
      KIND_RX: begin
        rx_rst_n = 1'b0;
        fork
          expect_link_down();
          #(rx_length) rx_rst_n = 1'b1;
        join
      end
      KIND_CORE: begin
        core_rst_n = 1'b0;
        #(core_length) core_rst_n = 1'b1;
      end
      default: begin
        rx_rst_n   = 1'b0;
        core_rst_n = 1'b0;
        fork
          #(rx_length) rx_rst_n = 1'b1;
          #(core_length) core_rst_n = 1'b1;
        join
      end
    endcase
  endtask

  initial begin
    lead_bits = int'($urandom % 32);

    // power-up from a random state, both resets at their minimum length
    // the reset synchronizers take their first clock edge before the reset is seen in simulation
    repeat (3) @(negedge core_clk);
    checking = 1'b1;
    fork
      #(8.0 * RX_PERIOD) rx_rst_n = 1'b1;
      #(16.0 * core_period) core_rst_n = 1'b1;
    join
    wait_words(6);

    // each reset alone and both together, asserted across every cycle of a transfer
    for (int kind = KIND_RX; kind <= KIND_BOTH; kind++) begin
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        wait_word_end();
        #(real'(step) * core_period / 3.0);
        reset_pulse(kind, step % 4 != 3);
        wait_words(3);
      end
    end

    // rx reset released with rx_fclk stopped, the clock stopping after 0 to 9 edges in reset
    for (int edges = -1; edges < 10; edges++) begin
      wait_word_end();
      #(real'($urandom % 4000));
      if (edges < 0) begin
        rx_running = 1'b0;
      end
      check_nothing_lost();
      rx_rst_n = 1'b0;
      fork
        expect_link_down();
        if (edges >= 0) begin
          repeat (edges) @(posedge rx_fclk);
          #(real'($urandom % 2000));
          rx_running = 1'b0;
        end
      join
      #(40000.0) rx_rst_n = 1'b1;
      #(real'(20000 + $urandom % 20000)) rx_running = 1'b1;
      wait_words(3);
    end

    // core reset with rx_fclk stopped
    wait_word_end();
    rx_running = 1'b0;
    reset_pulse(KIND_CORE, 1'b1);
    #(30000.0) rx_running = 1'b1;
    wait_words(3);

    wait_words(4);
    check_nothing_lost();

    $display("core period %0.3f ps, words delivered %0d, link-ups %0d, worst latency %0.2f core cycles",
             core_period, delivered, links, max_latency / core_period);
    $display("word intervals %0d to %0d core cycles", shortest_interval, longest_interval);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
