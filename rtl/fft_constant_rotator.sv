module fft_constant_rotator #(
  parameter int POINTS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_start,
  input  logic        in_size,
  input  logic [31:0] in_data,
  output logic        out_start,
  output logic        out_size,
  output logic [31:0] out_data
);

  localparam int POSITION_BITS = $clog2(POINTS);
  localparam int OFFSET_BITS   = POSITION_BITS - 2;

  // in_start comes two cycles ahead of the first sample, and the product takes three more
  localparam logic [POSITION_BITS-1:0] HANDOVER = POSITION_BITS'(2);

  logic [POSITION_BITS-1:0] position;
  logic                     armed;
  logic                     size;
  logic [1:0]               multiple;
  logic [OFFSET_BITS-1:0]   offset;
  logic [POSITION_BITS-1:0] exponent;
  logic [33:0]              twiddle;
  logic [16:0]              cosine;
  logic [16:0]              sine;

  // window position and handover
  always_ff @(posedge clk) begin
    if (rst) begin
      position  <= '0;
      armed     <= 1'b0;
      size      <= 1'b0;
      out_start <= 1'b0;
    end else begin
      position  <= in_start ? '0 : position + 1'b1;
      armed     <= in_start | (armed & (position != HANDOVER));
      out_start <= armed & (position == HANDOVER);
      if (in_start) begin
        size <= in_size;
      end
    end
  end

  assign out_size = size;

  // exponent of the next sample
  assign multiple = {position[POSITION_BITS-2], position[POSITION_BITS-1]};
  assign offset   = position[OFFSET_BITS-1:0];
  assign exponent = (multiple[0] ? POSITION_BITS'(offset) : '0) + (multiple[1] ? POSITION_BITS'({offset, 1'b0}) : '0);

  // twiddle constants, cos and sin scaled by 32768
  if (POINTS == 16) begin : g_points_16
    always_comb begin
      case (exponent)
        4'd1: twiddle = {17'sd30274, 17'sd12540};
        4'd2: twiddle = {17'sd23170, 17'sd23170};
        4'd3: twiddle = {17'sd12540, 17'sd30274};
        4'd4: twiddle = {17'sd0, 17'sd32768};
        4'd6: twiddle = {-17'sd23170, 17'sd23170};
        4'd9: twiddle = {-17'sd30274, -17'sd12540};
        default: twiddle = {17'sd32768, 17'sd0};
      endcase
    end
  end else begin : g_points_64
    always_comb begin
      case (exponent)
        6'd1: twiddle = {17'sd32610, 17'sd3212};
        6'd2: twiddle = {17'sd32138, 17'sd6393};
        6'd3: twiddle = {17'sd31357, 17'sd9512};
        6'd4: twiddle = {17'sd30274, 17'sd12540};
        6'd5: twiddle = {17'sd28899, 17'sd15447};
        6'd6: twiddle = {17'sd27246, 17'sd18205};
        6'd7: twiddle = {17'sd25330, 17'sd20788};
        6'd8: twiddle = {17'sd23170, 17'sd23170};
        6'd9: twiddle = {17'sd20788, 17'sd25330};
        6'd10: twiddle = {17'sd18205, 17'sd27246};
        6'd11: twiddle = {17'sd15447, 17'sd28899};
        6'd12: twiddle = {17'sd12540, 17'sd30274};
        6'd13: twiddle = {17'sd9512, 17'sd31357};
        6'd14: twiddle = {17'sd6393, 17'sd32138};
        6'd15: twiddle = {17'sd3212, 17'sd32610};
        6'd16: twiddle = {17'sd0, 17'sd32768};
        6'd18: twiddle = {-17'sd6393, 17'sd32138};
        6'd20: twiddle = {-17'sd12540, 17'sd30274};
        6'd21: twiddle = {-17'sd15447, 17'sd28899};
        6'd22: twiddle = {-17'sd18205, 17'sd27246};
        6'd24: twiddle = {-17'sd23170, 17'sd23170};
        6'd26: twiddle = {-17'sd27246, 17'sd18205};
        6'd27: twiddle = {-17'sd28899, 17'sd15447};
        6'd28: twiddle = {-17'sd30274, 17'sd12540};
        6'd30: twiddle = {-17'sd32138, 17'sd6393};
        6'd33: twiddle = {-17'sd32610, -17'sd3212};
        6'd36: twiddle = {-17'sd30274, -17'sd12540};
        6'd39: twiddle = {-17'sd25330, -17'sd20788};
        6'd42: twiddle = {-17'sd18205, -17'sd27246};
        6'd45: twiddle = {-17'sd9512, -17'sd31357};
        default: twiddle = {17'sd32768, 17'sd0};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    cosine <= twiddle[33:17];
    sine   <= twiddle[16:0];
  end

  // product
  complex_multiplier u_multiplier (
    .clk     (clk),
    .data    (in_data),
    .cosine  (cosine),
    .sine    (sine),
    .product (out_data)
  );

endmodule
