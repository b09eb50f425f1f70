module fft_stage #(
  parameter int DELAY    = 1,
  parameter bit ROTATE   = 1'b0,
  parameter bit LAST     = 1'b0,
  parameter int OUT_LEAD = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        in_start,
  input  logic        in_size,
  input  logic [31:0] in_data,
  output logic        out_start,
  output logic        out_size,
  output logic [31:0] out_data
);

  localparam int STEP          = $clog2(DELAY);
  localparam int POSITION_BITS = LAST ? 11 : STEP + 1;

  // a rotating stage registers its lower input once more, so its output comes a cycle later
  localparam int LATENCY = ROTATE ? DELAY + 2 : DELAY + 1;
  localparam logic [POSITION_BITS-1:0] HANDOVER = POSITION_BITS'(LATENCY - OUT_LEAD - 1);

  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] position_next;
  logic                     armed;
  logic                     size;
  logic                     size_next;
  logic                     pass;
  logic                     plain;
  logic                     turned;
  logic [31:0]              operand;
  logic [31:0]              delayed;
  logic [31:0]              feedback;
  logic [15:0]              real_sum;
  logic [15:0]              real_difference;
  logic [15:0]              imag_sum;
  logic [15:0]              imag_difference;

  function automatic logic [15:0] average(
    input logic [15:0] left,
    input logic [15:0] right
  );
    return {left[15], left[15:1]} + {right[15], right[15:1]} + 16'(left[0] | right[0]);
  endfunction

  // only 32767 - (-32768) leaves the range, so it is caught from the operands beside the adder
  function automatic logic [15:0] half_difference(
    input logic [15:0] left,
    input logic [15:0] right
  );
    logic [16:0] total;
    total = {left[15], left} + {~right[15], ~right} + 17'd2;
    if (left == 16'h7fff && right == 16'h8000) begin
      return 16'h7fff;
    end
    return 16'(total >> 1);
  endfunction

  // window position and handover
  assign position_next = in_start ? '0 : position + 1'b1;
  assign size_next     = in_start ? in_size : size;

  always_ff @(posedge clk) begin
    if (rst) begin
      position  <= '0;
      armed     <= 1'b0;
      size      <= 1'b0;
      out_start <= 1'b0;
    end else begin
      position  <= position_next;
      size      <= size_next;
      armed     <= in_start | (armed & (position != HANDOVER));
      out_start <= armed & (position == HANDOVER);
    end
  end

  assign out_size = size;

  // butterfly selects, registered to line up with the lower input
  if (ROTATE) begin : g_rotate

    logic turn;

    assign turn = position[STEP] & position[STEP-1];

    // the lower input is swapped here and its sign is taken in the adders, which turns it by -j
    always_ff @(posedge clk) begin
      operand <= turn ? {in_data[15:0], in_data[31:16]} : in_data;
      pass    <= ~position[STEP];
      plain   <= position[STEP] & ~position[STEP-1];
      turned  <= turn;
    end

  end else begin : g_plain

    logic butterfly;

    if (LAST) begin : g_last
      assign butterfly = position_next[STEP] & size_next;
    end else begin : g_inner
      assign butterfly = position_next[STEP];
    end

    assign operand = in_data;
    assign turned  = 1'b0;

    always_ff @(posedge clk) begin
      pass  <= ~butterfly;
      plain <= butterfly;
    end

  end

  // butterfly
  assign real_sum        = average(delayed[31:16], operand[31:16]);
  assign real_difference = half_difference(delayed[31:16], operand[31:16]);
  assign imag_sum        = average(delayed[15:0], operand[15:0]);
  assign imag_difference = half_difference(delayed[15:0], operand[15:0]);

  assign feedback[31:16] = pass ? operand[31:16] : real_difference;
  assign feedback[15:0]  = pass ? operand[15:0] : (turned ? imag_sum : imag_difference);

  // delay line
  fft_delay #(
    .DELAY (DELAY)
  ) u_delay (
    .clk      (clk),
    .rst      (rst),
    .enable   (enable),
    .data_in  (feedback),
    .data_out (delayed)
  );

  // output register
  always_ff @(posedge clk) begin
    out_data[31:16] <= pass ? delayed[31:16] : real_sum;
    out_data[15:0]  <= ({16{pass}} & delayed[15:0]) | ({16{plain}} & imag_sum) | ({16{turned}} & imag_difference);
  end

endmodule
