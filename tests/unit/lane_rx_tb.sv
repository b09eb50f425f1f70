module lane_rx_tb;
  timeunit 1ps;
  timeprecision 1fs;

  import dss_pkg::*;

  localparam realtime RX_PERIOD = 2034.505;
  localparam int      LANES     = 5;
  localparam int      MAX_BITS  = 1 << 17;
  localparam int      EPISODES  = 64;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [3:0]       rx_data;
  logic             rx_ctrl;
  logic             word_valid;
  logic [3:0][31:0] data_word;
  logic [31:0]      ctrl_word;
  logic             aligned;

  lane_rx dut (
    .clk        (clk),
    .rst        (rst),
    .rx_data    (rx_data),
    .rx_ctrl    (rx_ctrl),
    .word_valid (word_valid),
    .data_word  (data_word),
    .ctrl_word  (ctrl_word),
    .aligned    (aligned)
  );

  logic [LANES-1:0] stream [MAX_BITS];
  bit               defined [MAX_BITS];
  realtime          capture_time [MAX_BITS];
  bit               capture_rise [MAX_BITS];
  int               pin_bit = -1;
  int               errors = 0;
  int               words_checked = 0;
  int               rise_alignments = 0;
  int               fall_alignments = 0;
  realtime          release_time;
  bit               searching;
  int               next_end;
  realtime          last_word_edge;

  always #(RX_PERIOD / 2) clk = ~clk;

  // ddr driver, each bit centred on the edge that captures it
  always @(clk) begin
    if (pin_bit >= 0) begin
      capture_time[pin_bit] = $realtime;
      capture_rise[pin_bit] = clk;
    end
    #(RX_PERIOD / 4);
    pin_bit = pin_bit + 1;
    if (!defined[pin_bit]) begin
      stream[pin_bit]  = LANES'($urandom);
      defined[pin_bit] = 1'b1;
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

  task automatic place_word(int lane, int first, logic [31:0] value);
    for (int i = 0; i < 32; i++) begin
      stream[first + i][lane]  = value[31 - i];
      defined[first + i]       = 1'b1;
    end
  endtask

  // first sync word whose last bit was captured after the release
  function automatic int find_sync();
    for (int last = 31; last <= pin_bit; last++) begin
      if (capture_time[last] >= release_time - 1.0 && lane_word(4, last) == SYNC_WORD) begin
        return last;
      end
    end
    return -1;
  endfunction

  // checker
  always @(posedge clk) begin
    if (!rst && word_valid) begin
      if (searching) begin
        next_end  = find_sync() + 32;
        searching = 1'b0;
        if (next_end < 32) begin
          $display("ERROR word_valid with no sync word after release at %0t", $realtime);
          errors++;
        end
        if (capture_rise[next_end]) begin
          rise_alignments++;
        end else begin
          fall_alignments++;
        end
      end else if ($realtime - last_word_edge > 16.0 * RX_PERIOD + 1.0
                   || $realtime - last_word_edge < 16.0 * RX_PERIOD - 1.0) begin
        $display("ERROR word spacing %0t at %0t", $realtime - last_word_edge, $realtime);
        errors++;
      end
      last_word_edge = $realtime;
      for (int lane = 0; lane < 4; lane++) begin
        if (data_word[lane] !== lane_word(lane, next_end)) begin
          $display("ERROR lane %0d word %h expected %h at %0t", lane, data_word[lane],
                   lane_word(lane, next_end), $realtime);
          errors++;
        end
      end
      if (ctrl_word !== lane_word(4, next_end)) begin
        $display("ERROR ctrl word %h expected %h at %0t", ctrl_word, lane_word(4, next_end), $realtime);
        errors++;
      end
      if ($realtime - capture_time[next_end] > RX_PERIOD + 1.0) begin
        $display("ERROR word presented %0t after its last bit", $realtime - capture_time[next_end]);
        errors++;
      end
      words_checked++;
      next_end = next_end + 32;
    end
  end

  initial begin
    int first;
    int words;

    for (int episode = 0; episode < EPISODES; episode++) begin
      @(negedge clk);
      rst = 1'b1;

      // the first sync word ends from 16 bits before the release to 16 bits after it
      first = pin_bit + 1 + (episode % 32) + (episode / 32);
      words = 24;
      for (int word = 0; word < words; word++) begin
        for (int lane = 0; lane < 4; lane++) begin
          place_word(lane, first + 32 * word, $urandom);
        end
        if (word % 6 == 1) begin
          place_word(4, first + 32 * word, SYNC_WORD);
        end else if (word == 9) begin
          place_word(4, first + 32 * word, {16'h0000, SYNC_WORD[31:16]});
        end else if (word == 10) begin
          place_word(4, first + 32 * word, {SYNC_WORD[15:0], 16'h0000});
        end else begin
          place_word(4, first + 32 * word, $urandom & 32'hFFFF_0000);
        end
      end

      // the first edge that sees the release searches words ending up to a cycle before it
      repeat (40) @(negedge clk);
      rst = 1'b0;
      @(posedge clk);
      release_time = $realtime - RX_PERIOD;
      searching    = 1'b1;
      repeat (16 * words) @(posedge clk);
      if (!aligned) begin
        $display("ERROR episode %0d never aligned", episode);
        errors++;
      end
    end

    $display("words checked %0d, alignments on rising edge %0d, falling edge %0d",
             words_checked, rise_alignments, fall_alignments);
    if (errors == 0 && rise_alignments > 0 && fall_alignments > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
