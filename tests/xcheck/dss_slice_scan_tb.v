`timescale 1ps/1ps

module dss_slice_scan_tb;

  reg         core_clk = 1'b0;
  reg         rx_fclk = 1'b0;
  reg         core_rst_n = 1'b1;
  reg         rx_rst_n = 1'b1;
  reg  [3:0]  rx_data = 4'b0;
  reg         rx_ctrl = 1'b0;
  reg         time_strobe = 1'b0;
  reg  [31:0] time_count = 32'b0;
  reg         scan_clk = 1'b0;
  reg         scan_en = 1'b1;
  reg         test_mode = 1'b1;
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

  // the netlist may carry split bus ports, so the instance is generated from its port list
  `include "dss_slice_x_instance.vh"

  localparam integer MAX_SHIFT = 4096;

  reg [7:0]   sent [0:MAX_SHIFT - 1];
  integer     length [0:7];
  integer     shifts;
  integer     chain;
  integer     cycle;
  integer     same [0:7];
  integer     inverted [0:7];
  integer     failures = 0;
  integer     value;
  string      format;

  always #5000 scan_clk = ~scan_clk;

  initial begin
    if (!$value$plusargs("shifts=%d", shifts))
      shifts = 2500;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      same[chain] = 0;
      inverted[chain] = 0;
      format = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(format, value)) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
    end

    // shift a random pattern, sampled just before each rising edge
    for (cycle = 0; cycle < shifts; cycle = cycle + 1) begin
      @(negedge scan_clk);
      scan_in = $random;
      sent[cycle] = scan_in;
      for (chain = 0; chain < 8; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle - length[chain] >= 16) begin
          if (scan_out[chain] === sent[cycle - length[chain]][chain])
            same[chain] = same[chain] + 1;
          if (scan_out[chain] === ~sent[cycle - length[chain]][chain])
            inverted[chain] = inverted[chain] + 1;
        end
      end
    end

    // every bit must come out after exactly the chain's length, in one polarity
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (same[chain] != shifts - length[chain] - 16 && inverted[chain] != shifts - length[chain] - 16) begin
        $display("SCAN FAIL chain %0d (%0d cells): %0d bits matched, %0d matched inverted, of %0d",
                 chain, length[chain], same[chain], inverted[chain], shifts - length[chain] - 16);
        failures = failures + 1;
      end else begin
        $display("chain %0d: %0d cells, %0d bits through%s", chain, length[chain], shifts - length[chain] - 16,
                 inverted[chain] > same[chain] ? ", inverted" : "");
      end
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failures);
    $finish;
  end

endmodule
