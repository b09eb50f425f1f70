module secded_encode
  import dss_pkg::SECDED_COLUMNS;
(
  input  logic [31:0] data,
  output logic [38:0] code
);

  logic [6:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < 32; i++) begin
      if (data[i]) begin
        check = check ^ SECDED_COLUMNS[7 * i +: 7];
      end
    end
  end

  assign code = {check, data};

endmodule
