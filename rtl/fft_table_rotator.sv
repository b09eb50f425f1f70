module fft_table_rotator #(
  parameter int POINTS = 256
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        in_start,
  input  logic        in_size,
  input  logic [31:0] in_data,
  output logic        out_start,
  output logic        out_size,
  output logic [31:0] out_data,
  input  logic        table_we,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata
);

  localparam int POSITION_BITS = $clog2(POINTS);

  // in_start comes five cycles ahead of the first sample, and the product takes three more
  localparam logic [POSITION_BITS-1:0] HANDOVER = POSITION_BITS'(5);

  logic [POSITION_BITS-1:0] position;
  logic                     armed;
  logic                     size;
  logic [7:0]               address_next;
  logic                     unity_next;
  logic                     swap_next;
  logic [1:0]               turn_next;
  logic [7:0]               address;
  logic                     read;
  logic [2:0]               unity;
  logic [2:0]               swap;
  logic [2:0][1:0]          turn;
  logic                     read_done;
  logic [31:0]              table_rdata;
  logic [31:0]              entry;
  logic [16:0]              base_cosine;
  logic [16:0]              base_sine;
  logic [16:0]              cosine;
  logic [16:0]              sine;

  // window position and handover
  always_ff @(posedge clk) begin
    if (rst) begin
      position  <= '0;
      armed     <= 1'b0;
      size      <= 1'b0;
      out_start <= 1'b0;
    end else begin
      position  <= in_start ? '0 : position + 1'b1;
      armed     <= in_start | (armed & (position != HANDOVER));
      out_start <= armed & (position == HANDOVER);
      if (in_start) begin
        size <= in_size;
      end
    end
  end

  assign out_size = size;

  // table address of the sample due in four cycles
  if (POINTS == 2048) begin : g_octant

    logic       active;
    logic [8:0] angle;
    logic [7:0] below;

    // only the upper half of a 2048-point window is turned, and the table holds m = 1 to 256 at word m - 1
    assign active       = size & position[10];
    assign angle        = position[8:0];
    assign below        = angle[7:0] - 8'd1;
    assign swap_next    = angle[8] & (angle[7:0] != 8'd0);
    assign unity_next   = ~active | (angle == 9'd0);
    assign turn_next    = {1'b0, active & position[9]};
    assign address_next = swap_next ? ~angle[7:0] : below;

  end else begin : g_power

    localparam int OFFSET_BITS = POSITION_BITS - 2;

    logic [1:0]               multiple;
    logic [OFFSET_BITS-1:0]   offset;
    logic [POSITION_BITS-1:0] exponent;

    // quarters 1 and 2 are swapped by the bit-reversed order
    assign multiple = {position[POSITION_BITS-2], position[POSITION_BITS-1]};
    assign offset   = position[OFFSET_BITS-1:0];
    assign exponent = (multiple[0] ? POSITION_BITS'(offset) : '0) + (multiple[1] ? POSITION_BITS'({offset, 1'b0}) : '0);

    assign swap_next    = 1'b0;
    assign address_next = exponent[7:0];
    assign unity_next   = (exponent[7:0] == 8'd0);

    if (POINTS == 1024) begin : g_quadrant
      assign turn_next = exponent[9:8];
    end else begin : g_circle
      assign turn_next = 2'd0;
    end

  end

  // table read
  always_ff @(posedge clk) begin
    if (rst) begin
      read      <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read      <= enable & ~unity_next;
      read_done <= read;
    end
  end

  always_ff @(posedge clk) begin
    address  <= address_next;
    unity    <= {unity[1:0], unity_next};
    swap     <= {swap[1:0], swap_next};
    turn     <= {turn[1:0], turn_next};
  end

  sram_256x32 u_table (
    .clk    (clk),
    .enable (table_we | read),
    .write  (table_we),
    .addr   (table_we ? table_addr : address),
    .wdata  (table_wdata),
    .rdata  (table_rdata)
  );

  always_ff @(posedge clk) begin
    if (read_done) begin
      entry <= table_rdata;
    end
  end

  // symmetry and unity
  assign base_cosine = unity[2] ? 17'sd32768 : (swap[2] ? {entry[15], entry[15:0]} : {entry[31], entry[31:16]});
  assign base_sine   = unity[2] ? 17'sd0 : (swap[2] ? {entry[31], entry[31:16]} : {entry[15], entry[15:0]});

  // quadrant turn
  always_ff @(posedge clk) begin
    case (turn[2])
      2'd1: begin
        cosine <= -base_sine;
        sine   <= base_cosine;
      end
      2'd2: begin
        cosine <= -base_cosine;
        sine   <= -base_sine;
      end
      2'd3: begin
        cosine <= base_sine;
        sine   <= -base_cosine;
      end
      default: begin
        cosine <= base_cosine;
        sine   <= base_sine;
      end
    endcase
  end

  // product
  complex_multiplier u_multiplier (
    .clk     (clk),
    .data    (in_data),
    .cosine  (cosine),
    .sine    (sine),
    .product (out_data)
  );

  // write during a transform
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(table_we && read)) else $error("twiddle table written during a transform");
    end
  end

endmodule
