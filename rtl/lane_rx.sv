module lane_rx
  import dss_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       rx_data,
  input  logic             rx_ctrl,
  output logic             word_valid,
  output logic [3:0][31:0] data_word,
  output logic [31:0]      ctrl_word,
  output logic             aligned
);

  localparam int LANES = 5;
  localparam int CTRL_LANE = 4;

  logic [LANES-1:0]       lane_pins;
  logic [LANES-1:0]       rise_bit;
  logic [LANES-1:0]       fall_bit;
  logic [LANES-1:0][30:0] history;
  logic [LANES-1:0][31:0] word_rise;
  logic [LANES-1:0][31:0] word_fall;
  logic [LANES-1:0][31:0] word;
  logic                   sync_rise;
  logic                   sync_fall;
  logic                   rise_phase;
  logic [3:0]             slot;

  assign lane_pins = {rx_ctrl, rx_data};

  // capture
  ddr_capture #(
    .WIDTH (LANES)
  ) u_capture (
    .clk      (clk),
    .data_in  (lane_pins),
    .rise_bit (rise_bit),
    .fall_bit (fall_bit)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // two bits a cycle, oldest first
    always_ff @(posedge clk) begin
      history[lane] <= {history[lane][28:0], rise_bit[lane], fall_bit[lane]};
    end

    // words ending on either edge
    // the word goes to the crossing's FIFO without a register of its own, so a falling-edge
    // bit has half a cycle to its write; one more stage would break the latency budget
    assign word_rise[lane] = {history[lane][30:0], rise_bit[lane]};
    assign word_fall[lane] = {history[lane][29:0], rise_bit[lane], fall_bit[lane]};
    assign word[lane]      = rise_phase ? word_rise[lane] : word_fall[lane];

  end

  // sync search
  assign sync_rise = word_rise[CTRL_LANE] == SYNC_WORD;
  assign sync_fall = word_fall[CTRL_LANE] == SYNC_WORD;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
    end else if (sync_rise || sync_fall) begin
      aligned <= 1'b1;
    end
  end

  // word boundary
  always_ff @(posedge clk) begin
    if (!aligned) begin
      rise_phase <= sync_rise;
      slot       <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= aligned && slot == 4'd14;
    end
  end

  assign data_word = word[3:0];
  assign ctrl_word = word[CTRL_LANE];

endmodule
