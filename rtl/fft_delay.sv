module fft_delay #(
  parameter int DELAY = 1
) (
  input  logic        clk,
  // a flip-flop line needs neither reset nor enable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst,
  input  logic        enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

  if (DELAY <= 32) begin : g_flops

    logic [DELAY-1:0][31:0] line;

    always_ff @(posedge clk) begin
      line[0] <= data_in;
      for (int i = 1; i < DELAY; i++) begin
        line[i] <= line[i-1];
      end
    end

    assign data_out = line[DELAY-1];

  end else if (DELAY == 64) begin : g_single

    // one sample a word, so the upper half of every regfile word stays unused
    logic [5:0]  read_address;
    logic [5:0]  write_address;
    logic [31:0] write_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        read_done;
    logic [31:0] read_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_address  <= 6'd2;
        write_address <= 6'd63;
        read_done     <= 1'b0;
      end else begin
        read_address  <= read_address + 6'd1;
        write_address <= write_address + 6'd1;
        read_done     <= enable;
      end
    end

    always_ff @(posedge clk) begin
      write_data <= data_in;
    end

    regfile_64x64 u_memory (
      .clk        (clk),
      .read       (enable),
      .read_addr  (read_address),
      .rdata      (read_word),
      .write      (enable),
      .write_addr (write_address),
      .wdata      ({32'd0, write_data})
    );

    always_ff @(posedge clk) begin
      if (read_done) begin
        read_data <= read_word[31:0];
      end
    end

    assign data_out = read_data;

  end else begin : g_packed

    // a word is written in the cycle after its last sample arrives and read three cycles before its first sample leaves
    localparam int SAMPLES      = (DELAY == 1024) ? 4 : 2;
    localparam int PHASE_BITS   = $clog2(SAMPLES);
    localparam int WORDS        = DELAY / SAMPLES;
    localparam int ADDRESS_BITS = $clog2(WORDS);
    localparam int WORD_BITS    = 32 * SAMPLES;
    localparam logic [PHASE_BITS-1:0] READ_PHASE  = PHASE_BITS'(1);
    localparam logic [PHASE_BITS-1:0] WRITE_PHASE = PHASE_BITS'(0);
    localparam int                    READ_START  = 4 / SAMPLES;

    logic [PHASE_BITS-1:0]           phase;
    logic [ADDRESS_BITS-1:0]         read_address;
    logic [ADDRESS_BITS-1:0]         write_address;
    logic                            read_cycle;
    logic                            write_cycle;
    logic                            read_done;
    logic [SAMPLES-1:0][31:0]        staging;
    logic [SAMPLES-1:0][31:0]        write_word;
    logic [SAMPLES-1:0][31:0]        read_word;
    logic [WORD_BITS-1:0]            memory_rdata;
    logic [PHASE_BITS-1:0]           next_phase;

    assign read_cycle  = (phase == READ_PHASE);
    assign write_cycle = (phase == WRITE_PHASE);

    // address counters
    always_ff @(posedge clk) begin
      if (rst) begin
        phase         <= '0;
        read_address  <= ADDRESS_BITS'(READ_START);
        write_address <= '1;
        read_done     <= 1'b0;
      end else begin
        phase     <= phase + 1'b1;
        read_done <= enable & read_cycle;
        if (read_cycle) begin
          read_address <= read_address + 1'b1;
        end
        if (write_cycle) begin
          write_address <= write_address + 1'b1;
        end
      end
    end

    // write packing, oldest sample in the lowest lane
    always_ff @(posedge clk) begin
      staging[0] <= data_in;
      for (int i = 1; i < SAMPLES; i++) begin
        staging[i] <= staging[i-1];
      end
    end

    always_comb begin
      for (int i = 0; i < SAMPLES; i++) begin
        write_word[i] = staging[SAMPLES-1-i];
      end
    end

    // macro
    if (DELAY == 128) begin : g_regfile
      regfile_64x64 u_memory (
        .clk        (clk),
        .read       (enable & read_cycle),
        .read_addr  (read_address),
        .rdata      (memory_rdata),
        .write      (enable & write_cycle),
        .write_addr (write_address),
        .wdata      (write_word)
      );
    end else if (DELAY == 256) begin : g_sram_128x64
      sram_128x64 u_memory (
        .clk    (clk),
        .enable (enable & (read_cycle | write_cycle)),
        .write  (write_cycle),
        .addr   (write_cycle ? write_address : read_address),
        .wdata  (write_word),
        .rdata  (memory_rdata)
      );
    end else if (DELAY == 512) begin : g_sram_256x64
      sram_256x64 u_memory (
        .clk    (clk),
        .enable (enable & (read_cycle | write_cycle)),
        .write  (write_cycle),
        .addr   (write_cycle ? write_address : read_address),
        .wdata  (write_word),
        .rdata  (memory_rdata)
      );
    end else begin : g_sram_256x128
      sram_256x128 u_memory (
        .clk    (clk),
        .enable (enable & (read_cycle | write_cycle)),
        .write  (write_cycle),
        .addr   (write_cycle ? write_address : read_address),
        .wdata  (write_word),
        .rdata  (memory_rdata)
      );
    end

    // read unpacking
    always_ff @(posedge clk) begin
      if (read_done) begin
        read_word <= memory_rdata;
      end
    end

    assign next_phase = phase + 1'b1;

    always_ff @(posedge clk) begin
      data_out <= read_word[next_phase];
    end

  end

endmodule
