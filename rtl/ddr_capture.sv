module ddr_capture #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] rise_bit,
  output logic [WIDTH-1:0] fall_bit
);

  // no reset on the capture flops, so nothing sits between pin and D
  always_ff @(posedge clk) begin
    rise_bit <= data_in;
  end

  always_ff @(negedge clk) begin
    fall_bit <= data_in;
  end

endmodule
