module tx_framer (
  input  logic         clk,
  input  logic         rst,
  input  logic         ready,
  input  logic [7:0]   readout_period,
  input  logic         readout_request,
  // frames follow the timeline, so slot decisions are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         slot_done,
  input  logic         slot_tech,
  input  logic [3:0]   slot_subframe,
  input  logic         slot_number,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         symbol_done,
  input  logic [3:0]   symbol_mask,
  input  logic         sample_strobe,
  input  logic [14:0]  sample_index,
  input  logic         timeline_valid,
  input  logic         time_strobe,
  input  logic [31:0]  time_count,
  input  logic [15:0]  status_word,
  output logic         rd_req,
  output logic         rd_tech,
  output logic [7:0]   rd_addr,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  output logic [1:0]   tx_data,
  output logic         tx_fclk
);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [10:0] CRC_WORD       = 11'd1517;
  localparam logic [10:0] LAST_REQUEST   = 11'd1512;
  localparam logic [7:0]  LTE_LAST_WORD  = 8'd181;

  function automatic logic [31:0] crc_step(input logic [31:0] value, input logic [1:0] bits);
    logic [31:0] result;
    result = value;
    for (int i = 1; i >= 0; i--) begin
      result = {result[30:0], 1'b0} ^ ((result[31] ^ bits[i]) ? CRC_POLYNOMIAL : 32'd0);
    end
    return result;
  endfunction

  // timebase pins registered first
  logic [31:0] time_count_pin;
  logic        time_strobe_pin;
  logic        subframe_start;
  logic        period_point;
  logic [15:0] strobe_total;
  logic [15:0] strobe_next;
  logic [31:0] stamp_time;
  logic [15:0] stamp_strobes;

  assign strobe_next = strobe_total + {15'b0, time_strobe_pin};

  always_ff @(posedge clk) begin
    if (rst) begin
      time_strobe_pin <= 1'b0;
      subframe_start  <= 1'b0;
      period_point    <= 1'b0;
      strobe_total    <= '0;
      stamp_time      <= '0;
      stamp_strobes   <= '0;
    end else begin
      time_strobe_pin <= time_strobe;
      subframe_start  <= timeline_valid && sample_strobe && sample_index == 15'd0;
      period_point    <= timeline_valid && sample_strobe && sample_index == 15'd2048;
      strobe_total    <= strobe_next;
      if (subframe_start) begin
        stamp_time    <= time_count_pin;
        stamp_strobes <= strobe_next;
      end
    end
  end

  // time_count is taken one cycle late from its pin register, which holds the pin value
  // of the presentation cycle
  always_ff @(posedge clk) begin
    time_count_pin <= time_count;
  end

  // frame trigger
  logic        active;
  logic [10:0] word;
  logic [3:0]  beat;
  logic [15:0] subframes;
  logic        period_due;
  logic        start;
  logic        word_end;
  logic        frame_end;

  assign period_due = period_point && readout_period != '0 && subframes >= {8'b0, readout_period};
  assign start      = ready && !active && (readout_request || period_due);
  assign word_end   = active && beat == 4'd15;
  assign frame_end  = word_end && word == CRC_WORD;

  // header counters, captured and restarted when a frame starts
  logic [3:0][7:0] symbol_counts;
  logic [3:0][7:0] counts_next;
  logic [15:0]     header_subframes;
  logic [31:0]     header_time;
  logic [15:0]     header_strobes;
  logic [31:0]     header_counts;
  logic [15:0]     frame_number;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      if (symbol_done && symbol_mask[a] && symbol_counts[a] != 8'hFF) begin
        counts_next[a] = symbol_counts[a] + 8'd1;
      end else begin
        counts_next[a] = symbol_counts[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      subframes     <= '0;
      symbol_counts <= '0;
      frame_number  <= '0;
    end else begin
      if (start) begin
        subframes <= {15'b0, subframe_start};
        for (int a = 0; a < 4; a++) begin
          symbol_counts[a] <= {7'b0, symbol_done && symbol_mask[a]};
        end
      end else begin
        if (subframe_start && subframes != 16'hFFFF) begin
          subframes <= subframes + 16'd1;
        end
        symbol_counts <= counts_next;
      end
      if (frame_end) begin
        frame_number <= frame_number + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      header_subframes <= subframes;
      header_time      <= stamp_time;
      header_strobes   <= stamp_strobes;
      header_counts    <= symbol_counts;
    end
  end

  // word sequence
  logic [10:0]  next_word;
  logic [1:0]   quarter;
  logic [31:0]  shift;
  logic [31:0]  shift_load;
  logic [31:0]  crc;
  logic [31:0]  crc_next;
  logic [127:0] buffer;
  logic         request;
  logic         request_tech;
  logic [7:0]   request_addr;

  assign next_word = word + 11'd1;
  assign quarter   = next_word[1:0] + 2'd3;
  assign crc_next  = crc_step(crc, shift[31:30]);

  always_comb begin
    case (next_word)
      11'd1:   shift_load = {frame_number, header_subframes};
      11'd2:   shift_load = header_time;
      11'd3:   shift_load = {header_strobes, status_word};
      11'd4:   shift_load = header_counts;
      CRC_WORD: shift_load = crc_next;
      default: shift_load = buffer[127 - 32 * quarter -: 32];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      word   <= '0;
      beat   <= '0;
      shift  <= '0;
    end else if (start) begin
      active <= 1'b1;
      word   <= '0;
      beat   <= '0;
      shift  <= dss_pkg::SYNC_WORD;
    end else if (active) begin
      beat <= beat + 4'd1;
      if (frame_end) begin
        active <= 1'b0;
        shift  <= '0;
      end else if (word_end) begin
        word  <= next_word;
        shift <= shift_load;
      end else begin
        shift <= {shift[29:0], 2'b00};
      end
    end
  end

  // crc over words 1 to 1,516
  always_ff @(posedge clk) begin
    if (start) begin
      crc <= '1;
    end else if (active && word != '0 && word != CRC_WORD) begin
      crc <= crc_next;
    end
  end

  // map words are fetched one word ahead, while the last quarter of the previous one is sent
  assign request = word_end && next_word[1:0] == 2'd0 && next_word >= 11'd4 && next_word <= LAST_REQUEST;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req       <= 1'b0;
      request_tech <= 1'b0;
      request_addr <= '0;
    end else begin
      rd_req <= request;
      if (start) begin
        request_tech <= 1'b0;
        request_addr <= '0;
      end else if (request) begin
        if (!request_tech && request_addr == LTE_LAST_WORD) begin
          request_tech <= 1'b1;
          request_addr <= '0;
        end else begin
          request_addr <= request_addr + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      rd_tech <= request_tech;
      rd_addr <= request_addr;
    end
    if (rd_valid) begin
      buffer <= rd_data;
    end
  end

  // launch flops: the two lanes and the divider are alike and drive the pins directly
  // they are fed straight from the shift register, which holds zeros between frames,
  // because their clock arrives earlier than the rest of the core
  logic [1:0] launch_data;
  logic       launch_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_data  <= '0;
      launch_clock <= 1'b0;
    end else begin
      launch_data  <= shift[31:30];
      launch_clock <= !launch_clock;
    end
  end

  assign tx_data = launch_data;
  assign tx_fclk = launch_clock;

  // checks
  logic buffer_fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_fresh <= 1'b0;
    end else if (rd_valid) begin
      buffer_fresh <= 1'b1;
    end else if (word_end && quarter == 2'd3 && next_word > 11'd4 && next_word < CRC_WORD) begin
      buffer_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && word_end && quarter == 2'd0 && next_word > 11'd4 && next_word < CRC_WORD) begin
      assert (buffer_fresh) else $error("tx_framer: map word %0d not returned in time", next_word);
    end
  end

endmodule
