module rb_metrics (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               in_reference,
  input  logic               in_c_even,
  input  logic               in_c_odd,
  input  logic               in_rb_first,
  input  logic               in_rb_last,
  output logic               rb_valid,
  output logic [26:0]        rb_energy,
  output logic [18:0]        rb_corr
);

  localparam logic [26:0] ENERGY_MAX = '1;
  localparam logic [18:0] CORR_MAX   = '1;

  logic [5:1] valid;
  logic [4:1] first;
  logic [5:1] last;

  logic [15:0]        magnitude_i;
  logic [15:0]        magnitude_q;
  logic signed [16:0] real_from_i;
  logic signed [16:0] real_from_q;
  logic signed [16:0] imag_from_q;
  logic signed [16:0] imag_from_i;

  logic [15:0]        high_high_i;
  logic [15:0]        high_low_i;
  logic [15:0]        low_low_i;
  logic [15:0]        high_high_q;
  logic [15:0]        high_low_q;
  logic [15:0]        low_low_q;
  logic signed [17:0] real_term;
  logic signed [17:0] imag_term;

  logic [31:0]        square_i;
  logic [31:0]        square_q;
  logic signed [19:0] real_sum;
  logic signed [19:0] imag_sum;

  logic [26:0]        bin_energy;
  logic [18:0]        real_magnitude;
  logic [18:0]        imag_magnitude;

  logic [27:0]        energy_total;
  logic [19:0]        corr_total;

  // valid and rb boundary flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    first <= {first[3:1], in_rb_first};
    last  <= {last[4:1], in_rb_last};
  end

  // stage 1: magnitudes and signed products with s*
  always_ff @(posedge clk) begin
    if (in_valid) begin
      magnitude_i <= in_i[15] ? 16'(-in_i) : in_i;
      magnitude_q <= in_q[15] ? 16'(-in_q) : in_q;
      if (in_reference) begin
        real_from_i <= in_c_even ? -17'(in_i) : 17'(in_i);
        real_from_q <= in_c_odd ? -17'(in_q) : 17'(in_q);
        imag_from_q <= in_c_even ? -17'(in_q) : 17'(in_q);
        imag_from_i <= in_c_odd ? 17'(in_i) : -17'(in_i);
      end else begin
        real_from_i <= '0;
        real_from_q <= '0;
        imag_from_q <= '0;
        imag_from_i <= '0;
      end
    end
  end

  // stage 2: partial squares on 8-bit halves
  always_ff @(posedge clk) begin
    if (valid[1]) begin
      high_high_i <= magnitude_i[15:8] * magnitude_i[15:8];
      high_low_i  <= magnitude_i[15:8] * magnitude_i[7:0];
      low_low_i   <= magnitude_i[7:0] * magnitude_i[7:0];
      high_high_q <= magnitude_q[15:8] * magnitude_q[15:8];
      high_low_q  <= magnitude_q[15:8] * magnitude_q[7:0];
      low_low_q   <= magnitude_q[7:0] * magnitude_q[7:0];
      real_term   <= 18'(real_from_i) + 18'(real_from_q);
      imag_term   <= 18'(imag_from_q) + 18'(imag_from_i);
    end
  end

  // stage 3: squares and correlation over the rb
  always_ff @(posedge clk) begin
    if (valid[2]) begin
      square_i <= {high_high_i, low_low_i} + {7'b0, high_low_i, 9'b0};
      square_q <= {high_high_q, low_low_q} + {7'b0, high_low_q, 9'b0};
      if (first[2]) begin
        real_sum <= 20'(real_term);
        imag_sum <= 20'(imag_term);
      end else begin
        real_sum <= real_sum + 20'(real_term);
        imag_sum <= imag_sum + 20'(imag_term);
      end
    end
  end

  // stage 4: bin energy and correlation magnitudes
  // a square of 2^26 or more is above every threshold, so the bin energy saturates there
  always_ff @(posedge clk) begin
    if (valid[3]) begin
      if (|square_i[31:26] || |square_q[31:26]) begin
        bin_energy <= ENERGY_MAX;
      end else begin
        bin_energy <= {1'b0, square_i[25:0]} + {1'b0, square_q[25:0]};
      end
      real_magnitude <= real_sum[19] ? 19'(-real_sum) : real_sum[18:0];
      imag_magnitude <= imag_sum[19] ? 19'(-imag_sum) : imag_sum[18:0];
    end
  end

  // stage 5: rb energy and correlation metric, both saturating
  assign energy_total = (first[4] ? 28'd0 : {1'b0, rb_energy}) + {1'b0, bin_energy};
  assign corr_total   = {1'b0, real_magnitude} + {1'b0, imag_magnitude};

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      rb_energy <= energy_total[27] ? ENERGY_MAX : energy_total[26:0];
      if (last[4]) begin
        rb_corr <= corr_total[19] ? CORR_MAX : corr_total[18:0];
      end
    end
  end

  assign rb_valid = valid[5] & last[5];

endmodule
