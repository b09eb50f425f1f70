module lane_cdc (
  input  logic             rx_clk,
  input  logic             rx_rst,
  input  logic             wr_valid,
  input  logic [3:0][31:0] wr_data,
  input  logic [31:0]      wr_ctrl,
  input  logic             rx_aligned,
  input  logic             core_clk,
  input  logic             core_rst,
  output logic             rd_valid,
  output logic [3:0][38:0] rd_data,
  output logic [31:0]      rd_ctrl,
  output logic             link_up,
  output logic             link_lost
);

  localparam int DEPTH = 4;
  localparam int CLEAR_DELAY = 6;

  logic [3:0][38:0]            wr_code;
  logic [DEPTH-1:0][3:0][38:0] entry_data;
  logic [DEPTH-1:0][31:0]      entry_ctrl;
  logic                        flush;
  logic                        flush_rx;
  logic [CLEAR_DELAY-1:0]      reset_age;
  logic [2:0]                  wr_gray;
  logic [2:0]                  wr_ptr;
  logic [2:0]                  wr_ptr_next;
  logic [2:0]                  wr_gray_core;
  logic [2:0]                  wr_ptr_core;
  logic [2:0]                  gray_previous;
  logic                        pointer_stable;
  logic [1:0]                  stable_count;
  logic                        rx_ready_core;
  logic                        rx_reset_core;
  logic                        rx_down;
  logic [2:0]                  rd_ptr;
  logic                        empty;
  logic                        read;

  // encode
  for (genvar lane = 0; lane < 4; lane++) begin : g_encode
    secded_encode u_encode (
      .data (wr_data[lane]),
      .code (wr_code[lane])
    );
  end

  // storage
  // the slot at wr_ptr is invisible to the read side, so it is written on every word_valid
  always_ff @(posedge rx_clk) begin
    if (wr_valid) begin
      entry_data[wr_ptr[1:0]] <= wr_code;
      entry_ctrl[wr_ptr[1:0]] <= wr_ctrl;
    end
  end

  // flush state seen by the rx side
  sync_2ff #(
    .WIDTH (1)
  ) u_flush_sync (
    .clk      (rx_clk),
    .data_in  (flush),
    .data_out (flush_rx)
  );

  // edges spent in reset
  always_ff @(posedge rx_clk) begin
    reset_age <= rx_rst ? {reset_age[CLEAR_DELAY-2:0], 1'b1} : '0;
  end

  // write pointer
  // one gray register holds the pointer, so that any power-up value is a consistent pointer. it is
  // cleared only when the flush is seen after CLEAR_DELAY edges in reset, because a jump seen by a
  // read side still out of flush would deliver phantom words
  assign wr_ptr      = {wr_gray[2], wr_gray[2] ^ wr_gray[1], wr_gray[2] ^ wr_gray[1] ^ wr_gray[0]};
  assign wr_ptr_next = wr_ptr + 3'd1;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      if (reset_age[CLEAR_DELAY-1] && flush_rx) begin
        wr_gray <= '0;
      end
    end else if (wr_valid && !flush_rx) begin
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // synchronizers into core_clk
  sync_2ff #(
    .WIDTH (3)
  ) u_pointer_sync (
    .clk      (core_clk),
    .data_in  (wr_gray),
    .data_out (wr_gray_core)
  );

  // rx_rst is passed as well as the aligned flag, so that a reset with rx_fclk stopped
  // still takes the link down
  sync_2ff #(
    .WIDTH (2)
  ) u_state_sync (
    .clk      (core_clk),
    .data_in  ({rx_aligned, rx_rst}),
    .data_out ({rx_ready_core, rx_reset_core})
  );

  assign wr_ptr_core = {wr_gray_core[2],
                        wr_gray_core[2] ^ wr_gray_core[1],
                        wr_gray_core[2] ^ wr_gray_core[1] ^ wr_gray_core[0]};

  assign rx_down = !rx_ready_core || rx_reset_core;

  // pointer stability
  assign pointer_stable = wr_gray_core == gray_previous;

  always_ff @(posedge core_clk) begin
    gray_previous <= wr_gray_core;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || rx_down || !pointer_stable) begin
      stable_count <= '0;
    end else if (stable_count != 2'd2) begin
      stable_count <= stable_count + 1'b1;
    end
  end

  // flush state
  always_ff @(posedge core_clk) begin
    if (core_rst || rx_down) begin
      flush <= 1'b1;
    end else if (pointer_stable && stable_count == 2'd2) begin
      flush <= 1'b0;
    end
  end

  assign link_up = !flush;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      link_lost <= 1'b0;
    end else begin
      link_lost <= !flush && rx_down;
    end
  end

  // read side
  assign empty = rd_ptr == wr_ptr_core;
  assign read  = !flush && !rx_down && !empty;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rd_ptr <= '0;
    end else if (flush) begin
      rd_ptr <= wr_ptr_core;
    end else if (read) begin
      rd_ptr <= rd_ptr + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read) begin
      rd_data <= entry_data[rd_ptr[1:0]];
      rd_ctrl <= entry_ctrl[rd_ptr[1:0]];
    end
  end

endmodule
