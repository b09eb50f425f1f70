`timescale 1ps/1ps

module dss_slice_x_tb;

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
  wire [7:0]  scan_out;
  integer     cycle = 0;
  integer     failures = 0;
  integer     apply_reset;

  // the netlist may carry split bus ports, so the instance is generated from its port list
  `include "dss_slice_x_instance.vh"

  always #452 core_clk = ~core_clk;
  always #1017 rx_fclk = ~rx_fclk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    time_count <= time_count + 1;
  end

  // control outputs after reset
  task check_outputs;
    begin
      if ((^{tx_data, tx_fclk, status_link_up, status_ready, status_running, status_table_valid,
             status_lte_locked, status_nr_locked, status_packet_error, status_ecc_error}) === 1'bx) begin
        $display("XCHECK FAIL cycle %0d: tx_data %b tx_fclk %b link_up %b ready %b running %b tables %b lte %b nr %b packet %b ecc %b",
                 cycle, tx_data, tx_fclk, status_link_up, status_ready, status_running, status_table_valid,
                 status_lte_locked, status_nr_locked, status_packet_error, status_ecc_error);
        failures = failures + 1;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("reset=%d", apply_reset))
      apply_reset = 1;
    #100;
    if (apply_reset) begin
      core_rst_n = 1'b0;
      rx_rst_n = 1'b0;
    end
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;

    // outputs are judged from the end of the reset sweep on
    repeat (300) @(posedge core_clk);
    repeat (200) begin
      @(negedge core_clk);
      check_outputs;
    end
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d cycles with an unknown control output", failures);
    $finish;
  end

endmodule
