package map_probe;

  int unsigned same_map = 0;
  int unsigned other_map = 0;

  // per occupancy map and word, the last read and the writes after it
  realtime read_time [2][256];
  bit      read_open [2][256];
  int      writes [2][256];
  int      maps = 0;

endpackage

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0] addr_in,
  input             we_in,
  input      [127:0] wd_in,
  input             clk,
  input             ce_in
);

  import map_probe::*;

  reg [127:0] mem [0:255];

  // read before write, output unknown after a cycle without enable
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

  // bench probe on the occupancy maps, which sit in the accumulator
  // An increment reads a word and writes it back three cycles later, and a read-and-clear is one write.
  // A write that lands between an increment's read and its write back is a meeting of the two on that word.
  // With +map_log every access of a map is printed, which is how a case is timed against the increments.
  integer  map = -1;
  realtime last_edge = 0.0;
  realtime period = 1.0e30;
  integer  other;
  bit      log_accesses = 1'b0;
  string   path;

  initial begin : find_map
    log_accesses = $test$plusargs("map_log");
    path = $sformatf("%m");
    for (int i = 0; i + 9 <= path.len(); i++)
      if (path.substr(i, i + 8) == "occ_accum" && maps < 2) begin
        map = maps;
        maps = maps + 1;
        disable find_map;
      end
  end

  always @(posedge clk) begin
    if ($realtime - last_edge < period && last_edge > 0.0)
      period = $realtime - last_edge;
    last_edge = $realtime;
    if (map >= 0 && ce_in && !$isunknown({we_in, addr_in})) begin
      if (log_accesses)
        $display("map %0d at %0.3f ns: %s word %0d, data %s", map, $realtime, we_in ? "write" : "read", addr_in,
                 wd_in == 0 ? "zero" : "set");
      other = 1 - map;
      if (!we_in) begin
        read_open[map][addr_in] = 1'b1;
        read_time[map][addr_in] = $realtime;
        writes[map][addr_in] = 0;
      end else begin
        if (read_open[map][addr_in] && $realtime - read_time[map][addr_in] < 3.5 * period) begin
          writes[map][addr_in] = writes[map][addr_in] + 1;
          if (writes[map][addr_in] == 2)
            same_map = same_map + 1;
        end else begin
          read_open[map][addr_in] = 1'b0;
        end
        if (read_open[other][addr_in] && writes[other][addr_in] == 0 && $realtime - read_time[other][addr_in] < 3.5 * period)
          other_map = other_map + 1;
      end
    end
  end

endmodule
