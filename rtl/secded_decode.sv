module secded_decode
  import dss_pkg::SECDED_COLUMN;
(
  input  logic [38:0] code,
  output logic [31:0] data,
  output logic        uncorrectable
);

  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        check_bit_error;

  // syndrome
  always_comb begin
    syndrome = code[38:32];
    for (int i = 0; i < 32; i++) begin
      if (code[i]) begin
        syndrome = syndrome ^ SECDED_COLUMN[i];
      end
    end
  end

  // single error location
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = (syndrome == SECDED_COLUMN[i]);
    end
  end

  assign check_bit_error = ($countones(syndrome) == 1);

  assign data = code[31:0] ^ flip;

  // a zero syndrome, a data column or a single check bit is correctable, anything else is not
  assign uncorrectable = (syndrome != '0) & ~(|flip) & ~check_bit_error;

endmodule
