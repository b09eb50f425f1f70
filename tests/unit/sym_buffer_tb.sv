`timescale 1ns / 1ps

module sym_buffer_tb;

  localparam int WINDOWS        = 400;
  localparam int RESET_WINDOW   = 200;
  localparam int READ_LATENCY   = 30;
  localparam int FFT_LATENCY    = 3;
  localparam int WRITE_WAIT     = 4;
  localparam int BANK_RUN_LIMIT = 4;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             wr_valid = 1'b0;
  logic [11:0]      wr_addr = '0;
  logic [38:0]      wr_data = '0;
  logic             new_valid;
  logic [31:0]      new_sample;
  logic [1:0]       trk_rd_req = '0;
  logic [1:0][11:0] trk_rd_addr = '0;
  logic [1:0]       trk_rd_valid;
  logic [1:0][31:0] trk_rd_data;
  logic             fft_rd_en = 1'b0;
  logic [11:0]      fft_rd_addr = '0;
  logic [31:0]      fft_rd_data;
  logic             ecc_error;
  logic             ecc_corrected;

  always #1 clk = ~clk;

  sym_buffer dut (
    .clk          (clk),
    .rst          (rst),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .new_valid    (new_valid),
    .new_sample   (new_sample),
    .trk_rd_req   (trk_rd_req),
    .trk_rd_addr  (trk_rd_addr),
    .trk_rd_valid (trk_rd_valid),
    .trk_rd_data  (trk_rd_data),
    .fft_rd_en    (fft_rd_en),
    .fft_rd_addr  (fft_rd_addr),
    .fft_rd_data  (fft_rd_data),
    .ecc_error    (ecc_error),
    .ecc_corrected (ecc_corrected)
  );

  // word kinds in the buffer
  localparam int CLEAN   = 0;
  localparam int SINGLE  = 1;
  localparam int DOUBLE  = 2;
  localparam int UNKNOWN = 3;

  typedef struct {
    int          due;
    int          issued;
    logic [11:0] addr;
  } read_t;

  logic [31:0] shadow_data [4096];
  int          shadow_kind [4096];

  read_t       fft_expect [$];
  read_t       track_expect [2][$];

  int cycle = 0;
  int failures = 0;
  bit ecc_expected = 0;
  bit corrected_expected = 0;
  bit ecc_checked = 0;
  int errors_seen = 0;
  int corrected_seen = 0;
  int corrected_pulses = 0;
  int corrected_writes = 0;

  // writer state
  logic [11:0] write_ptr = '0;
  int          next_write = 0;
  int          write_cycle = -1;
  int          write_kind = CLEAN;
  logic [31:0] write_word;
  bit          write_open = 0;
  bit          sample_open = 0;
  int          write_wait_max = 0;

  // tracker request state
  int          track_left [2] = '{0, 0};
  int          track_next [2] = '{0, 0};
  bit          one_bank_mode = 0;
  bit          late_mode = 0;
  logic        one_bank;
  int          track_latency_max [2] = '{0, 0};

  // fft state
  int          fft_size = 0;
  int          fft_index = 0;
  logic [11:0] fft_start;
  int          fft_gap = 0;
  int          windows_done = 0;
  int          lte_windows = 0;
  int          nr_windows = 0;
  int          bank_run [2] = '{0, 0};
  int          bank_run_max [2] = '{0, 0};
  int          reset_cycles = 8;
  bit          reset_done = 0;

  function automatic logic [38:0] encode(input logic [31:0] data);
    logic [6:0] check = '0;
    for (int i = 0; i < 32; i++) begin
      if (data[i]) begin
        check ^= dss_pkg::SECDED_COLUMNS[7 * i +: 7];
      end
    end
    return {check, data};
  endfunction

  function automatic logic [38:0] corrupt(input logic [38:0] code, input int kind);
    int first;
    int second;
    first = $urandom_range(38);
    second = (first + 1 + $urandom_range(37)) % 39;
    if (kind >= SINGLE) begin
      code[first] = ~code[first];
    end
    if (kind == DOUBLE) begin
      code[second] = ~code[second];
    end
    return code;
  endfunction

  function automatic int pick_kind();
    int roll = $urandom_range(99);
    if (roll < 4) begin
      return SINGLE;
    end
    if (roll < 6) begin
      return DOUBLE;
    end
    return CLEAN;
  endfunction

  function automatic logic [11:0] bitrev(input int value, input int bits);
    logic [11:0] result = '0;
    for (int i = 0; i < bits; i++) begin
      result[bits - 1 - i] = value[i];
    end
    return result;
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // random start, errors spread over the whole buffer
  initial begin
    for (int addr = 0; addr < 4096; addr++) begin
      automatic logic [31:0] word = $urandom;
      automatic int kind = pick_kind();
      automatic logic [38:0] code = corrupt(encode(word), kind);
      shadow_data[addr] = word;
      shadow_kind[addr] = kind;
      if (addr[9]) begin
        dut.g_bank[1].u_bank.u_macro.mem[{addr[11:10], addr[8:0]}] = code;
      end else begin
        dut.g_bank[0].u_bank.u_macro.mem[{addr[11:10], addr[8:0]}] = code;
      end
    end
    write_ptr = 12'($urandom);
    bank_runs();
  end

  // longest bank runs over every start address and both sizes, inside a window and where two windows meet
  task automatic bank_runs();
    int longest [2] = '{0, 0};
    int first_run = 0;
    int last_run = 0;
    for (int size_index = 0; size_index < 2; size_index++) begin
      int bits = (size_index == 0) ? 11 : 10;
      for (int start = 0; start < 4096; start++) begin
        logic previous;
        int run = 0;
        int first = 0;
        for (int j = 0; j < (1 << bits); j++) begin
          logic [11:0] addr = 12'(start) + bitrev(j, bits);
          run = (j > 0 && addr[9] == previous) ? run + 1 : 1;
          previous = addr[9];
          if (first == 0 && j > 0 && run == 1) begin
            first = j;
          end
          if (run > longest[size_index]) begin
            longest[size_index] = run;
          end
        end
        if (first > first_run) begin
          first_run = first;
        end
        if (run > last_run) begin
          last_run = run;
        end
      end
    end
    $display("fft bank runs over all start addresses: lte %0d, nr %0d, across back-to-back windows at most %0d",
             longest[0], longest[1], first_run + last_run);
    if (longest[0] > BANK_RUN_LIMIT || longest[1] > BANK_RUN_LIMIT || first_run + last_run > BANK_RUN_LIMIT) begin
      fail("fft reads one bank for more than 4 cycles");
    end
  endtask

  always @(posedge clk) begin
    bit expect_ecc;
    bit expect_corrected;
    bit check_ecc;

    cycle++;
    expect_ecc = 0;
    expect_corrected = 0;
    check_ecc = 1;

    // outputs of the cycle that just ended
    if (fft_expect.size() > 0 && fft_expect[0].due == cycle) begin
      automatic read_t entry = fft_expect.pop_front();
      automatic int kind = shadow_kind[entry.addr];
      if (kind == UNKNOWN) begin
        check_ecc = 0;
      end else begin
        expect_ecc |= (kind == DOUBLE);
        expect_corrected |= (kind == SINGLE);
        if (kind != DOUBLE && fft_rd_data !== shadow_data[entry.addr]) begin
          fail($sformatf("fft read of %03h gave %08h, expected %08h", entry.addr, fft_rd_data, shadow_data[entry.addr]));
        end
        corrected_seen += (kind == SINGLE);
      end
    end

    if (new_valid) begin
      if (!sample_open) begin
        fail("new_valid without a written sample");
      end else if (cycle - write_cycle > WRITE_WAIT + 3) begin
        fail("new_valid late");
      end
      sample_open = 0;
      expect_ecc |= (write_kind == DOUBLE);
      expect_corrected |= (write_kind == SINGLE);
      corrected_writes += (write_kind == SINGLE);
      if (write_kind != DOUBLE && new_sample !== write_word) begin
        fail($sformatf("new_sample %08h, expected %08h", new_sample, write_word));
      end
    end

    for (int port = 0; port < 2; port++) begin
      if (trk_rd_valid[port]) begin
        if (track_expect[port].size() == 0) begin
          fail($sformatf("tracker %0d response without a request", port));
        end else begin
          automatic read_t entry = track_expect[port].pop_front();
          automatic int kind = shadow_kind[entry.addr];
          automatic int latency = cycle - 1 - entry.issued;
          if (latency > track_latency_max[port]) begin
            track_latency_max[port] = latency;
          end
          if (latency > READ_LATENCY) begin
            fail($sformatf("tracker %0d response after %0d cycles", port, latency));
          end
          // tracker reads never raise ecc_error or ecc_corrected: after a reset they read words that were never written
          if (kind != UNKNOWN) begin
            if (kind != DOUBLE && trk_rd_data[port] !== shadow_data[entry.addr]) begin
              fail($sformatf("tracker %0d read of %03h gave %08h, expected %08h", port, entry.addr, trk_rd_data[port], shadow_data[entry.addr]));
            end
          end
        end
      end
    end

    // both flags follow the data they belong to by one cycle
    if (ecc_checked && !rst && ecc_error !== ecc_expected) begin
      fail($sformatf("ecc_error %b, expected %b", ecc_error, ecc_expected));
    end
    if (ecc_checked && !rst && ecc_corrected !== corrected_expected) begin
      fail($sformatf("ecc_corrected %b, expected %b", ecc_corrected, corrected_expected));
    end
    errors_seen += int'(ecc_error);
    corrected_pulses += int'(ecc_corrected);
    ecc_expected = expect_ecc;
    corrected_expected = expect_corrected;
    ecc_checked = check_ecc && !rst;

    for (int port = 0; port < 2; port++) begin
      if (track_expect[port].size() > 0 && cycle - 1 - track_expect[port][0].issued > READ_LATENCY) begin
        fail($sformatf("tracker %0d response missing", port));
        void'(track_expect[port].pop_front());
      end
    end

    // write issue time, seen at the macro
    if (write_open && !rst && (dut.bank_write[0] || dut.bank_write[1])) begin
      write_open = 0;
      if (cycle - 1 - write_cycle > write_wait_max) begin
        write_wait_max = cycle - 1 - write_cycle;
      end
      if (cycle - 1 - write_cycle > WRITE_WAIT) begin
        fail($sformatf("write issued %0d cycles after wr_valid", cycle - 1 - write_cycle));
      end
    end

    // fft bank runs
    for (int bank = 0; bank < 2; bank++) begin
      if (fft_rd_en && fft_rd_addr[9] == 1'(bank)) begin
        bank_run[bank]++;
        if (bank_run[bank] > bank_run_max[bank]) begin
          bank_run_max[bank] = bank_run[bank];
        end
      end else begin
        bank_run[bank] = 0;
      end
    end

    // inputs for the next cycle
    wr_valid <= 1'b0;
    trk_rd_req <= '0;
    fft_rd_en <= 1'b0;

    // reset in mid-traffic, once
    if (!reset_done && windows_done == RESET_WINDOW && fft_size != 0 && fft_index == 700) begin
      reset_cycles = 16;
      reset_done = 1;
    end

    if (reset_cycles > 0) begin
      reset_cycles--;
      rst <= 1'b1;
      fft_expect.delete();
      track_expect[0].delete();
      track_expect[1].delete();
      track_left = '{0, 0};
      if (write_open) begin
        shadow_kind[wr_addr] = UNKNOWN;
      end
      write_open = 0;
      sample_open = 0;
      next_write = cycle + 1;
      fft_size = 0;
      fft_gap = 0;
    end else begin
      rst <= 1'b0;

      // sample writer, 35 to 37 cycles apart
      if (cycle >= next_write) begin
        automatic logic [31:0] word = $urandom;
        automatic int kind = pick_kind();
        write_ptr = write_ptr + 12'd1;
        write_word = word;
        write_kind = kind;
        write_cycle = cycle;
        write_open = 1;
        sample_open = 1;
        shadow_data[write_ptr] = word;
        shadow_kind[write_ptr] = kind;
        wr_valid <= 1'b1;
        wr_addr <= write_ptr;
        wr_data <= corrupt(encode(word), kind);
        next_write = cycle + 35 + $urandom_range(2);
      end

      // tracker reads, three a port after each new sample
      if (new_valid) begin
        one_bank_mode = ($urandom_range(3) == 0);
        one_bank = 1'($urandom);
        // a quarter of the reads are held back to meet the next write
        late_mode = ($urandom_range(3) == 0);
        for (int port = 0; port < 2; port++) begin
          track_left[port] = 3;
          track_next[port] = late_mode ? next_write - 3 + $urandom_range(3) : cycle + $urandom_range(2);
        end
      end

      for (int port = 0; port < 2; port++) begin
        if (track_left[port] > 0 && cycle >= track_next[port] && track_expect[port].size() < 3) begin
          logic [11:0] addr;
          read_t entry;
          addr = write_ptr - 12'd3 - 12'($urandom_range(4000));
          if (one_bank_mode) begin
            addr[9] = one_bank;
          end
          trk_rd_req[port] <= 1'b1;
          trk_rd_addr[port] <= addr;
          entry.due = 0;
          entry.issued = cycle;
          entry.addr = addr;
          track_expect[port].push_back(entry);
          track_left[port]--;
          track_next[port] = cycle + 1 + (($urandom_range(3) == 0) ? 1 : 0);
        end
      end

      // fft windows in bit-reversed order, mostly back to back
      if (fft_size == 0) begin
        if (fft_gap > 0) begin
          fft_gap--;
        end else begin
          fft_size = ($urandom_range(1) == 0) ? 2048 : 1024;
          fft_index = 0;
          fft_start = write_ptr - 12'(fft_size) - 12'($urandom_range(4096 - fft_size - 200));
          if (fft_size == 2048) begin
            lte_windows++;
          end else begin
            nr_windows++;
          end
        end
      end

      if (fft_size != 0) begin
        read_t entry;
        logic [11:0] addr;
        addr = fft_start + bitrev(fft_index, (fft_size == 2048) ? 11 : 10);
        fft_rd_en <= 1'b1;
        fft_rd_addr <= addr;
        entry.due = cycle + FFT_LATENCY + 1;
        entry.issued = cycle;
        entry.addr = addr;
        fft_expect.push_back(entry);
        fft_index++;
        if (fft_index == fft_size) begin
          fft_size = 0;
          windows_done++;
          fft_gap = ($urandom_range(3) == 0) ? $urandom_range(40) : 0;
        end
      end
    end

    if (windows_done == WINDOWS) begin
      $display("windows: %0d lte, %0d nr, one mid-traffic reset", lte_windows, nr_windows);
      $display("longest fft run on one bank: bank 0 %0d, bank 1 %0d cycles (limit %0d)", bank_run_max[0], bank_run_max[1], BANK_RUN_LIMIT);
      $display("longest write wait: %0d cycles (limit %0d)", write_wait_max, WRITE_WAIT);
      $display("longest tracker read latency: lte %0d, nr %0d cycles (limit %0d)", track_latency_max[0], track_latency_max[1], READ_LATENCY);
      $display("corrected fft reads: %0d, corrected writes: %0d, ecc_corrected pulses: %0d, ecc_error pulses: %0d",
               corrected_seen, corrected_writes, corrected_pulses, errors_seen);
      if (bank_run_max[0] > BANK_RUN_LIMIT || bank_run_max[1] > BANK_RUN_LIMIT) begin
        fail("fft read a bank for too long");
      end
      if (corrected_seen == 0 || corrected_writes == 0 || corrected_pulses == 0 || errors_seen == 0) begin
        fail("no corrected or uncorrectable word seen");
      end
      if (failures == 0) begin
        $display("UNIT PASS");
      end else begin
        $display("UNIT FAIL");
      end
      $finish;
    end
  end

endmodule
