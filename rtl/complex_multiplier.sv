module complex_multiplier (
  input  logic        clk,
  input  logic [31:0] data,
  input  logic [16:0] cosine,
  input  logic [16:0] sine,
  output logic [31:0] product
);

  localparam int WIDTH = 33;

  // sign handling of the sixteen booth rows folded into one constant, -2^18 * 21845
  localparam logic [WIDTH-1:0] ROW_OFFSET = WIDTH'(10923) << 18;

  function automatic logic [18:0] booth_row(
    input logic [2:0]  bits,
    input logic [16:0] multiplicand,
    input logic        flip
  );
    logic        one;
    logic        two;
    logic        negative;
    logic [17:0] magnitude;
    logic [17:0] row;
    one       = bits[1] ^ bits[0];
    two       = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative  = bits[2] ^ flip;
    magnitude = one ? {multiplicand[16], multiplicand} : (two ? {multiplicand, 1'b0} : 18'd0);
    row       = negative ? ~magnitude : magnitude;
    return {negative, ~row[17], row[16:0]};
  endfunction

  function automatic logic [1:0][WIDTH-1:0] compress(
    input logic [WIDTH-1:0] first,
    input logic [WIDTH-1:0] second,
    input logic [WIDTH-1:0] third
  );
    logic [1:0][WIDTH-1:0] result;
    result[0] = first ^ second ^ third;
    result[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  logic [16:0] real_bits;
  logic [16:0] imag_bits;

  assign real_bits = {data[31:16], 1'b0};
  assign imag_bits = {data[15:0], 1'b0};

  // part 0 is the real output, part 1 the imaginary output
  for (genvar part = 0; part < 2; part++) begin : g_part

    logic [16:0]             first_bits;
    logic [16:0]             second_bits;
    logic                    flip;
    logic [7:0][18:0]        first_rows;
    logic [7:0][18:0]        second_rows;
    logic [16:0][WIDTH-1:0]  rows;
    logic [11:0][WIDTH-1:0]  level_one;
    logic [7:0][WIDTH-1:0]   level_two;
    logic [5:0][WIDTH-1:0]   level_three;
    logic [3:0][WIDTH-1:0]   level_four;
    logic [3:0][WIDTH-1:0]   partial;
    logic [2:0][WIDTH-1:0]   level_five;
    logic [1:0][WIDTH-1:0]   level_six;
    logic [15:0]             low_total;
    logic                    low_carry;
    logic [17:0]             upper_sum;
    logic [17:0]             upper_carry;
    logic                    carry;
    logic [17:0]             rounded;
    logic [15:0]             result;

    if (part == 0) begin : g_real
      assign first_bits  = real_bits;
      assign second_bits = imag_bits;
      assign flip        = 1'b0;
    end else begin : g_imag
      assign first_bits  = imag_bits;
      assign second_bits = real_bits;
      assign flip        = 1'b1;
    end

    // partial products, each negate bit placed below the next row
    for (genvar i = 0; i < 8; i++) begin : g_row
      assign first_rows[i]  = booth_row(first_bits[2*i +: 3], cosine, 1'b0);
      assign second_rows[i] = booth_row(second_bits[2*i +: 3], sine, flip);
      if (i == 0) begin : g_first
        assign rows[i]   = WIDTH'(first_rows[i][17:0]);
        assign rows[8+i] = WIDTH'(second_rows[i][17:0]);
      end else begin : g_next
        assign rows[i]   = (WIDTH'(first_rows[i][17:0]) << (2 * i)) | (WIDTH'(first_rows[i-1][18]) << (2 * i - 2));
        assign rows[8+i] = (WIDTH'(second_rows[i][17:0]) << (2 * i)) | (WIDTH'(second_rows[i-1][18]) << (2 * i - 2));
      end
    end

    // the last two negate bits and the rounding half share bit 14
    assign rows[16] = ROW_OFFSET | (WIDTH'({first_rows[7][18] | second_rows[7][18], ~(first_rows[7][18] ^ second_rows[7][18])}) << 14);

    // carry-save tree, four levels
    for (genvar i = 0; i < 5; i++) begin : g_level_one
      assign {level_one[2*i+1], level_one[2*i]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    assign level_one[11:10] = rows[16:15];

    for (genvar i = 0; i < 4; i++) begin : g_level_two
      assign {level_two[2*i+1], level_two[2*i]} = compress(level_one[3*i], level_one[3*i+1], level_one[3*i+2]);
    end

    for (genvar i = 0; i < 2; i++) begin : g_level_three
      assign {level_three[2*i+1], level_three[2*i]} = compress(level_two[3*i], level_two[3*i+1], level_two[3*i+2]);
    end
    assign level_three[5:4] = level_two[7:6];

    for (genvar i = 0; i < 2; i++) begin : g_level_four
      assign {level_four[2*i+1], level_four[2*i]} = compress(level_three[3*i], level_three[3*i+1], level_three[3*i+2]);
    end

    always_ff @(posedge clk) begin
      partial <= level_four;
    end

    // carry-save tree, two levels
    assign {level_five[1], level_five[0]} = compress(partial[0], partial[1], partial[2]);
    assign level_five[2] = partial[3];
    assign {level_six[1], level_six[0]} = compress(level_five[0], level_five[1], level_five[2]);

    // bits below the rounding point only contribute their carry
    assign low_total = {1'b0, level_six[0][14:0]} + {1'b0, level_six[1][14:0]};
    assign low_carry = 1'(low_total >> 15);

    always_ff @(posedge clk) begin
      upper_sum   <= level_six[0][WIDTH-1:15];
      upper_carry <= level_six[1][WIDTH-1:15];
      carry       <= low_carry;
    end

    // carry-propagate add of the upper bits and saturate
    assign rounded = upper_sum + upper_carry + {17'd0, carry};

    always_ff @(posedge clk) begin
      if (rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111) begin
        result <= rounded[15:0];
      end else begin
        result <= rounded[17] ? 16'h8000 : 16'h7fff;
      end
    end

  end

  assign product = {g_part[0].result, g_part[1].result};

endmodule
