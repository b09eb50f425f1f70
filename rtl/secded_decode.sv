module secded_decode
  import dss_pkg::SECDED_COLUMNS;
(
  input  logic [38:0] code,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [6:0]  syndrome;
  logic [31:0] flip;

  // syndrome
  always_comb begin
    syndrome = code[38:32];
    for (int i = 0; i < 32; i++) begin
      if (code[i]) begin
        syndrome = syndrome ^ SECDED_COLUMNS[7 * i +: 7];
      end
    end
  end

  // single error location
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = (syndrome == SECDED_COLUMNS[7 * i +: 7]);
    end
  end

  assign data = code[31:0] ^ flip;

  // every column has odd weight, so a double error leaves even overall parity and a nonzero syndrome
  // the parity is taken from the code word itself to keep it beside the syndrome trees
  assign uncorrectable = (|syndrome) & ~(^code);

  // a check bit error leaves the data as it is but still counts as corrected
  assign corrected = (|syndrome) & (^code);

endmodule
