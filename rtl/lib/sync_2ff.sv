module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_first <= '0;
      data_out    <= '0;
    end else begin
      stage_first <= data_in;
      data_out    <= stage_first;
    end
  end

endmodule
