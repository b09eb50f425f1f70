module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // no reset, so that nothing sits between the stages and the second one has the whole cycle to resolve
  logic [WIDTH-1:0] stage_first;

  always_ff @(posedge clk) begin
    stage_first <= data_in;
    data_out    <= stage_first;
  end

endmodule
