module occ_accum (
  input  logic         clk,
  input  logic         rst,
  input  logic         inc_valid,
  input  logic         inc_tech,
  input  logic [7:0]   inc_addr,
  input  logic [7:0]   inc_mask,
  input  logic         rd_req,
  input  logic         rd_tech,
  input  logic [7:0]   rd_addr,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic         ready
);

  // increment pipeline: lookup reads the word, fetch registers it, update adds, store writes
  logic         lookup_valid;
  logic         lookup_tech;
  logic [7:0]   lookup_addr;
  logic [7:0]   lookup_mask;
  logic         fetch_valid;
  logic         fetch_tech;
  logic [7:0]   fetch_addr;
  logic [7:0]   fetch_mask;
  logic         update_valid;
  logic         update_tech;
  logic [7:0]   update_addr;
  logic [7:0]   update_mask;
  logic         update_cleared;
  logic         store_valid;
  logic         store_tech;
  logic [7:0]   store_addr;
  logic [127:0] store_data;

  // read-and-clear: held until its map is free, then returned two cycles later
  logic         pending_valid;
  logic         pending_tech;
  logic [7:0]   pending_addr;
  logic [1:0]   pending_wait;
  logic         clear_issue;
  logic         clear_fetch;
  logic         clear_fetch_tech;
  logic         clear_return_tech;
  logic         hit_fetch;
  logic         hit_update;

  logic         sweeping;
  logic [7:0]   sweep_addr;

  logic [1:0]         map_enable;
  logic [1:0]         map_write;
  logic [1:0][7:0]    map_addr;
  logic [1:0][127:0]  map_wdata;
  logic [1:0][127:0]  map_rdata;
  logic [1:0]         map_read;
  logic [1:0][127:0]  map_rdata_q;

  logic [127:0] base;
  logic [127:0] incremented;

  // maps swept to zero after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping   <= 1'b1;
      sweep_addr <= '0;
      ready      <= 1'b0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'd255) begin
        sweeping <= 1'b0;
        ready    <= 1'b1;
      end
    end
  end

  // increment stages
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      fetch_valid  <= 1'b0;
      update_valid <= 1'b0;
      store_valid  <= 1'b0;
    end else begin
      lookup_valid <= inc_valid && ready;
      fetch_valid  <= lookup_valid;
      update_valid <= fetch_valid;
      store_valid  <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_tech    <= inc_tech;
    lookup_addr    <= inc_addr;
    lookup_mask    <= inc_mask;
    fetch_tech     <= lookup_tech;
    fetch_addr     <= lookup_addr;
    fetch_mask     <= lookup_mask;
    update_tech    <= fetch_tech;
    update_addr    <= fetch_addr;
    update_mask    <= fetch_mask;
    update_cleared <= hit_fetch;
    store_tech     <= update_tech;
    store_addr     <= update_addr;
    store_data     <= incremented;
  end

  // a clear between an increment's read and its write empties the word under it,
  // so the increment adds to zero and is sent in the next frame
  assign hit_fetch  = clear_issue && fetch_valid && fetch_tech == pending_tech && fetch_addr == pending_addr;
  assign hit_update = clear_issue && update_valid && update_tech == pending_tech && update_addr == pending_addr;
  assign base       = (update_cleared || hit_update) ? '0 : map_rdata_q[update_tech];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (update_mask[k] && base[16 * k +: 16] != 16'hFFFF) begin
        incremented[16 * k +: 16] = base[16 * k +: 16] + 16'd1;
      end else begin
        incremented[16 * k +: 16] = base[16 * k +: 16];
      end
    end
  end

  // read-and-clear requests
  assign clear_issue = pending_valid
                    && !(lookup_valid && lookup_tech == pending_tech)
                    && !(store_valid && store_tech == pending_tech);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_wait  <= '0;
      clear_fetch   <= 1'b0;
      rd_valid      <= 1'b0;
    end else begin
      if (rd_req && ready) begin
        pending_valid <= 1'b1;
        pending_wait  <= '0;
      end else if (clear_issue) begin
        pending_valid <= 1'b0;
      end else if (pending_valid) begin
        pending_wait <= pending_wait + 2'd1;
      end
      clear_fetch <= clear_issue;
      rd_valid    <= clear_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req) begin
      pending_tech <= rd_tech;
      pending_addr <= rd_addr;
    end
    clear_fetch_tech  <= pending_tech;
    clear_return_tech <= clear_fetch_tech;
  end

  assign rd_data = map_rdata_q[clear_return_tech];

  // map ports
  for (genvar tech = 0; tech < 2; tech++) begin : g_map
    logic lookup_here;
    logic store_here;
    logic clear_here;

    assign lookup_here = lookup_valid && lookup_tech == 1'(tech);
    assign store_here  = store_valid && store_tech == 1'(tech);
    assign clear_here  = clear_issue && pending_tech == 1'(tech);

    always_comb begin
      map_enable[tech] = sweeping || lookup_here || store_here || clear_here;
      map_write[tech]  = sweeping || store_here || clear_here;
      map_wdata[tech]  = store_here ? store_data : '0;
      if (sweeping) begin
        map_addr[tech] = sweep_addr;
      end else if (lookup_here) begin
        map_addr[tech] = lookup_addr;
      end else if (store_here) begin
        map_addr[tech] = store_addr;
      end else begin
        map_addr[tech] = pending_addr;
      end
    end

    sram_256x128 u_map (
      .clk    (clk),
      .enable (map_enable[tech]),
      .write  (map_write[tech]),
      .addr   (map_addr[tech]),
      .wdata  (map_wdata[tech]),
      .rdata  (map_rdata[tech])
    );

    // a clear is a write that returns the old word, so it is registered like a read
    always_ff @(posedge clk) begin
      if (rst) begin
        map_read[tech] <= 1'b0;
      end else begin
        map_read[tech] <= !sweeping && (lookup_here || clear_here);
      end
    end

    always_ff @(posedge clk) begin
      if (map_read[tech]) begin
        map_rdata_q[tech] <= map_rdata[tech];
      end
    end
  end

  // checks
  function automatic logic [127:0] single_counts(input logic [7:0] mask);
    logic [127:0] counts;
    for (int k = 0; k < 8; k++) begin
      counts[16 * k +: 16] = {15'b0, mask[k]};
    end
    return counts;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (lookup_valid) begin
        assert (!(fetch_valid && fetch_tech == lookup_tech) && !(update_valid && update_tech == lookup_tech)
                && !(store_valid && store_tech == lookup_tech))
          else $error("occ_accum: increments to one map less than 4 cycles apart");
      end
      if (rd_req) begin
        assert (ready && !pending_valid) else $error("occ_accum: read-and-clear while busy");
      end
      if (inc_valid) begin
        assert (ready) else $error("occ_accum: increment during the reset sweep");
      end
      if (pending_valid) begin
        assert (pending_wait < 2'd2 || clear_issue) else $error("occ_accum: read-and-clear waited more than 2 cycles");
      end
      if (update_valid && (update_cleared || hit_update)) begin
        assert (incremented == single_counts(update_mask))
          else $error("occ_accum: increment passed by a clear did not start from zero");
      end
      if (clear_issue && lookup_valid) begin
        assert (lookup_tech != pending_tech) else $error("occ_accum: clear and increment read on one map");
      end
    end
  end

endmodule
