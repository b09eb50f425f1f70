module gold_sequence (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       tech,
  input  logic [3:0] subframe,
  input  logic [4:0] symbol,
  input  logic [8:0] lte_cell_id,
  input  logic [9:0] nr_cell_id,
  input  logic       advance,
  output logic       c_even,
  output logic       c_odd,
  output logic       ready
);

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    LOAD,
    SKIP,
    RUN
  } state_t;

  localparam int SKIP_STEPS = 20;

  state_t      state;
  logic [6:0]  count;
  logic        tech_q;
  logic [8:0]  factor;
  logic [19:0] multiplicand;
  logic [19:0] product;
  logic [10:0] identity_term;
  logic [30:0] x1;
  logic [30:0] x2;

  logic [8:0]  fourteen_subframes;
  logic [8:0]  start_factor;
  logic [30:0] c_init;

  function automatic logic [30:0] step_x1(input logic [30:0] value, input int steps);
    logic [30:0] result;
    result = value;
    for (int i = 0; i < steps; i++) begin
      result = {result[3] ^ result[0], result[30:1]};
    end
    return result;
  endfunction

  function automatic logic [30:0] step_x2(input logic [30:0] value, input int steps);
    logic [30:0] result;
    result = value;
    for (int i = 0; i < steps; i++) begin
      result = {result[3] ^ result[2] ^ result[1] ^ result[0], result[30:1]};
    end
    return result;
  endfunction

  // lte: 7 (n_s + 1) + l + 1 = 14 subframe + symbol + 8
  // nr: 14 n_s + l + 1 = 28 subframe + symbol + 1
  assign fourteen_subframes = {1'b0, subframe, 4'b0} - {3'b0, subframe, 2'b0} + {4'b0, subframe, 1'b0};

  always_comb begin
    if (tech) begin
      start_factor = {fourteen_subframes[7:0], 1'b0} + {4'b0, symbol} + 9'd1;
    end else begin
      start_factor = fourteen_subframes + {4'b0, symbol} + 9'd8;
    end
  end

  always_comb begin
    if (tech_q) begin
      c_init = {product[13:0], 6'b0, identity_term[10:1], 1'b0};
    end else begin
      c_init = {3'b0, product[17:0], identity_term[9:0]};
    end
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      count <= '0;
    end else if (start) begin
      state <= MULTIPLY;
      count <= 7'd8;
    end else begin
      case (state)
        MULTIPLY: begin
          count <= count - 7'd1;
          if (count == '0) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= SKIP;
          count <= tech_q ? 7'd79 : 7'd80;
        end
        SKIP: begin
          count <= count - 7'd1;
          if (count == '0) begin
            state <= RUN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // serial multiply by the first factor, one bit a cycle
  always_ff @(posedge clk) begin
    if (start) begin
      tech_q  <= tech;
      factor  <= start_factor;
      product <= '0;
      if (tech) begin
        identity_term <= {nr_cell_id, 1'b1};
        multiplicand  <= {9'b0, nr_cell_id, 1'b1};
      end else begin
        identity_term <= {1'b0, lte_cell_id, 1'b1};
        multiplicand  <= {10'b0, lte_cell_id, 1'b1};
      end
    end else if (state == MULTIPLY) begin
      factor       <= factor >> 1;
      multiplicand <= multiplicand << 1;
      if (factor[0]) begin
        product <= product + multiplicand;
      end
    end
  end

  // lte skips 1,620 steps instead of 1,600, so its first pair is c(20), c(21)
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      x1 <= 31'd1;
      x2 <= c_init;
    end else if (state == SKIP) begin
      x1 <= step_x1(x1, SKIP_STEPS);
      x2 <= step_x2(x2, SKIP_STEPS);
    end else if (state == RUN && advance) begin
      x1 <= step_x1(x1, 2);
      x2 <= step_x2(x2, 2);
    end
  end

  assign c_even = x1[0] ^ x2[0];
  assign c_odd  = x1[1] ^ x2[1];
  assign ready  = state == RUN;

endmodule
