`timescale 1ps/1ps

module dss_slice_x_tb;

  localparam CORE_HALF = 452;
  localparam RX_HALF = 1017;
  localparam RX_RESET_MINIMUM = 16276;
  localparam CORE_RESET_MINIMUM = 16;
  localparam LONG_RESET = 40;
  localparam START_DELAY = 5000;
  localparam OUTPUTS = 11;
  localparam [31:0] SYNC_WORD = 32'h1ACF_FC1D;

  reg         core_clk = 1'b0;
  reg         rx_fclk = 1'b0;
  reg         core_rst_n = 1'b1;
  reg         rx_rst_n = 1'b1;
  reg  [3:0]  rx_data = 4'b0;
  reg         rx_ctrl = 1'b0;
  reg         time_strobe = 1'b0;
  reg  [31:0] time_count = 32'b0;
  reg         scan_clk = 1'b0;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg  [7:0]  scan_in = 8'b0;
  wire [1:0]  tx_data;
  wire        tx_fclk;
  wire        status_link_up;
  wire        status_ready;
  wire        status_running;
  wire [2:0]  status_table_valid;
  wire [3:0]  status_lte_locked;
  wire [3:0]  status_nr_locked;
  wire        status_packet_error;
  wire        status_ecc_error;
  wire        status_ecc_corrected;
  wire [7:0]  scan_out;

  reg [8*16-1:0] order;
  reg            rx_running = 1'b1;
  reg            judging = 1'b0;
  integer        cycle = 0;
  integer        judged_cycles = 0;
  integer        tail_cycles;
  integer        core_cycles;
  integer        rx_length;
  integer        rx_asserted;
  integer        lane_bit = 0;
  integer        index;
  integer        unknown_total = 0;
  real           judge_start;
  real           link_time = -1.0;
  integer        unknown_count [0:OUTPUTS-1];
  real           first_unknown [0:OUTPUTS-1];
  real           last_unknown [0:OUTPUTS-1];
  reg [OUTPUTS-1:0] unknown;

  // the netlist may carry split bus ports, so the instance is generated from its port list
  `include "dss_slice_x_instance.vh"

  // clocks
  always #CORE_HALF core_clk = ~core_clk;

  always begin
    #RX_HALF;
    if (rx_running)
      rx_fclk = ~rx_fclk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    time_count <= time_count + 1;
  end

  // idle link: sync words on the control lane, each bit centred on its edge
  always @(rx_fclk) begin
    #(RX_HALF / 2);
    rx_ctrl = SYNC_WORD[31 - lane_bit % 32];
    lane_bit = lane_bit + 1;
  end

  // every status output and the transmit lanes
  function [8*20-1:0] output_name;
    input integer number;
    begin
      case (number)
        0: output_name = "tx_data";
        1: output_name = "tx_fclk";
        2: output_name = "status_link_up";
        3: output_name = "status_ready";
        4: output_name = "status_running";
        5: output_name = "status_table_valid";
        6: output_name = "status_lte_locked";
        7: output_name = "status_nr_locked";
        8: output_name = "status_packet_error";
        9: output_name = "status_ecc_error";
        default: output_name = "status_ecc_corrected";
      endcase
    end
  endfunction

  always @(negedge core_clk) begin
    if (judging) begin
      unknown = {^status_ecc_corrected === 1'bx,
                 ^status_ecc_error === 1'bx,
                 ^status_packet_error === 1'bx,
                 ^status_nr_locked === 1'bx,
                 ^status_lte_locked === 1'bx,
                 ^status_table_valid === 1'bx,
                 ^status_running === 1'bx,
                 ^status_ready === 1'bx,
                 ^status_link_up === 1'bx,
                 ^tx_fclk === 1'bx,
                 ^tx_data === 1'bx};
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (unknown[index]) begin
          if (unknown_count[index] == 0)
            first_unknown[index] = $realtime;
          last_unknown[index] = $realtime;
          unknown_count[index] = unknown_count[index] + 1;
          unknown_total = unknown_total + 1;
        end
      end
      judged_cycles = judged_cycles + 1;
      if (status_link_up === 1'b1 && link_time < 0.0)
        link_time = $realtime;
    end
  end

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1)
      unknown_count[index] = 0;
    if (!$value$plusargs("order=%s", order))
      order = "";
    if (!$value$plusargs("cycles=%d", tail_cycles))
      tail_cycles = 500;

    // power-up orders of the Specification, section Resets
    rx_asserted = 1;
    case (order)
      "together": begin
        core_cycles = LONG_RESET;
        rx_length = LONG_RESET * 2 * CORE_HALF;
      end
      "core_first": begin
        core_cycles = CORE_RESET_MINIMUM;
        rx_length = LONG_RESET * 2 * CORE_HALF;
      end
      "rx_first": begin
        core_cycles = LONG_RESET;
        rx_length = RX_RESET_MINIMUM;
      end
      "core_alone": begin
        core_cycles = CORE_RESET_MINIMUM;
        rx_length = 0;
        rx_asserted = 0;
      end
      "stopped": begin
        core_cycles = CORE_RESET_MINIMUM;
        rx_length = RX_RESET_MINIMUM;
        rx_running = 1'b0;
      end
      default: begin
        $display("XCHECK FAIL order '%0s' is not one of together, core_first, rx_first, core_alone, stopped", order);
        $finish;
      end
    endcase

    // resets fall after time 0, so that their synchronizers see the edge
    #100;
    core_rst_n = 1'b0;
    if (rx_asserted)
      rx_rst_n = 1'b0;
    // outputs are judged from the end of core_rst_n on
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        #(CORE_HALF);
        core_rst_n = 1'b1;
        judging = 1'b1;
        judge_start = $realtime;
      end
      begin
        #(rx_length);
        rx_rst_n = 1'b1;
      end
    join

    if (!rx_running) begin
      #(START_DELAY);
      rx_running = 1'b1;
    end
    repeat (tail_cycles) @(posedge core_clk);
    @(negedge core_clk);
    judging = 1'b0;

    $display("order %0s: %0d core_clk cycles judged from %0.1f ns to %0.1f ns", order, judged_cycles,
             judge_start / 1000.0, $realtime / 1000.0);
    if (link_time < 0.0)
      $display("  status_link_up never 1");
    else
      $display("  status_link_up 1 from %0.1f ns", link_time / 1000.0);
    if (unknown_total == 0) begin
      $display("XCHECK PASS order %0s", order);
    end else begin
      for (index = 0; index < OUTPUTS; index = index + 1)
        if (unknown_count[index] > 0)
          $display("  %0s unknown in %0d cycles, first at %0.1f ns, last at %0.1f ns", output_name(index),
                   unknown_count[index], first_unknown[index] / 1000.0, last_unknown[index] / 1000.0);
      $display("XCHECK FAIL order %0s", order);
    end
    $finish;
  end

endmodule
