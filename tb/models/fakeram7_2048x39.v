module fakeram7_2048x39 (
  output reg [38:0] rd_out,
  input      [10:0] addr_in,
  input             we_in,
  input      [38:0] wd_in,
  input             clk,
  input             ce_in
);

  localparam INJECT_LIMIT = 16;

  reg [38:0] mem [0:2047];

  // error injection for the bench: a write whose data bits equal an entry's sample is stored with the
  // entry's bits inverted, once, so that later reads of that word see a single or double error
  reg [71:0] inject [0:INJECT_LIMIT - 1];
  reg        injected [0:INJECT_LIMIT - 1];
  integer    inject_count = 0;
  reg [38:0] stored;
  string     path;

  initial
    path = $sformatf("%m");

  initial begin : load_injections
    string case_name;
    integer handle;
    for (int i = 0; i < INJECT_LIMIT; i++) begin
      inject[i] = {72{1'b1}};
      injected[i] = 1'b0;
    end
    if (!$value$plusargs("case=%s", case_name))
      disable load_injections;
    handle = $fopen({"tests/cases/", case_name, "/inject.hex"}, "r");
    if (handle == 0)
      disable load_injections;
    $fclose(handle);
    $readmemh({"tests/cases/", case_name, "/inject.hex"}, inject);
    while (inject_count < INJECT_LIMIT && inject[inject_count] != {72{1'b1}})
      inject_count = inject_count + 1;
  end

  // read before write, output unknown after a cycle without enable
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        stored = wd_in;
        for (int i = 0; i < inject_count; i++)
          if (!injected[i] && wd_in[31:0] == inject[i][31:0]) begin
            stored = wd_in ^ inject[i][70:32];
            injected[i] = 1'b1;
            $display("note: %s stores sample %08h at word %0d with bits %010h inverted", path, wd_in[31:0], addr_in, inject[i][70:32]);
          end
        mem[addr_in] <= stored;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {39{1'bx}};
    end
  end

endmodule
