module dss_slice_stop_tb;
  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime CORE_PERIOD = 904.2;
  localparam int      CORE_RESET_CYCLES = 16;
  localparam int      SETTLE_CYCLES = 16;
  localparam int      RANDOM_VECTORS = 20000;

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

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  int         cycle = 0;
  int         errors = 0;
  int         group_vectors = 0;
  int         group_errors = 0;
  int         group_stopped [2] = '{0, 0};
  logic [1:0] expected = 2'b11;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // tracker 2 axc + tech belongs to technology tech
  function automatic logic [1:0] stopped_model(input logic [7:0] locked, input logic [7:0] request,
                                                input logic sched_busy, input logic fft_busy);
    logic [1:0] result;

    for (int tech = 0; tech < 2; tech++) begin
      result[tech] = !sched_busy && !fft_busy;
      for (int axc = 0; axc < 4; axc++)
        if (locked[2 * axc + tech] || request[2 * axc + tech])
          result[tech] = 1'b0;
    end
    return result;
  endfunction

  function automatic void compare(input string when, input logic [7:0] locked, input logic [7:0] request,
                                  input logic sched_busy, input logic fft_busy);
    if (dut.windows_stopped !== expected) begin
      $display("ERROR cycle %0d %s: windows_stopped %b, expected %b (locked %b request %b sched_busy %b fft_busy %b)",
               cycle, when, dut.windows_stopped, expected, locked, request, sched_busy, fft_busy);
      errors++;
      group_errors++;
    end
  endfunction

  // gate inputs forced from the testbench
  // the forces read module variables, because a force from the task's automatic arguments did not
  // reach the slice in Verilator
  logic [7:0] forced_locked;
  logic [7:0] forced_request;
  logic       forced_sched;
  logic       forced_fft;
  logic [7:0] last_locked = '0;
  logic [7:0] last_request = '0;
  logic       last_sched = 1'b0;
  logic       last_fft = 1'b0;

  // one vector a cycle, applied after the falling edge, so the register must still show the last
  // vector's result until the rising edge
  task automatic apply(input logic [7:0] locked, input logic [7:0] request, input logic sched_busy,
                       input logic fft_busy);
    @(negedge core_clk);
    compare("one cycle after its vector", last_locked, last_request, last_sched, last_fft);
    forced_locked = locked;
    forced_request = request;
    forced_sched = sched_busy;
    forced_fft = fft_busy;
    force dut.tracker_locked = forced_locked;
    force dut.win_req = forced_request;
    force dut.sched_busy = forced_sched;
    force dut.fft_busy = forced_fft;
    #1.0;
    compare("before the edge after a new vector", last_locked, last_request, last_sched, last_fft);
    expected = stopped_model(locked, request, sched_busy, fft_busy);
    group_stopped[0] += expected[0];
    group_stopped[1] += expected[1];
    last_locked = locked;
    last_request = request;
    last_sched = sched_busy;
    last_fft = fft_busy;
    group_vectors++;
  endtask

  task automatic close_group(input string name);
    @(negedge core_clk);
    compare("one cycle after its vector", last_locked, last_request, last_sched, last_fft);
    $display("%s: %0d vectors, lte stopped in %0d, nr stopped in %0d, %0d errors", name, group_vectors,
             group_stopped[0], group_stopped[1], group_errors);
    group_vectors = 0;
    group_errors = 0;
    group_stopped = '{0, 0};
  endtask

  // spread four axc bits of one technology over the tracker index
  function automatic logic [7:0] place(input logic [3:0] bits, input int tech);
    logic [7:0] result = '0;

    for (int axc = 0; axc < 4; axc++)
      result[2 * axc + tech] = bits[axc];
    return result;
  endfunction

  function automatic logic [7:0] sparse_bits(input int shift);
    logic [7:0] result = '0;

    for (int i = 0; i < 8; i++)
      result[i] = ($urandom % (1 << shift)) == 0;
    return result;
  endfunction

  initial begin
    logic [17:0] vector;
    logic [9:0]  own;
    logic [7:0]  other;
    logic [7:0]  locked;
    logic [7:0]  request;
    logic        sched_busy;
    logic        fft_busy;
    int          shift;

    // idle slice after reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    for (int i = 0; i < SETTLE_CYCLES; i++) begin
      @(negedge core_clk);
      compare("idle", '0, '0, 1'b0, 1'b0);
      group_vectors++;
    end
    $display("idle slice: %0d cycles, %0d errors", group_vectors, group_errors);
    group_vectors = 0;
    group_errors = 0;

    // each input alone, between vectors with every input at 0
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      vector = 18'(1) << bit_index;
      apply(vector[7:0], vector[15:8], vector[16], vector[17]);
      apply('0, '0, 1'b0, 1'b0);
    end
    close_group("single inputs");

    // every combination of one technology's bits and both busy flags, each followed by a vector with
    // them at 0, the other technology's bits at random
    for (int tech = 0; tech < 2; tech++) begin
      for (int combination = 0; combination < 1024; combination++) begin
        own = 10'(combination);
        locked = place(own[3:0], tech) | place(4'($urandom), 1 - tech);
        request = place(own[7:4], tech) | place(4'($urandom), 1 - tech);
        apply(locked, request, own[8], own[9]);
        apply(place(4'($urandom), 1 - tech), place(4'($urandom), 1 - tech), 1'b0, 1'b0);
      end
      close_group(tech == 0 ? "exhaustive lte" : "exhaustive nr");
    end

    // own inputs idle, every combination of the other technology's bits
    for (int tech = 0; tech < 2; tech++) begin
      for (int combination = 0; combination < 256; combination++) begin
        other = 8'(combination);
        apply(place(other[3:0], 1 - tech), place(other[7:4], 1 - tech), 1'b0, 1'b0);
      end
      close_group(tech == 0 ? "lte under every nr combination" : "nr under every lte combination");
    end

    // random vectors, each with a bit density of 1/2, 1/8 or 1/32
    for (int i = 0; i < RANDOM_VECTORS; i++) begin
      shift = 1 + 2 * ($urandom % 3);
      locked = sparse_bits(shift);
      request = sparse_bits(shift);
      sched_busy = ($urandom % (1 << shift)) == 0;
      fft_busy = ($urandom % (1 << shift)) == 0;
      apply(locked, request, sched_busy, fft_busy);
    end
    close_group("random");

    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
