module sym_buffer (
  input  logic             clk,
  input  logic             rst,
  input  logic             wr_valid,
  input  logic [11:0]      wr_addr,
  input  logic [38:0]      wr_data,
  output logic             new_valid,
  output logic [31:0]      new_sample,
  input  logic [1:0]       trk_rd_req,
  input  logic [1:0][11:0] trk_rd_addr,
  output logic [1:0]       trk_rd_valid,
  output logic [1:0][31:0] trk_rd_data,
  input  logic             fft_rd_en,
  input  logic [11:0]      fft_rd_addr,
  output logic [31:0]      fft_rd_data,
  output logic             ecc_error,
  output logic             ecc_corrected
);

  localparam int QUEUE_DEPTH = 3;

  logic [1:0]       fft_busy;
  logic             fft_reading;
  logic             fft_bank;
  logic [38:0]      fft_code;
  logic             fft_decoding;

  logic             write_waiting;
  logic             write_request;
  logic             write_go;
  logic             write_done;
  logic [2:0]       write_age;

  logic [1:0][QUEUE_DEPTH-1:0][11:0] queue_addr;
  logic [1:0][1:0]  queue_count;
  logic [1:0]       head_ready;
  logic [1:0]       pop;
  logic             read_go;
  logic             read_port;
  logic [11:0]      read_addr;
  logic             read_done;
  logic             read_done_port;
  logic             read_done_bank;

  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][10:0] bank_addr;
  logic [10:0]      other_word;
  logic [1:0][38:0] bank_rdata;

  logic [38:0]      track_code;
  logic [31:0]      track_word;
  logic             track_corrected;
  logic             track_uncorrectable;
  logic [31:0]      fft_word;
  logic             fft_corrected;
  logic             fft_uncorrectable;
  logic             fft_error;
  logic             fft_correction;

  // fft read, straight from the scheduler's address register
  assign fft_busy[0] = fft_rd_en & ~fft_rd_addr[9];
  assign fft_busy[1] = fft_rd_en & fft_rd_addr[9];

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_reading  <= 1'b0;
      fft_decoding <= 1'b0;
    end else begin
      fft_reading  <= fft_rd_en;
      fft_decoding <= fft_reading;
    end
  end

  always_ff @(posedge clk) begin
    fft_bank <= fft_rd_addr[9];
  end

  // sample write, second in line
  assign write_request = ~rst & (wr_valid | write_waiting);
  assign write_go      = write_request & ~fft_busy[wr_addr[9]];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_waiting <= 1'b0;
      write_done    <= 1'b0;
    end else begin
      write_waiting <= write_request & ~write_go;
      write_done    <= write_go;
    end
  end

  // tracker queues
  for (genvar port = 0; port < 2; port++) begin : g_queue
    logic [1:0] tail;

    assign head_ready[port] = (queue_count[port] != 2'd0) & ~fft_busy[queue_addr[port][0][9]];
    assign pop[port]        = read_go & (read_port == port);
    assign tail             = queue_count[port] - {1'b0, pop[port]};

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_count[port] <= 2'd0;
      end else begin
        queue_count[port] <= tail + {1'b0, trk_rd_req[port]};
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (trk_rd_req[port] && tail == 2'(i)) begin
          queue_addr[port][i] <= trk_rd_addr[port];
        end else if (pop[port] && i < QUEUE_DEPTH - 1) begin
          queue_addr[port][i] <= queue_addr[port][i + 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(trk_rd_req[port] && queue_count[port] == 2'(QUEUE_DEPTH) && !pop[port]))
          else $error("tracker read queue %0d overflow", port);
      end
    end
  end

  // one tracker read a cycle, lte first, never beside a write
  assign read_go   = ~write_go & (|head_ready);
  assign read_port = ~head_ready[0];
  assign read_addr = read_port ? queue_addr[1][0] : queue_addr[0][0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    read_done_port <= read_port;
    read_done_bank <= read_addr[9];
  end

  // banks
  assign other_word = write_go ? {wr_addr[11:10], wr_addr[8:0]} : {read_addr[11:10], read_addr[8:0]};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank]  = write_go & (wr_addr[9] == bank);
    assign bank_enable[bank] = fft_busy[bank] | bank_write[bank] | (read_go & (read_addr[9] == bank));
    assign bank_addr[bank]   = fft_busy[bank] ? {fft_rd_addr[11:10], fft_rd_addr[8:0]} : other_word;

    sram_2048x39 u_bank (
      .clk    (clk),
      .enable (bank_enable[bank]),
      .write  (bank_write[bank]),
      .addr   (bank_addr[bank]),
      .wdata  (wr_data),
      .rdata  (bank_rdata[bank])
    );
  end

  // fft word registered, then decoded
  always_ff @(posedge clk) begin
    fft_code <= bank_rdata[fft_bank];
  end

  secded_decode u_fft_decode (
    .code          (fft_code),
    .data          (fft_word),
    .corrected     (fft_corrected),
    .uncorrectable (fft_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (fft_decoding) begin
      fft_rd_data <= fft_word;
    end
  end

  // tracker reads and the written sample share one register, decoded behind it
  always_ff @(posedge clk) begin
    if (write_done) begin
      track_code <= wr_data;
    end else if (read_done) begin
      track_code <= bank_rdata[read_done_bank];
    end
  end

  secded_decode u_track_decode (
    .code          (track_code),
    .data          (track_word),
    .corrected     (track_corrected),
    .uncorrectable (track_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      new_valid      <= 1'b0;
      trk_rd_valid   <= '0;
      fft_error      <= 1'b0;
      fft_correction <= 1'b0;
      ecc_error      <= 1'b0;
      ecc_corrected  <= 1'b0;
    end else begin
      new_valid       <= write_done;
      trk_rd_valid[0] <= read_done & ~read_done_port;
      trk_rd_valid[1] <= read_done & read_done_port;
      fft_error       <= fft_decoding & fft_uncorrectable;
      fft_correction  <= fft_decoding & fft_corrected;
      ecc_error       <= fft_error | (new_valid & track_uncorrectable);
      ecc_corrected   <= fft_correction | (new_valid & track_corrected);
    end
  end

  assign new_sample     = track_word;
  assign trk_rd_data[0] = track_word;
  assign trk_rd_data[1] = track_word;

  // checks
  // write_age feeds only the assertions, so synthesis drops it with them
  always_ff @(posedge clk) begin
    if (rst || !write_request || write_go) begin
      write_age <= 3'd0;
    end else begin
      write_age <= write_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_waiting && write_age >= 3'd4 && !write_go))
        else $error("sample write not issued within 4 cycles");
      assert (!(wr_valid && write_waiting))
        else $error("sample write requested while the previous one waits");
    end
  end

endmodule
