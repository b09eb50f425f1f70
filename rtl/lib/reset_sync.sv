module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out
);

  logic stage_first;
  logic stage_last;
  logic rst_in_gated_n;

  // scan shift holds the reset released so that every chain shifts
  assign rst_in_gated_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge rst_in_gated_n) begin
    if (!rst_in_gated_n) begin
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last  <= stage_first;
    end
  end

  assign rst_out = ~stage_last;

endmodule
