module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_last_n;
  logic [WIDTH-1:0] previous_in;

  // a bit that changed since the last edge may resolve to its old value for one cycle,
  // as a metastable first stage can. the second stage holds the complement as in the design,
  // so that a zero power-up state gives the same output
  always_ff @(posedge clk) begin
    automatic logic [WIDTH-1:0] late = WIDTH'($urandom) & (data_in ^ previous_in);
    previous_in  <= data_in;
    stage_first  <= (data_in & ~late) | (stage_first & late);
    stage_last_n <= ~stage_first;
  end

  assign data_out = ~stage_last_n;

endmodule
