module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // no reset, and the second stage holds the complement, so that the first stage's inverted output drives
  // the second stage's input with nothing between them and the second stage has the whole cycle to resolve
  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_last_n;

  always_ff @(posedge clk) begin
    stage_first  <= data_in;
    stage_last_n <= ~stage_first;
  end

  assign data_out = ~stage_last_n;

endmodule
