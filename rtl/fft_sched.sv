module fft_sched
  import dss_pkg::*;
#(
  parameter int AXC_COUNT = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          run,
  input  logic                          link_drop,
  input  logic [2*AXC_COUNT-1:0]        req_valid,
  input  logic [2*AXC_COUNT-1:0][11:0]  req_start,
  input  logic [2*AXC_COUNT-1:0][3:0]   req_subframe,
  input  logic [2*AXC_COUNT-1:0][4:0]   req_symbol,
  output logic [AXC_COUNT-1:0]          rd_en,
  output logic [11:0]                   rd_addr,
  input  logic [AXC_COUNT-1:0][31:0]    rd_data,
  output logic                          out_valid,
  output logic [31:0]                   out_data,
  output logic                          out_first,
  output logic                          out_size,
  output window_tag_t                   out_tag,
  output logic                          busy
);

  localparam int REQUESTERS = 2 * AXC_COUNT;
  localparam int INDEX_BITS = $clog2(REQUESTERS);
  localparam int GROUPS     = 8;

  logic [REQUESTERS-1:0][11:0]  held_start;
  logic [REQUESTERS-1:0][3:0]   held_subframe;
  logic [REQUESTERS-1:0][4:0]   held_symbol;
  logic [REQUESTERS-1:0]        group_queue [GROUPS];
  logic [2:0]                   group_head;
  logic [2:0]                   group_tail;
  logic [3:0]                   groups;
  logic                         push;
  logic                         pop;
  logic [REQUESTERS-1:0]        head_group;
  logic [REQUESTERS-1:0]        chosen;
  logic [INDEX_BITS-1:0]        chosen_index;
  logic                         next_valid;
  logic [INDEX_BITS-1:0]        next_index;
  logic [11:0]                  next_start;
  logic [3:0]                   next_subframe;
  logic [4:0]                   next_symbol;
  logic                         active;
  logic [10:0]                  count;
  logic                         size;
  logic [INDEX_BITS-2:0]        axc;
  logic [11:0]                  start;
  window_tag_t                  tag;
  logic                         last_read;
  logic                         begin_window;
  logic [10:0]                  reversed;
  logic [2:0]                   read_valid;
  logic [2:0]                   read_first;
  logic [2:0]                   read_negate;
  logic [2:0][INDEX_BITS-2:0]   read_axc;
  logic                         issue_first;
  logic                         issue_negate;
  logic [INDEX_BITS-2:0]        issue_axc;
  logic [31:0]                  sample;

  // request registers, one a tracker
  always_ff @(posedge clk) begin
    for (int i = 0; i < REQUESTERS; i++) begin
      if (req_valid[i]) begin
        held_start[i]    <= req_start[i];
        held_subframe[i] <= req_subframe[i];
        held_symbol[i]   <= req_symbol[i];
      end
    end
  end

  // requests of one cycle form one group, served lowest index first
  // a request in the cycle after a link loss comes from a sample written before it, so it is dropped
  assign push       = run & (|req_valid) & ~link_drop;
  assign head_group = group_queue[group_head];

  always_comb begin
    chosen       = '0;
    chosen_index = '0;
    for (int i = REQUESTERS - 1; i >= 0; i--) begin
      if (head_group[i]) begin
        chosen       = '0;
        chosen[i]    = 1'b1;
        chosen_index = INDEX_BITS'(i);
      end
    end
  end

  assign pop = run & (groups != 4'd0) & (~next_valid | begin_window);

  always_ff @(posedge clk) begin
    if (push) begin
      group_queue[group_tail] <= req_valid;
    end
    if (pop) begin
      group_queue[group_head] <= head_group & ~chosen;
    end
  end

  // group queue
  always_ff @(posedge clk) begin
    if (rst || !run || link_drop) begin
      group_head <= '0;
      group_tail <= '0;
      groups     <= '0;
    end else begin
      if (push) begin
        group_tail <= group_tail + 3'd1;
      end
      if (pop && (head_group == chosen)) begin
        group_head <= group_head + 3'd1;
      end
      groups <= groups + {3'd0, push} - {3'd0, pop && (head_group == chosen)};
    end
  end

  // next window, dropped by a link loss
  always_ff @(posedge clk) begin
    if (rst || !run || link_drop) begin
      next_valid <= 1'b0;
    end else if (pop) begin
      next_valid <= 1'b1;
    end else if (begin_window) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      next_index    <= chosen_index;
      next_start    <= held_start[chosen_index];
      next_subframe <= held_subframe[chosen_index];
      next_symbol   <= held_symbol[chosen_index];
    end
  end

  // window read, one sample a cycle in bit-reversed order
  assign last_read    = active & (count == {size, 10'h3ff});
  assign begin_window = run & next_valid & ~link_drop & (~active | last_read);
  assign busy         = (groups != 4'd0) | next_valid | active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      count  <= '0;
    end else begin
      active <= begin_window | (active & ~last_read);
      count  <= begin_window ? '0 : count + 11'd1;
    end
  end

  // a window being read when the link is lost is marked, and the classifier drops it
  always_ff @(posedge clk) begin
    if (begin_window) begin
      axc          <= next_index[INDEX_BITS-1:1];
      start        <= next_start;
      size         <= ~next_index[0];
      tag.tech     <= next_index[0];
      tag.axc      <= 2'(next_index[INDEX_BITS-1:1]);
      tag.live     <= 1'b1;
      tag.subframe <= next_subframe;
      tag.symbol   <= next_symbol;
    end
    if (link_drop) begin
      tag.live <= 1'b0;
    end
  end

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      reversed[i] = count[10-i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= '0;
    end else begin
      rd_en <= active ? (AXC_COUNT'(1) << axc) : '0;
    end
  end

  // odd time indices form the second half of the bit-reversed order
  always_ff @(posedge clk) begin
    rd_addr      <= start + (size ? {1'b0, reversed} : {2'b00, reversed[10:1]});
    issue_first  <= (count == 11'd0);
    issue_negate <= size ? count[10] : count[9];
    issue_axc    <= axc;
  end

  // read latency of the symbol buffers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], |rd_en};
    end
  end

  always_ff @(posedge clk) begin
    read_first  <= {read_first[1:0], issue_first};
    read_negate <= {read_negate[1:0], issue_negate};
    read_axc    <= {read_axc[1:0], issue_axc};
  end

  assign sample = rd_data[read_axc[2]];

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= read_valid[2];
      out_first <= read_valid[2] & read_first[2];
    end
  end

  // negation saturates -32768 to 32767
  always_ff @(posedge clk) begin
    if (!read_valid[2]) begin
      out_data <= '0;
    end else if (read_negate[2]) begin
      out_data[31:16] <= (sample[31:16] == 16'h8000) ? 16'h7fff : -sample[31:16];
      out_data[15:0]  <= (sample[15:0] == 16'h8000) ? 16'h7fff : -sample[15:0];
    end else begin
      out_data <= sample;
    end
    if (read_valid[2] && read_first[2]) begin
      out_size <= size;
      out_tag  <= tag;
    end
    if (link_drop) begin
      out_tag.live <= 1'b0;
    end
  end

  // a tracker requests again only long after its previous window was read, so eight groups never fill
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && (groups == 4'(GROUPS)))) else $error("window request group queue overflow");
    end
  end

endmodule
