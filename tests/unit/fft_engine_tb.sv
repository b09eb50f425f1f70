module fft_engine_tb;

  import dss_pkg::*;

  localparam real PI        = 3.14159265358979323846;
  localparam int  TOLERANCE = 4;

  // noise is kept within a magnitude of 32767, beyond which the rotators saturate
  localparam int  FULL_SCALE = 23170;

  typedef struct {
    real         expected_real;
    real         expected_imag;
    int          bin;
    logic        size;
    window_tag_t tag;
  } expected_t;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        link_drop = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_first = 1'b0;
  logic        in_size = 1'b0;
  window_tag_t in_tag = '0;
  logic        out_valid;
  logic [31:0] out_data;
  logic [10:0] out_bin;
  logic        out_first;
  logic        out_last;
  logic        out_size;
  window_tag_t out_tag;
  logic        busy;
  logic [2:0]  table_we = '0;
  logic [7:0]  table_addr = '0;
  logic [31:0] table_wdata = '0;

  expected_t   expected [$];
  int          errors = 0;
  int          checked = 0;
  int          windows_seen = 0;
  int          worst = 0;
  int          cycle = 0;
  int          first_in_cycle [$];
  int          latency = -1;
  int          windows_entered = 0;
  int          windows_marked = 0;

  fft_engine u_dut (
    .clk         (clk),
    .rst         (rst),
    .link_drop   (link_drop),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_first    (in_first),
    .in_size     (in_size),
    .in_tag      (in_tag),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_bin     (out_bin),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_size    (out_size),
    .out_tag     (out_tag),
    .busy        (busy),
    .table_we    (table_we),
    .table_addr  (table_addr),
    .table_wdata (table_wdata)
  );

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // a link loss marks every window that has entered
  always @(posedge clk) begin
    if (in_valid && in_first) begin
      windows_entered++;
    end
    if (link_drop) begin
      windows_marked = windows_entered;
    end
  end

  function automatic int quantize(real value);
    return int'($floor(value + 0.5));
  endfunction

  function automatic int bit_reverse(int value, int bits);
    int result;
    result = 0;
    for (int i = 0; i < bits; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  function automatic logic [15:0] negate(logic [15:0] value);
    return (value == 16'h8000) ? 16'h7fff : -value;
  endfunction

  function automatic int difference(logic [15:0] actual, real reference);
    int delta;
    delta = int'($signed(actual)) - quantize(reference);
    return (delta < 0) ? -delta : delta;
  endfunction

  // table loads through the write port
  task automatic load_tables();
    int points [3];
    int shift [3];
    points = '{256, 1024, 2048};
    shift  = '{0, 0, 1};
    for (int t = 0; t < 3; t++) begin
      for (int w = 0; w < 256; w++) begin
        real angle;
        int  cosine;
        int  sine;
        angle  = 2.0 * PI * real'(w + shift[t]) / real'(points[t]);
        cosine = quantize(32767.0 * $cos(angle));
        sine   = quantize(32767.0 * $sin(angle));
        @(negedge clk);
        table_we    = 3'(1 << t);
        table_addr  = 8'(w);
        table_wdata = {16'(cosine), 16'(sine)};
      end
    end
    @(negedge clk);
    table_we = '0;
  endtask

  // one window, fed in bit-reversed order with odd time indices negated as fft_sched does,
  // optionally live and with link_drop beside sample drop_at
  task automatic send_window(int size, int kind, int tone, int gap, bit live = 1'b0, int drop_at = -1);
    int          points;
    int          bits;
    int          sample_real [];
    int          sample_imag [];
    real         cosine [];
    real         sine [];
    window_tag_t tag;
    points = (size != 0) ? 2048 : 1024;
    bits   = (size != 0) ? 11 : 10;
    sample_real = new[points];
    sample_imag = new[points];
    cosine = new[points];
    sine   = new[points];
    tag    = window_tag_t'($urandom);
    if (live) begin
      tag.live = 1'b1;
    end
    for (int n = 0; n < points; n++) begin
      cosine[n] = $cos(2.0 * PI * real'(n) / real'(points));
      sine[n]   = $sin(2.0 * PI * real'(n) / real'(points));
      if (kind == 0) begin
        sample_real[n] = int'($urandom_range(0, 2 * FULL_SCALE)) - FULL_SCALE;
        sample_imag[n] = int'($urandom_range(0, 2 * FULL_SCALE)) - FULL_SCALE;
      end else begin
        int phase;
        phase = ((tone - points / 2) * n) % points;
        if (phase < 0) begin
          phase += points;
        end
        sample_real[n] = quantize(30000.0 * cosine[phase]) + int'($urandom_range(0, 200)) - 100;
        sample_imag[n] = quantize(30000.0 * sine[phase]) + int'($urandom_range(0, 200)) - 100;
      end
    end

    repeat (gap) begin
      @(negedge clk);
      link_drop = 1'b0;
      in_valid  = 1'b0;
      in_first  = 1'b0;
      in_data   = '0;
    end
    if (gap > 2100 && busy) begin
      errors++;
      $display("ERROR: busy high after the engine drained");
    end
    for (int j = 0; j < points; j++) begin
      int          n;
      logic [15:0] real_part;
      logic [15:0] imag_part;
      n = bit_reverse(j, bits);
      real_part = 16'(sample_real[n]);
      imag_part = 16'(sample_imag[n]);
      if (j >= points / 2) begin
        real_part = negate(real_part);
        imag_part = negate(imag_part);
      end
      @(negedge clk);
      if (j > 0 && !busy) begin
        errors++;
        $display("ERROR: busy low while a window enters");
      end
      link_drop = (j == drop_at);
      in_valid  = 1'b1;
      in_first  = (j == 0);
      in_size   = 1'(size);
      in_tag    = tag;
      in_data   = {real_part, imag_part};
      if (j == 0) begin
        first_in_cycle.push_back(cycle);
      end
    end

    // reference dft divided by n, bin b at frequency b - n/2
    for (int b = 0; b < points; b++) begin
      expected_t entry;
      real       accumulated_real;
      real       accumulated_imag;
      int        frequency;
      accumulated_real = 0.0;
      accumulated_imag = 0.0;
      frequency = (b - points / 2 + points) % points;
      for (int n = 0; n < points; n++) begin
        int index;
        index = (frequency * n) % points;
        accumulated_real += real'(sample_real[n]) * cosine[index] + real'(sample_imag[n]) * sine[index];
        accumulated_imag += real'(sample_imag[n]) * cosine[index] - real'(sample_real[n]) * sine[index];
      end
      entry.expected_real = accumulated_real / real'(points);
      entry.expected_imag = accumulated_imag / real'(points);
      entry.bin  = b;
      entry.size = 1'(size);
      entry.tag  = tag;
      expected.push_back(entry);
    end
  endtask

  // output check
  always @(negedge clk) begin
    if (!rst && out_valid) begin
      expected_t entry;
      int        error_real;
      int        error_imag;
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR: output with no window outstanding");
      end else begin
        entry = expected.pop_front();
        if (windows_seen < windows_marked) begin
          entry.tag.live = 1'b0;
        end
        error_real = difference(out_data[31:16], entry.expected_real);
        error_imag = difference(out_data[15:0], entry.expected_imag);
        worst = (error_real > worst) ? error_real : worst;
        worst = (error_imag > worst) ? error_imag : worst;
        checked++;
        if (error_real > TOLERANCE || error_imag > TOLERANCE) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR: window %0d bin %0d got (%0d, %0d) expected (%0.2f, %0.2f)", windows_seen, entry.bin,
                     $signed(out_data[31:16]), $signed(out_data[15:0]), entry.expected_real, entry.expected_imag);
          end
        end
        if (out_bin != 11'(entry.bin) || out_size != entry.size || out_tag != entry.tag
            || out_first != (entry.bin == 0) || out_last != (entry.bin == (entry.size ? 2047 : 1023))) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR: window %0d bin %0d sideband bin %0d first %0b last %0b size %0b tag %h", windows_seen,
                     entry.bin, out_bin, out_first, out_last, out_size, out_tag);
          end
        end
        if (out_first) begin
          int started;
          started = first_in_cycle.pop_front();
          if (latency < 0) begin
            latency = cycle - started;
          end else if (cycle - started != latency) begin
            errors++;
            $display("ERROR: window %0d latency %0d, first window %0d", windows_seen, cycle - started, latency);
          end
        end
        if (out_last) begin
          windows_seen++;
        end
      end
    end
    if (!rst && out_valid && !out_last && !busy) begin
      errors++;
      $display("ERROR: busy low while bins are sent");
    end
  end

  initial begin
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    if (busy) begin
      errors++;
      $display("ERROR: busy after reset");
    end
    load_tables();
    repeat (10) @(negedge clk);

    // back to back in both orders
    send_window(1, 0, 0, 0);
    send_window(0, 0, 0, 0);
    send_window(0, 0, 0, 0);
    send_window(1, 0, 0, 0);
    send_window(1, 0, 0, 0);

    // tones on the bins turned by the 45 degree w2048 entry, lte rb 28 and 71
    send_window(1, 1, 768, 37);
    send_window(1, 1, 1280, 0);
    send_window(0, 1, 300, 0);

    // gaps and mixed order
    send_window(0, 0, 0, 2500);
    send_window(1, 0, 0, 1);
    send_window(0, 0, 0, 700);
    send_window(0, 0, 0, 0);

    // a link loss with four windows inside, then one after it
    send_window(0, 0, 0, 2200, 1'b1);
    send_window(0, 0, 0, 0, 1'b1);
    send_window(0, 0, 0, 0, 1'b1);
    send_window(0, 0, 0, 0, 1'b1, 10);
    send_window(0, 0, 0, 0, 1'b1);

    // a link loss as a window enters, and in the four cycles before the first output of the one
    // before it, in its cycle and in the next
    send_window(1, 0, 0, 0, 1'b1);
    send_window(0, 0, 0, 0, 1'b1, 0);
    for (int offset = -4; offset <= 1; offset++) begin
      send_window(1, 0, 0, 0, 1'b1);
      send_window(0, 0, 0, 0, 1'b1, latency - 2048 + offset);
    end

    @(negedge clk);
    link_drop = 1'b0;
    in_valid  = 1'b0;
    in_first  = 1'b0;
    in_data   = '0;
    repeat (2200) @(negedge clk);
    repeat (4) @(negedge clk);

    if (expected.size() != 0) begin
      errors++;
      $display("ERROR: %0d outputs missing", expected.size());
    end
    if (busy) begin
      errors++;
      $display("ERROR: busy after the last window");
    end
    $display("windows %0d, bins checked %0d, worst error %0d lsb (tolerance %0d), latency %0d cycles", windows_seen,
             checked, worst, TOLERANCE, latency);
    if (errors == 0 && windows_seen == 31) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
