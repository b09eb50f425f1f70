module reset_sync #(
  parameter int STAGES = 2
) (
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
    end else begin
      stage_first <= 1'b1;
    end
  end

  if (STAGES > 2) begin : g_hold
    logic [STAGES-3:0] stage_hold;

    always_ff @(posedge clk or negedge rst_in_gated_n) begin
      if (!rst_in_gated_n) begin
        stage_hold <= '0;
        stage_last <= 1'b0;
      end else begin
        stage_hold[0] <= stage_first;
        for (int index = 1; index < STAGES - 2; index++) begin
          stage_hold[index] <= stage_hold[index-1];
        end
        stage_last <= stage_hold[STAGES-3];
      end
    end
  end else begin : g_direct
    always_ff @(posedge clk or negedge rst_in_gated_n) begin
      if (!rst_in_gated_n) begin
        stage_last <= 1'b0;
      end else begin
        stage_last <= stage_first;
      end
    end
  end

  assign rst_out = ~stage_last;

endmodule
