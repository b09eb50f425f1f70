module booth_multiplier (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic        negate,
  output logic [13:0] product_low,
  output logic [13:0] product_middle,
  output logic [3:0]  product_top
);

  // rows keep their own sign bit inverted, and this constant stands for all sign extensions
  localparam logic [31:0] SIGN_CONSTANT = 32'h5556_0000;

  logic [16:0]      b_extended;
  logic [15:0]      a_register;
  logic [7:0]       digit_one;
  logic [7:0]       digit_two;
  logic [7:0]       digit_negate;
  logic [8:0][31:0] rows;
  logic [5:0][31:0] level_one;
  logic [3:0][31:0] level_two;
  logic [2:0][31:0] level_three;
  logic [1:0][31:0] level_four;
  logic [31:0]      save_sum;
  logic [31:0]      save_carry;
  logic             carry_low;
  logic             carry_middle;
  logic [17:0]      upper_sum;
  logic [17:0]      upper_carry;
  logic [3:0]       top_sum;
  logic [3:0]       top_carry;

  function automatic logic [1:0][31:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // radix-4 digits of b, all negated for a negative product
  assign b_extended = {b, 1'b0};

  always_ff @(posedge clk) begin
    a_register <= a;
    for (int i = 0; i < 8; i++) begin
      digit_one[i]    <= b_extended[2 * i + 1] ^ b_extended[2 * i];
      digit_two[i]    <= (b_extended[2 * i + 2] & ~b_extended[2 * i + 1] & ~b_extended[2 * i])
                       | (~b_extended[2 * i + 2] & b_extended[2 * i + 1] & b_extended[2 * i]);
      digit_negate[i] <= b_extended[2 * i + 2] ^ negate;
    end
  end

  // partial product rows, each negation completed by a one in the next row
  for (genvar i = 0; i < 8; i++) begin : g_row
    logic [16:0] row_bits;
    logic [31:0] completion;

    assign row_bits = (({17{digit_one[i]}} & {a_register[15], a_register}) | ({17{digit_two[i]}} & {a_register, 1'b0}))
                    ^ {17{digit_negate[i]}};

    if (i == 0) begin : g_first
      assign completion = '0;
    end else begin : g_next
      assign completion = 32'(digit_negate[i - 1]) << (2 * i - 2);
    end

    assign rows[i] = (32'({~row_bits[16], row_bits}) << (2 * i)) | completion;
  end

  assign rows[8] = SIGN_CONSTANT | (32'(digit_negate[7]) << 14);

  // carry-save tree, nine rows to two
  assign level_one[1:0]   = compress(rows[0], rows[1], rows[2]);
  assign level_one[3:2]   = compress(rows[3], rows[4], rows[5]);
  assign level_one[5:4]   = compress(rows[6], rows[7], rows[8]);
  assign level_two[1:0]   = compress(level_one[0], level_one[1], level_one[2]);
  assign level_two[3:2]   = compress(level_one[3], level_one[4], level_one[5]);
  assign level_three[1:0] = compress(level_two[0], level_two[1], level_two[2]);
  assign level_three[2]   = level_two[3];
  assign level_four       = compress(level_three[0], level_three[1], level_three[2]);

  always_ff @(posedge clk) begin
    save_sum   <= level_four[0];
    save_carry <= level_four[1];
  end

  // final adder in the accumulator's chunks, one chunk a cycle
  always_ff @(posedge clk) begin
    {carry_low, product_low}       <= {1'b0, save_sum[13:0]} + {1'b0, save_carry[13:0]};
    upper_sum                      <= save_sum[31:14];
    upper_carry                    <= save_carry[31:14];
    {carry_middle, product_middle} <= {1'b0, upper_sum[13:0]} + {1'b0, upper_carry[13:0]} + 15'(carry_low);
    top_sum                        <= upper_sum[17:14];
    top_carry                      <= upper_carry[17:14];
    product_top                    <= top_sum + top_carry + 4'(carry_middle);
  end

endmodule
