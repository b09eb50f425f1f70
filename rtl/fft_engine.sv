module fft_engine
  import dss_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        link_drop,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_first,
  input  logic        in_size,
  input  window_tag_t in_tag,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [10:0] out_bin,
  output logic        out_first,
  output logic        out_last,
  output logic        out_size,
  output window_tag_t out_tag,
  output logic        busy,
  input  logic [2:0]  table_we,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata
);

  localparam int STAGES = 11;

  logic                    window_in;
  logic                    window_out;
  logic [STAGES-1:0]       stage_in_start;
  logic [STAGES-1:0]       stage_in_size;
  logic [STAGES-1:0][31:0] stage_in_data;
  logic [STAGES-1:0]       stage_out_start;
  logic [STAGES-1:0][31:0] stage_out_data;
  // the tag queue keeps the size for the output, so the last stage's copy is unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STAGES-1:0]       stage_out_size;
  /* verilator lint_on UNUSEDSIGNAL */
  window_tag_t             tag_queue [4];
  logic [3:0]              size_queue;
  logic [1:0]              queue_head;
  logic [1:0]              queue_tail;
  logic [2:0]              windows;
  logic [2:0]              windows_next;
  logic [10:0]             bin;
  logic                    active;
  logic                    final_bin;
  window_tag_t             tag;
  logic                    size;

  // input register
  assign window_in         = in_valid & in_first;
  assign stage_in_start[0] = window_in;
  assign stage_in_size[0]  = in_size;

  always_ff @(posedge clk) begin
    stage_in_data[0] <= in_data;
  end

  // stages with delays 1 to 1024, a twiddle rotator after every second one
  for (genvar k = 0; k < STAGES; k++) begin : g_stage

    localparam int OUT_LEAD = (k == 1 || k == 3) ? 2 : ((k == 5 || k == 7 || k == 9) ? 5 : 1);

    fft_stage #(
      .DELAY    (1 << k),
      .ROTATE   (k % 2 == 1 && k < STAGES - 1),
      .LAST     (k == STAGES - 1),
      .OUT_LEAD (OUT_LEAD)
    ) u_stage (
      .clk       (clk),
      .rst       (rst),
      .enable    (busy),
      .in_start  (stage_in_start[k]),
      .in_size   (stage_in_size[k]),
      .in_data   (stage_in_data[k]),
      .out_start (stage_out_start[k]),
      .out_size  (stage_out_size[k]),
      .out_data  (stage_out_data[k])
    );

    if (k == 1 || k == 3) begin : g_constant
      fft_constant_rotator #(
        .POINTS (1 << (k + 3))
      ) u_rotator (
        .clk       (clk),
        .rst       (rst),
        .in_start  (stage_out_start[k]),
        .in_size   (stage_out_size[k]),
        .in_data   (stage_out_data[k]),
        .out_start (stage_in_start[k+1]),
        .out_size  (stage_in_size[k+1]),
        .out_data  (stage_in_data[k+1])
      );
    end else if (k == 5 || k == 7 || k == 9) begin : g_table
      fft_table_rotator #(
        .POINTS ((k == 9) ? 2048 : 1 << (k + 3))
      ) u_rotator (
        .clk         (clk),
        .rst         (rst),
        .enable      (busy),
        .in_start    (stage_out_start[k]),
        .in_size     (stage_out_size[k]),
        .in_data     (stage_out_data[k]),
        .out_start   (stage_in_start[k+1]),
        .out_size    (stage_in_size[k+1]),
        .out_data    (stage_in_data[k+1]),
        .table_we    (table_we[(k-5)/2]),
        .table_addr  (table_addr),
        .table_wdata (table_wdata)
      );
    end else if (k < STAGES - 1) begin : g_direct
      assign stage_in_start[k+1] = stage_out_start[k];
      assign stage_in_size[k+1]  = stage_out_size[k];
      assign stage_in_data[k+1]  = stage_out_data[k];
    end

  end

  // tag queue
  // a link loss marks every window inside the engine, and the classifier drops them
  always_ff @(posedge clk) begin
    if (window_in) begin
      tag_queue[queue_tail]  <= in_tag;
      size_queue[queue_tail] <= in_size;
    end
    if (link_drop) begin
      for (int entry = 0; entry < 4; entry++) begin
        tag_queue[entry].live <= 1'b0;
      end
    end
  end

  // output numbering
  assign window_out   = stage_out_start[STAGES-1];
  assign final_bin    = (bin == {size, 10'h3ff});
  assign windows_next = windows + {2'd0, window_in} - {2'd0, active & final_bin};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      windows    <= '0;
      busy       <= 1'b0;
      bin        <= '0;
      active     <= 1'b0;
      out_valid  <= 1'b0;
      out_first  <= 1'b0;
      out_last   <= 1'b0;
    end else begin
      queue_tail <= queue_tail + {1'b0, window_in};
      queue_head <= queue_head + {1'b0, window_out};
      windows    <= windows_next;
      busy       <= (windows_next != 3'd0);
      bin        <= window_out ? '0 : bin + 1'b1;
      active     <= window_out | (active & ~final_bin);
      out_valid  <= active;
      out_first  <= active & (bin == 11'd0);
      out_last   <= active & final_bin;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (window_out) begin
      tag  <= tag_queue[queue_head];
      size <= size_queue[queue_head];
    end
    out_data <= active ? stage_out_data[STAGES-1] : '0;
    out_bin  <= bin;
    out_size <= size;
    out_tag  <= tag;
    if (link_drop) begin
      tag.live     <= 1'b0;
      out_tag.live <= 1'b0;
    end
  end

  // window count check
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (windows <= 3'd4) else $error("more than four windows inside the fft engine");
    end
  end

endmodule
