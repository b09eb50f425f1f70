module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out
);

  logic              stage_first;
  logic [STAGES-2:0] stage_hold_n;
  logic              rst_in_gated_n;

  // scan shift holds the reset released so that every chain shifts
  assign rst_in_gated_n = rst_in_n | test_mode;

  // the later stages hold the complement, so that the first stage's inverted output drives the second
  // stage's input with nothing between them
  always_ff @(posedge clk or negedge rst_in_gated_n) begin
    if (!rst_in_gated_n) begin
      stage_first  <= 1'b0;
      stage_hold_n <= '1;
    end else begin
      stage_first     <= 1'b1;
      stage_hold_n[0] <= ~stage_first;
      for (int index = 1; index < STAGES - 1; index++) begin
        stage_hold_n[index] <= stage_hold_n[index-1];
      end
    end
  end

  assign rst_out = stage_hold_n[STAGES-2];

endmodule
