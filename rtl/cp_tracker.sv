module cp_tracker
  import dss_pkg::LTE_FFT_SIZE;
  import dss_pkg::NR_FFT_SIZE;
  import dss_pkg::LTE_SHORT_CP;
  import dss_pkg::NR_SHORT_CP;
  import dss_pkg::LTE_SYMBOLS;
  import dss_pkg::NR_SYMBOLS;
  import dss_pkg::BUFFER_DEPTH;
#(
  parameter int TECH = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        sample_strobe,
  input  logic [11:0] sample_addr,
  input  logic [14:0] sample_index,
  input  logic [3:0]  subframe_number,
  input  logic [31:0] new_sample,
  output logic        rd_req,
  output logic [11:0] rd_addr,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  input  logic [15:0] threshold,
  output logic        win_req,
  output logic [11:0] win_start,
  output logic [3:0]  win_subframe,
  output logic [4:0]  win_symbol,
  output logic        locked
);

  localparam int N             = (TECH != 0) ? NR_FFT_SIZE : LTE_FFT_SIZE;
  localparam int L             = (TECH != 0) ? NR_SHORT_CP : LTE_SHORT_CP;
  localparam int LONG_CP       = (TECH != 0) ? 88 : 160;
  localparam int LAST_SYMBOL   = ((TECH != 0) ? NR_SYMBOLS : LTE_SYMBOLS) - 1;
  localparam int SLOT_SYMBOLS  = (LAST_SYMBOL + 1) / 2;
  localparam int SEARCH        = 64;
  localparam int POSITION_BITS = (TECH != 0) ? 12 : 13;
  localparam int COUNT_BITS    = (TECH != 0) ? 11 : 12;
  localparam int COUNT_ARMED   = N + L + 1;

  // offset filter, estimate in 1/64 sample
  localparam int FRACTION   = 6;
  localparam int GAIN       = 4;
  localparam int CLAMP      = 16 << FRACTION;
  localparam int AGREE      = 16 << FRACTION;
  localparam int FAR        = 24 << FRACTION;
  localparam int LOCK_COUNT = 5;
  localparam int MISS_LIMIT = 6;
  localparam int BACKOFF    = 24;

  // the metric L samples after the peak is taken up to e + 64 + L, where the measurement is applied and
  // the position moves on to the next symbol
  localparam logic [POSITION_BITS-1:0] AFTER_SHORT  = POSITION_BITS'(SEARCH + L + 1 - N - L);
  localparam logic [POSITION_BITS-1:0] AFTER_LONG   = POSITION_BITS'(SEARCH + L + 1 - N - LONG_CP);
  localparam logic [POSITION_BITS-1:0] SEARCH_FIRST = POSITION_BITS'(-SEARCH);
  localparam logic [POSITION_BITS-1:0] SEARCH_LAST  = POSITION_BITS'(SEARCH);
  localparam logic [POSITION_BITS-1:0] MEASURE_LAST = POSITION_BITS'(SEARCH + L);
  localparam logic [POSITION_BITS-1:0] END_POSITION = '0;

  // product steps: lead energy, lead products, trail energy, trail products
  localparam logic [3:0] STEP_LEAD_ENERGY  = 4'd8;
  localparam logic [3:0] STEP_TRAIL_ENERGY = 4'd10;
  localparam logic [3:0] STEP_DONE         = 4'd12;

  // reads of x(n-N), x(n-L), x(n-L-N)
  logic [1:0]  read_index;
  logic [1:0]  read_select;
  logic [11:0] lagged_addr;
  logic [11:0] read_base;

  // operands
  logic [31:0] lead_sample;
  logic [31:0] lead_reference;
  logic [31:0] trail_sample;
  logic [31:0] trail_reference;
  logic [1:0]  received;
  logic        subtract;
  logic        sample_active;
  logic        restart;
  logic        flush;

  // multiplier
  logic [3:0]         product_step;
  logic [3:0]         next_step;
  logic               product_issue;
  logic               product_energy;
  logic               product_trail;
  logic [31:0]        a_word;
  logic [31:0]        b_word;
  logic [15:0]        a_operand;
  logic [15:0]        b_operand;
  logic               product_negate;
  logic               stage0_valid;
  logic               stage0_imag;
  logic               stage0_energy;
  logic               stage1_valid;
  logic               stage1_imag;
  logic               stage1_energy;
  logic               stage2_product;
  logic               stage2_imag;
  logic               stage2_energy;
  logic [13:0]        product_low;
  logic [13:0]        product_middle;
  logic [3:0]         product_top;

  // adder in three chunks of 14 bits, one chunk a cycle
  logic        op_product;
  logic        op_abs_real;
  logic        op_parts;
  logic        op_combine;
  logic        op_compare;
  logic        op_tail;
  logic [2:0]  chunk_product;
  logic [2:0]  chunk_abs_real;
  logic [2:0]  chunk_parts;
  logic [2:0]  chunk_combine;
  logic [2:0]  chunk_compare;
  logic [2:0]  chunk_tail;
  logic [2:0]  chunk_imag;
  logic [2:0][13:0] chunk_a;
  logic [2:0][13:0] chunk_b;
  logic [2:0][13:0] chunk_sum;
  logic [2:0]  chunk_carry_in;
  logic [2:0]  chunk_carry_out;
  logic [2:0][13:0] product_chunk;
  logic [1:0]  carry;

  // energy adder, same chunks
  logic        op_strength;
  logic [2:0]  chunk_energy;
  logic [2:0]  chunk_strength;
  logic [41:0] metric_scaled;
  logic [2:0][13:0] energy_a;
  logic [2:0][13:0] energy_b;
  logic [2:0][13:0] energy_result;
  logic [2:0]  energy_carry_out;
  logic [1:0]  energy_carry;
  logic [2:0][13:0] sum_energy;
  logic        prominent;

  logic [2:0][13:0] sum_real;
  logic [2:0][13:0] sum_imag;
  logic        real_sign;
  logic        imag_sign;
  logic [41:0] imag_magnitude;
  logic [41:0] imag_half;
  logic [41:0] metric;
  logic [41:0] metric_half;
  logic        real_major;
  logic [41:0] peak;
  logic [41:0] peak_half;
  logic signed [7:0] peak_position;
  logic [POSITION_BITS-1:0] tail_position;
  logic        peak_prominent;
  logic        tail_prominent;
  logic        in_search;
  logic        greater;

  // timeline and lock
  logic [9:0]  phase;
  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] next_position;
  logic [4:0]  symbol;
  logic [4:0]  next_symbol;
  logic        long_next;
  logic        short_cp;
  logic [COUNT_BITS-1:0] count;
  logic        armed;
  logic        search_first;
  logic        measure;
  logic        peak_valid;
  logic        peak_acquire;

  // offset filter
  logic               update;
  logic               commit;
  logic               peak_valid_q;
  logic signed [14:0] error;
  logic signed [13:0] estimate;
  logic signed [11:0] clamped;
  logic signed [11:0] step;
  logic [2:0]         agreed;
  logic [2:0]         misses;
  logic               agree;
  logic               far;
  logic signed [7:0]  target;
  logic               busy;

  // a marker that restarts the timeline clears the tracker like a fall of the enable
  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b0;
    end else begin
      restart <= sample_strobe && enable && (sample_index == '0)
                 && !((symbol == 5'(LAST_SYMBOL)) && (position == END_POSITION));
    end
  end

  assign flush = !enable || restart;

  // read requests
  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= 2'd0;
    end else if (sample_strobe && enable) begin
      read_index <= 2'd1;
    end else if (read_index == 2'd1) begin
      read_index <= 2'd2;
    end else begin
      read_index <= 2'd0;
    end
  end

  assign read_select = sample_strobe ? 2'd0 : read_index;
  assign lagged_addr = sample_addr - 12'(L);
  assign read_base   = (read_select == 2'd0) ? sample_addr : lagged_addr;
  assign rd_addr     = (read_select == 2'd1) ? read_base : read_base - 12'(N);
  assign rd_req      = (sample_strobe & enable) | (read_index != 2'd0);

  // operand capture
  always_ff @(posedge clk) begin
    if (sample_strobe) begin
      lead_sample <= new_sample;
    end
    if (rd_valid) begin
      case (received)
        2'd0:    lead_reference <= rd_data;
        2'd1:    trail_sample <= rd_data;
        default: trail_reference <= rd_data;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      received      <= 2'd3;
      subtract      <= 1'b0;
      sample_active <= 1'b0;
    end else begin
      if (sample_strobe) begin
        sample_active <= enable;
      end
      if (sample_strobe && enable) begin
        received <= 2'd0;
        subtract <= (count >= COUNT_BITS'(L));
      end else begin
        if (rd_valid) begin
          received <= received + 2'd1;
        end
        if (restart) begin
          subtract <= 1'b0;
        end
      end
    end
  end

  // products, x(n) x*(n-N) and |x(n)|^2 added, x(n-L) x*(n-L-N) and |x(n-L)|^2 taken off
  // The first energy product waits for cycle 3, so that it reaches the energy sum after the
  // strength compare of the slot has read it.
  assign product_energy = product_step[3];
  assign product_trail  = product_energy ? product_step[1] : product_step[2];

  always_comb begin
    case (product_step)
      STEP_LEAD_ENERGY:  product_issue = phase[2];
      4'd9:              product_issue = 1'b1;
      STEP_TRAIL_ENERGY: product_issue = received[1];
      4'd11:             product_issue = received[1];
      STEP_DONE:         product_issue = 1'b0;
      default:           product_issue = product_step[2] ? (received == 2'd3) : (received != 2'd0);
    endcase
  end

  always_comb begin
    case (product_step)
      4'd9:    next_step = 4'd0;
      4'd3:    next_step = STEP_TRAIL_ENERGY;
      4'd11:   next_step = 4'd4;
      4'd7:    next_step = STEP_DONE;
      default: next_step = product_step + 4'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      product_step <= STEP_DONE;
    end else if (sample_strobe) begin
      product_step <= STEP_LEAD_ENERGY;
    end else if (product_issue) begin
      product_step <= next_step;
    end
  end

  assign a_word    = product_trail ? trail_sample : lead_sample;
  assign b_word    = product_energy ? a_word : (product_trail ? trail_reference : lead_reference);
  assign a_operand = (product_step[0] ^ (product_step[1] & ~product_energy)) ? a_word[15:0] : a_word[31:16];
  assign b_operand = product_step[0] ? b_word[15:0] : b_word[31:16];

  // products taken off are negated inside the multiplier
  assign product_negate = product_trail ^ (product_step[1] & product_step[0] & ~product_energy);

  booth_multiplier u_multiplier (
    .clk            (clk),
    .a              (a_operand),
    .b              (b_operand),
    .negate         (product_negate),
    .product_low    (product_low),
    .product_middle (product_middle),
    .product_top    (product_top)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage0_valid   <= 1'b0;
      stage1_valid   <= 1'b0;
      stage2_product <= 1'b0;
      stage2_energy  <= 1'b0;
    end else begin
      stage0_valid   <= product_issue & (~product_trail | subtract);
      stage1_valid   <= stage0_valid;
      stage2_product <= stage1_valid & ~stage1_energy;
      stage2_energy  <= stage1_valid & stage1_energy;
    end
  end

  always_ff @(posedge clk) begin
    stage0_imag   <= product_step[1];
    stage1_imag   <= stage0_imag;
    stage2_imag   <= stage1_imag;
    stage0_energy <= product_energy;
    stage1_energy <= stage0_energy;
  end

  // adder operations
  // The metric passes run in the first eight cycles of a sample slot. The first product of the
  // slot reaches chunk k no earlier than cycle 7 + k, after the last metric pass on that chunk.
  assign op_product  = stage2_product;
  assign op_abs_real = sample_strobe;
  assign op_parts    = phase[0];
  assign op_combine  = phase[3];
  assign op_compare  = phase[4];
  assign op_tail     = phase[5];

  assign chunk_product[0]  = op_product;
  assign chunk_abs_real[0] = op_abs_real;
  assign chunk_parts[0]    = op_parts;
  assign chunk_combine[0]  = op_combine;
  assign chunk_compare[0]  = op_compare;
  assign chunk_tail[0]     = op_tail;
  assign chunk_imag[0]     = stage2_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_product[2:1]  <= '0;
      chunk_abs_real[2:1] <= '0;
      chunk_parts[2:1]    <= '0;
      chunk_combine[2:1]  <= '0;
      chunk_compare[2:1]  <= '0;
      chunk_tail[2:1]     <= '0;
    end else begin
      chunk_product[2:1]  <= chunk_product[1:0];
      chunk_abs_real[2:1] <= chunk_abs_real[1:0];
      chunk_parts[2:1]    <= chunk_parts[1:0];
      chunk_combine[2:1]  <= chunk_combine[1:0];
      chunk_compare[2:1]  <= chunk_compare[1:0];
      chunk_tail[2:1]     <= chunk_tail[1:0];
    end
  end

  always_ff @(posedge clk) begin
    chunk_imag[2:1] <= chunk_imag[1:0];
    carry           <= chunk_carry_out[1:0];
  end

  assign product_chunk[0] = product_low;
  assign product_chunk[1] = product_middle;
  assign product_chunk[2] = {{10{product_top[3]}}, product_top};

  assign real_sign = sum_real[2][13];
  assign imag_sign = sum_imag[2][13];

  // ones' complement of a negative part, so |im s| = imag_magnitude + imag_sign
  assign imag_magnitude = sum_imag ^ {42{imag_sign}};
  assign imag_half      = {1'b0, imag_magnitude[41:1]};
  assign metric_half    = {1'b0, metric[41:1]};
  assign peak_half      = {1'b0, peak[41:1]};

  // |re s|, then |re s| - |im s| for the sign only, then max + min / 2, then metric - peak - 1, then
  // floor(peak / 2) - metric for the carry only
  // the passes never share a chunk in one cycle, so the operands are a one-hot and-or
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      chunk_a[k] = ({14{chunk_product[k]}} & (chunk_imag[k] ? sum_imag[k] : sum_real[k]))
                 | ({14{chunk_parts[k] | chunk_compare[k] | (chunk_combine[k] & real_major)}} & metric[14 * k +: 14])
                 | ({14{chunk_combine[k] & ~real_major}} & metric_half[14 * k +: 14])
                 | ({14{chunk_tail[k]}} & peak_half[14 * k +: 14]);
      chunk_b[k] = ({14{chunk_product[k]}} & product_chunk[k])
                 | ({14{chunk_abs_real[k]}} & (sum_real[k] ^ {14{real_sign}}))
                 | ({14{chunk_parts[k]}} & ~imag_magnitude[14 * k +: 14])
                 | ({14{chunk_combine[k] & real_major}} & imag_half[14 * k +: 14])
                 | ({14{chunk_combine[k] & ~real_major}} & imag_magnitude[14 * k +: 14])
                 | ({14{chunk_compare[k]}} & ~peak[14 * k +: 14])
                 | ({14{chunk_tail[k]}} & ~metric[14 * k +: 14]);
    end
  end

  always_comb begin
    if (op_product) begin
      chunk_carry_in[0] = 1'b0;
    end else if (op_abs_real) begin
      chunk_carry_in[0] = real_sign;
    end else if (op_parts) begin
      chunk_carry_in[0] = ~imag_sign;
    end else if (op_combine && real_major) begin
      chunk_carry_in[0] = imag_sign & imag_magnitude[0];
    end else if (op_combine) begin
      chunk_carry_in[0] = imag_sign;
    end else if (op_tail) begin
      chunk_carry_in[0] = 1'b1;
    end else begin
      chunk_carry_in[0] = 1'b0;
    end
  end

  assign chunk_carry_in[2:1] = carry;

  for (genvar k = 0; k < 3; k++) begin : g_chunk
    assign {chunk_carry_out[k], chunk_sum[k]} = {1'b0, chunk_a[k]} + {1'b0, chunk_b[k]} + 15'(chunk_carry_in[k]);
  end

  // correlation sums, 42-bit wrap-around
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      sum_real <= '0;
      sum_imag <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (chunk_product[k] && !chunk_imag[k]) begin
          sum_real[k] <= chunk_sum[k];
        end
        if (chunk_product[k] && chunk_imag[k]) begin
          sum_imag[k] <= chunk_sum[k];
        end
      end
    end
  end

  // metric max(|re s|, |im s|) + min(|re s|, |im s|) / 2, below 2^42
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (chunk_abs_real[k] || chunk_combine[k]) begin
        metric[14 * k +: 14] <= chunk_sum[k];
      end
    end
    if (chunk_parts[2]) begin
      real_major <= chunk_carry_out[2];
    end
    if (chunk_compare[2]) begin
      greater <= chunk_carry_out[2];
    end
  end

  // energy of the newest L samples, and 4 metric - energy - 1 in cycle 5 for the carry only
  assign op_strength       = phase[4];
  assign chunk_energy[0]   = stage2_energy;
  assign chunk_strength[0] = op_strength;
  assign metric_scaled     = {metric[39:0], 2'b00};

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_energy[2:1]   <= '0;
      chunk_strength[2:1] <= '0;
    end else begin
      chunk_energy[2:1]   <= chunk_energy[1:0];
      chunk_strength[2:1] <= chunk_strength[1:0];
    end
    energy_carry <= energy_carry_out[1:0];
  end

  for (genvar k = 0; k < 3; k++) begin : g_energy
    assign energy_a[k] = chunk_energy[k] ? sum_energy[k] : metric_scaled[14 * k +: 14];
    assign energy_b[k] = chunk_energy[k] ? product_chunk[k] : ~sum_energy[k];
    assign {energy_carry_out[k], energy_result[k]} = {1'b0, energy_a[k]} + {1'b0, energy_b[k]}
                                                   + 15'((k == 0) ? chunk_strength[0] : energy_carry[k - 1]);
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      sum_energy <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (chunk_energy[k]) begin
          sum_energy[k] <= energy_result[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_strength[2]) begin
      prominent <= energy_carry_out[2];
    end
  end

  // slot phases after each strobe
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= {phase[8:0], sample_strobe};
    end
  end

  // sample position against the nominal end of the symbol being searched
  assign next_symbol = (symbol == 5'(LAST_SYMBOL)) ? 5'd0 : symbol + 5'd1;
  assign long_next   = (next_symbol == 5'd0) || (next_symbol == 5'(SLOT_SYMBOLS));
  assign short_cp    = (symbol != 5'd0) && (symbol != 5'(SLOT_SYMBOLS));

  always_comb begin
    if (sample_index == '0) begin
      next_position = POSITION_BITS'(1);
    end else if (position == MEASURE_LAST) begin
      next_position = long_next ? AFTER_LONG : AFTER_SHORT;
    end else begin
      next_position = position + POSITION_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      symbol   <= '0;
    end else if (phase[8]) begin
      position <= next_position;
      if (sample_index == '0) begin
        symbol <= 5'(LAST_SYMBOL);
      end else if (position == MEASURE_LAST) begin
        symbol <= next_symbol;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      count <= '0;
    end else if (phase[8] && sample_active && count != COUNT_BITS'(COUNT_ARMED)) begin
      count <= count + COUNT_BITS'(1);
    end
  end

  // peak search over e-64 to e+64, earliest largest metric
  assign search_first = enable && short_cp && (position == SEARCH_FIRST) && (count == COUNT_BITS'(COUNT_ARMED));
  assign in_search    = $signed(position) <= $signed(SEARCH_LAST);

  always_ff @(posedge clk) begin
    if (phase[7] && (search_first || (armed && in_search && greater))) begin
      peak          <= metric;
      peak_position <= position[7:0];
      peak_prominent   <= prominent;
    end
  end

  // the metric L samples after the peak, against half the peak, taken in the cycle in which the peak
  // could still move; a later peak takes its own sample L after it, before the measurement
  assign tail_position = POSITION_BITS'(peak_position) + POSITION_BITS'(L);

  always_ff @(posedge clk) begin
    if (chunk_tail[2] && armed && (position == tail_position)) begin
      tail_prominent <= chunk_carry_out[2];
    end
  end

  // valid above the absolute floor and at a quarter of the energy of the same samples; while acquiring,
  // also at least twice the metric L samples later
  assign peak_valid   = ((|peak[41:32]) || (peak[31:16] >= threshold)) && peak_prominent;
  assign peak_acquire = peak_valid && tail_prominent;
  assign measure      = phase[8] && armed && (position == MEASURE_LAST);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      armed <= 1'b0;
    end else if (phase[7] && search_first) begin
      armed <= 1'b1;
    end else if (measure) begin
      armed <= 1'b0;
    end
  end

  // offset error of the measurement, then its clamped and scaled step, each registered
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      update <= 1'b0;
      commit <= 1'b0;
    end else begin
      update <= measure;
      commit <= update;
    end
  end

  always_ff @(posedge clk) begin
    if (measure) begin
      error <= 15'(signed'({peak_position, 6'd0})) - 15'(estimate);
    end
  end

  assign clamped = (error > 15'sd1024) ? 12'sd1024 : (error < -15'sd1024) ? -12'sd1024 : 12'(error);

  always_ff @(posedge clk) begin
    if (update) begin
      agree        <= (error >= -15'sd1024) && (error <= 15'sd1024);
      far          <= (error < -15'sd1536) || (error > 15'sd1536);
      step         <= locked ? (clamped >>> GAIN) : (clamped >>> agreed);
      peak_valid_q <= locked ? peak_valid : peak_acquire;
    end
  end

  // acquire on agreeing measurements, then follow with the locked gain
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      locked   <= 1'b0;
      agreed   <= 3'd0;
      misses   <= 3'd0;
      estimate <= '0;
    end else if (commit) begin
      if (!locked) begin
        if (!peak_valid_q) begin
          agreed <= 3'd0;
        end else if (agreed == 3'd0 || !agree) begin
          estimate <= 14'({peak_position, 6'd0});
          agreed   <= 3'd1;
        end else begin
          estimate <= estimate + 14'(step);
          agreed   <= agreed + 3'd1;
          if (agreed == 3'(LOCK_COUNT - 1)) begin
            locked <= 1'b1;
            misses <= 3'd0;
          end
        end
      end else begin
        if (peak_valid_q) begin
          estimate <= estimate + 14'(step);
        end
        if (peak_valid_q && !far) begin
          misses <= 3'd0;
        end else if (misses == 3'(MISS_LIMIT - 1)) begin
          locked <= 1'b0;
          agreed <= 3'd0;
        end else begin
          misses <= misses + 3'd1;
        end
      end
    end
  end

  // window end against the nominal end: the estimate rounded, halves up, less the backoff
  always_ff @(posedge clk) begin
    target <= 8'((estimate + 14'sd32) >>> FRACTION) - 8'(BACKOFF);
  end

  // window request when the sample at e + target is written
  always_ff @(posedge clk) begin
    if (rst) begin
      win_req <= 1'b0;
    end else begin
      win_req <= phase[9] && enable && locked && (position == POSITION_BITS'(target));
    end
  end

  assign win_symbol   = symbol;
  assign win_subframe = ((symbol == 5'(LAST_SYMBOL)) && !position[POSITION_BITS-1] && (position != '0))
                        ? ((subframe_number == 4'd0) ? 4'd9 : subframe_number - 4'd1)
                        : subframe_number;
  assign win_start    = sample_addr + 12'(BUFFER_DEPTH - N + 1);

  // checks
  assign busy = (product_step != STEP_DONE) | stage0_valid | stage1_valid | stage2_product | stage2_energy
              | (|chunk_product[2:1]) | (|chunk_energy[2:1]);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sample_strobe && enable && busy))
        else $error("sample strobe while the previous sample is still in the tracker");
      assert (!(|(chunk_product & (chunk_abs_real | chunk_parts | chunk_combine | chunk_compare | chunk_tail))))
        else $error("product and metric pass meet on the adder");
      assert (!(|(chunk_energy & chunk_strength)))
        else $error("energy product and strength compare meet on the energy adder");
      assert (!(rd_valid && received == 2'd3))
        else $error("tracker read response without a request");
    end
  end

endmodule
