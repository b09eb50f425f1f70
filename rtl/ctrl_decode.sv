module ctrl_decode
  import dss_pkg::*;
#(
  parameter int AXC_COUNT = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  input  logic [31:0]            in_ctrl,
  input  logic                   link_up,
  input  logic                   link_lost,
  output logic                   sample_strobe,
  output logic [11:0]            sample_addr,
  output logic [14:0]            sample_index,
  output logic [3:0]             subframe_number,
  output logic                   timeline_valid,
  output logic                   link_drop,
  output logic                   run,
  output logic [3:0]             axc_enable,
  output logic [8:0]             lte_cell_id,
  output logic [9:0]             nr_cell_id,
  output logic [15:0]            energy_threshold,
  output logic [15:0]            corr_threshold,
  output logic [15:0]            track_threshold,
  output logic [7:0]             readout_period,
  output logic                   readout_request,
  output logic [2:0]             table_we,
  output logic [7:0]             table_addr,
  output logic [31:0]            table_wdata,
  input  logic [2*AXC_COUNT-1:0] tracker_locked,
  input  logic [AXC_COUNT-1:0]   ecc_error,
  input  logic [AXC_COUNT-1:0]   ecc_corrected,
  input  logic                   engine_ready,
  input  logic                   fft_busy,
  output logic                   status_link_up,
  output logic                   status_ready,
  output logic                   status_running,
  output logic [2:0]             status_table_valid,
  output logic [3:0]             status_lte_locked,
  output logic [3:0]             status_nr_locked,
  output logic                   status_packet_error,
  output logic                   status_ecc_error,
  output logic                   status_ecc_corrected
);

  localparam logic [14:0] LAST_INDEX = 15'(SAMPLES_PER_SUBFRAME - 1);

  localparam logic [1:0] KIND_REGISTER = 2'd1;
  localparam logic [1:0] KIND_TABLE    = 2'd2;
  localparam logic [1:0] KIND_COMMAND  = 2'd3;

  localparam logic [2:0] ADDR_CONTROL          = 3'd0;
  localparam logic [2:0] ADDR_LTE_CELL_ID      = 3'd1;
  localparam logic [2:0] ADDR_NR_CELL_ID       = 3'd2;
  localparam logic [2:0] ADDR_ENERGY_THRESHOLD = 3'd3;
  localparam logic [2:0] ADDR_CORR_THRESHOLD   = 3'd4;
  localparam logic [2:0] ADDR_TRACK_THRESHOLD  = 3'd5;
  localparam logic [2:0] ADDR_READOUT_PERIOD   = 3'd6;

  localparam logic [15:0] COMMAND_SEND  = 16'd1;
  localparam logic [15:0] COMMAND_CLEAR = 16'd2;

  function automatic logic [15:0] crc16_step(logic [15:0] crc_in, logic [15:0] data);
    logic [15:0] value;
    logic        feedback;
    value = crc_in;
    for (int i = 15; i >= 0; i--) begin
      feedback = value[15] ^ data[i];
      value    = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  logic [2:0]  table_valid;
  logic        marker;
  logic        halfword_valid;
  logic        packet_start;
  logic [15:0] halfword;
  logic [3:0]  header_type;
  logic [3:0]  header_target;
  logic        header_known;
  logic        header_refused;
  logic        active;
  logic        expect_length;
  logic [1:0]  kind;
  logic [1:0]  target;
  logic [9:0]  remaining;
  logic [9:0]  expected_length;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic        address_known;
  logic [2:0]  write_address;
  logic [15:0] payload_value;
  logic        table_entry;
  logic        parse_error;
  logic        commit;
  logic        write_refused;
  logic        register_write;
  logic        command_unknown;
  logic        commit_error;
  logic        clear_flags;
  logic [3:0]  lte_locked;
  logic [3:0]  nr_locked;

  // control word fields
  // a marker with a subframe number above 9 cannot be followed, so it is ignored
  assign marker         = in_ctrl[31] && in_ctrl[30:27] <= 4'd9;
  assign halfword_valid = in_valid && in_ctrl[26];
  assign packet_start   = in_ctrl[25];
  assign halfword       = in_ctrl[15:0];

  // sample timeline
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_strobe <= 1'b0;
    end else begin
      sample_strobe <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_addr <= '0;
    end else if (in_valid) begin
      sample_addr <= sample_addr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_index    <= '0;
      subframe_number <= '0;
    end else if (in_valid) begin
      if (marker) begin
        sample_index    <= '0;
        subframe_number <= in_ctrl[30:27];
      end else if (sample_index == LAST_INDEX) begin
        sample_index    <= '0;
        subframe_number <= (subframe_number == 4'd9) ? 4'd0 : subframe_number + 1'b1;
      end else begin
        sample_index <= sample_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || link_lost) begin
      timeline_valid <= 1'b0;
    end else if (in_valid && marker) begin
      timeline_valid <= 1'b1;
    end
  end

  // windows discarded by a link loss, in the cycle that the timeline becomes invalid
  always_ff @(posedge clk) begin
    if (rst) begin
      link_drop <= 1'b0;
    end else begin
      link_drop <= link_lost;
    end
  end

  // packet header
  assign header_type   = halfword[15:12];
  assign header_target = halfword[11:8];

  always_comb begin
    header_known = 1'b0;
    if (halfword[7:0] == 8'h00) begin
      case (header_type)
        4'd1:    header_known = header_target == 4'd0;
        4'd2:    header_known = header_target <= 4'd2;
        4'd3:    header_known = header_target == 4'd0;
        default: header_known = 1'b0;
      endcase
    end
  end

  assign header_refused = header_type == 4'd2 && (run || fft_busy);

  always_comb begin
    case (kind)
      KIND_TABLE:    expected_length = 10'd512;
      KIND_REGISTER: expected_length = 10'd2;
      default:       expected_length = 10'd1;
    endcase
  end

  assign crc_next    = crc16_step(packet_start ? 16'hFFFF : crc, halfword);
  assign table_entry = kind == KIND_TABLE && remaining[0];

  // packet parser
  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      parse_error <= 1'b0;
      commit      <= 1'b0;
    end else begin
      parse_error <= 1'b0;
      commit      <= 1'b0;
      if (link_lost) begin
        active      <= 1'b0;
        parse_error <= active;
      end else if (halfword_valid && packet_start) begin
        active      <= header_known && !header_refused;
        parse_error <= active || !header_known || header_refused;
      end else if (halfword_valid && active) begin
        if (expect_length) begin
          active      <= halfword == 16'(expected_length);
          parse_error <= halfword != 16'(expected_length);
        end else if (remaining == '0) begin
          active      <= 1'b0;
          commit      <= halfword == crc;
          parse_error <= halfword != crc;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (halfword_valid && packet_start) begin
      expect_length <= 1'b1;
      kind          <= header_type[1:0];
      target        <= header_target[1:0];
      crc           <= crc_next;
    end else if (halfword_valid && active) begin
      if (expect_length) begin
        expect_length <= 1'b0;
        remaining     <= expected_length;
        crc           <= crc_next;
      end else if (remaining != '0) begin
        remaining     <= remaining - 1'b1;
        payload_value <= halfword;
        crc           <= crc_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (halfword_valid && active && !expect_length && kind == KIND_REGISTER && remaining == 10'd2) begin
      address_known <= halfword <= 16'd6;
      write_address <= halfword[2:0];
    end
  end

  // table write port
  // the entry index is taken from the halfwords left, which count down from 512
  always_ff @(posedge clk) begin
    if (rst) begin
      table_we <= '0;
    end else if (halfword_valid && active && !expect_length && table_entry) begin
      table_we <= 3'(1) << target;
    end else begin
      table_we <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (halfword_valid && table_entry) begin
      table_addr  <= ~remaining[8:1];
      table_wdata <= {payload_value, halfword};
    end
  end

  // commit checks
  assign register_write  = commit && kind == KIND_REGISTER;
  assign command_unknown = payload_value != COMMAND_SEND && payload_value != COMMAND_CLEAR;

  always_comb begin
    if (!address_known) begin
      write_refused = 1'b1;
    end else if (write_address == ADDR_CONTROL) begin
      write_refused = payload_value[0] && !(&table_valid);
    end else begin
      write_refused = run;
    end
  end

  assign commit_error = (register_write && write_refused)
                     || (commit && kind == KIND_COMMAND && command_unknown);
  assign clear_flags  = commit && kind == KIND_COMMAND && payload_value == COMMAND_CLEAR;

  // registers
  always_ff @(posedge clk) begin
    if (rst) begin
      run              <= 1'b0;
      axc_enable       <= 4'hF;
      lte_cell_id      <= '0;
      nr_cell_id       <= '0;
      energy_threshold <= 16'h0100;
      corr_threshold   <= 16'h0100;
      track_threshold  <= 16'h0100;
      readout_period   <= 8'h01;
    end else if (register_write && !write_refused) begin
      case (write_address)
        ADDR_CONTROL: begin
          run        <= payload_value[0];
          axc_enable <= payload_value[7:4];
        end
        ADDR_LTE_CELL_ID:      lte_cell_id      <= payload_value[8:0];
        ADDR_NR_CELL_ID:       nr_cell_id       <= payload_value[9:0];
        ADDR_ENERGY_THRESHOLD: energy_threshold <= payload_value;
        ADDR_CORR_THRESHOLD:   corr_threshold   <= payload_value;
        ADDR_TRACK_THRESHOLD:  track_threshold  <= payload_value;
        ADDR_READOUT_PERIOD:   readout_period   <= payload_value[7:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_request <= 1'b0;
    end else begin
      readout_request <= commit && kind == KIND_COMMAND && payload_value == COMMAND_SEND;
    end
  end

  // table valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= '0;
    end else begin
      if (commit && kind == KIND_TABLE) begin
        table_valid[target] <= 1'b1;
      end
      if (halfword_valid && packet_start && header_known && !header_refused && header_type == 4'd2) begin
        table_valid[header_target[1:0]] <= 1'b0;
      end
    end
  end

  // sticky flags
  always_ff @(posedge clk) begin
    if (rst) begin
      status_packet_error <= 1'b0;
    end else if (parse_error || commit_error) begin
      status_packet_error <= 1'b1;
    end else if (clear_flags) begin
      status_packet_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_ecc_error <= 1'b0;
    end else if (|ecc_error) begin
      status_ecc_error <= 1'b1;
    end else if (clear_flags) begin
      status_ecc_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_ecc_corrected <= 1'b0;
    end else if (|ecc_corrected) begin
      status_ecc_corrected <= 1'b1;
    end else if (clear_flags) begin
      status_ecc_corrected <= 1'b0;
    end
  end

  // status outputs
  for (genvar axc = 0; axc < 4; axc++) begin : g_locked
    if (axc < AXC_COUNT) begin : g_present
      assign lte_locked[axc] = tracker_locked[2 * axc];
      assign nr_locked[axc]  = tracker_locked[2 * axc + 1];
    end else begin : g_absent
      assign lte_locked[axc] = 1'b0;
      assign nr_locked[axc]  = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_link_up     <= 1'b0;
      status_ready       <= 1'b0;
      status_running     <= 1'b0;
      status_table_valid <= '0;
      status_lte_locked  <= '0;
      status_nr_locked   <= '0;
    end else begin
      status_link_up     <= link_up;
      status_ready       <= engine_ready;
      status_running     <= run;
      status_table_valid <= table_valid;
      status_lte_locked  <= lte_locked;
      status_nr_locked   <= nr_locked;
    end
  end

endmodule
