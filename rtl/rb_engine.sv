module rb_engine #(
  parameter logic TECH = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        window_start,
  input  logic [3:0]  window_subframe,
  input  logic [4:0]  window_symbol,
  input  logic [1:0]  window_axc,
  input  logic        window_end,
  input  logic        discard,
  input  logic        windows_stopped,
  input  logic [15:0] energy_threshold,
  input  logic [17:0] energy_triple,
  input  logic [15:0] corr_threshold,
  input  logic [17:0] corr_triple,
  output logic        first_window,
  output logic        mem_req,
  output logic        mem_merge,
  output logic [7:0]  mem_addr,
  input  logic        mem_grant,
  input  logic        mem_rvalid,
  input  logic [63:0] mem_rdata,
  output logic [63:0] merge_wdata,
  output logic        inc_req,
  output logic [7:0]  inc_addr,
  output logic [7:0]  inc_mask,
  input  logic        inc_grant,
  output logic        done_req,
  output logic [3:0]  done_mask,
  input  logic        done_grant,
  output logic        slot_req,
  output logic [3:0]  slot_subframe,
  output logic        slot_number,
  input  logic        slot_grant,
  output logic        sweep_active,
  output logic [6:0]  swept_count
);

  localparam int          RB_COUNT     = TECH ? 51 : 100;
  localparam int          GROUP_COUNT  = TECH ? 7 : 13;
  localparam int          SLOT_SYMBOLS = TECH ? 14 : 7;
  localparam logic [7:0]  RB_BASE      = TECH ? 8'd128 : 8'd0;
  localparam logic [7:0]  FLAG_BASE    = TECH ? 8'd179 : 8'd100;
  localparam logic [6:0]  LAST_RB      = 7'(RB_COUNT - 1);
  localparam logic [3:0]  LAST_GROUP   = 4'(GROUP_COUNT - 1);
  localparam logic [3:0]  LAST_SYMBOL  = 4'(SLOT_SYMBOLS - 1);
  localparam logic [14:0] DEADLINE     = 15'd16384;

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    RB_READ,
    RB_WAIT,
    FLAG_READ,
    FLAG_WAIT,
    PRESENCE_READ,
    PRESENCE_WAIT,
    SCAN,
    WORD_READ,
    WORD_WAIT,
    INCREMENT,
    FINISH
  } state_t;

  // slot of a symbol: subframe and slot bit, and its index in the slot
  function automatic logic [4:0] slot_of(input logic [3:0] subframe_number, input logic [4:0] symbol_number);
    if (TECH) begin
      return {subframe_number, symbol_number >= 5'd14};
    end else begin
      return {subframe_number, symbol_number >= 5'd7};
    end
  endfunction

  function automatic logic [3:0] index_in_slot(input logic [4:0] symbol_number);
    if (TECH) begin
      return 4'(symbol_number >= 5'd14 ? symbol_number - 5'd14 : symbol_number);
    end else begin
      return 4'(symbol_number >= 5'd7 ? symbol_number - 5'd7 : symbol_number);
    end
  endfunction

  function automatic logic is_reference(input logic [3:0] index);
    if (TECH) begin
      return index == 4'd2;
    end else begin
      return index == 4'd0 || index == 4'd4;
    end
  endfunction

  function automatic logic [2:0] count_ones(input logic [3:0] mask);
    return 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
  endfunction

  function automatic logic [17:0] scaled(input logic [15:0] single, input logic [17:0] triple, input logic [2:0] count);
    case (count)
      3'd1:    return {2'b0, single};
      3'd2:    return {1'b0, single, 1'b0};
      3'd3:    return triple;
      default: return {single, 2'b0};
    endcase
  endfunction

  function automatic logic [7:0] byte_of(input logic [63:0] word, input logic [2:0] index);
    return word[8 * index +: 8];
  endfunction

  // open symbol
  logic        open_valid;
  logic [3:0]  open_subframe;
  logic [4:0]  open_symbol;
  logic [3:0]  open_mask;
  logic [14:0] open_age;
  logic        window_active;
  logic        new_symbol;
  logic        deadline_close;
  logic        close;
  logic [4:0]  start_slot;

  // slot of the last opened symbol and a pending decision request
  logic        last_slot_valid;
  logic [4:0]  last_slot;
  logic        decide_request;
  logic [4:0]  decide_slot;

  // closed symbol waiting for its sweep
  logic        sweep_pending;
  logic [4:0]  sweep_slot;
  logic [3:0]  sweep_index;
  logic [2:0]  sweep_count;

  // slot record: symbols whose flags are stored, and whether its presence byte is valid
  logic        record_valid;
  logic [4:0]  record_slot;
  logic [13:0] record_symbols;
  logic        record_presence;

  state_t      state;
  logic [2:0]  active_count;
  logic [17:0] energy_limit;
  logic [17:0] corr_limit;
  logic        sweep_reference;
  logic [3:0]  active_index;
  logic [6:0]  swept;
  logic [6:0]  rb;
  logic [3:0]  group;
  logic [7:0]  energy_flags;
  logic [7:0]  reference_flags;
  logic [3:0]  symbol;
  logic [7:0]  presence;
  logic [1:0]  pace;

  logic        energy_flag;
  logic        reference_flag;
  logic [2:0]  rb_bit;
  logic [2:0]  merge_byte;
  logic [2:0]  symbol_byte;
  logic        symbol_word;
  logic [7:0]  symbol_mask;
  logic [4:0]  slot_symbol;
  logic [7:0]  increment_address;

  assign start_slot     = slot_of(window_subframe, window_symbol);
  assign new_symbol     = !open_valid || open_subframe != window_subframe || open_symbol != window_symbol;
  assign deadline_close = open_valid && open_age == DEADLINE && !window_active && !window_start;
  assign close          = open_valid && !discard && ((window_start && new_symbol) || deadline_close);

  // open symbol, deadline and antenna mask
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid    <= 1'b0;
      open_age      <= '0;
      window_active <= 1'b0;
      first_window  <= 1'b0;
    end else begin
      if (open_valid && open_age != DEADLINE) begin
        open_age <= open_age + 15'd1;
      end
      if (window_end) begin
        window_active <= 1'b0;
      end
      if (deadline_close) begin
        open_valid <= 1'b0;
      end
      if (window_start) begin
        window_active <= 1'b1;
        first_window  <= new_symbol;
        if (new_symbol) begin
          open_valid    <= 1'b1;
          open_subframe <= window_subframe;
          open_symbol   <= window_symbol;
          open_mask     <= 4'b1 << window_axc;
          open_age      <= '0;
        end else begin
          open_mask <= open_mask | (4'b1 << window_axc);
        end
      end
      if (discard) begin
        open_valid    <= 1'b0;
        window_active <= 1'b0;
      end
    end
  end

  // a symbol of another slot opening asks for the decision of the previous slot
  always_ff @(posedge clk) begin
    if (rst) begin
      last_slot_valid <= 1'b0;
      last_slot       <= '0;
    end else if (window_start && !discard && new_symbol) begin
      last_slot_valid <= 1'b1;
      last_slot       <= start_slot;
    end
  end

  // closed symbol and symbol_done request
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_pending <= 1'b0;
      done_req      <= 1'b0;
      done_mask     <= '0;
    end else begin
      if (close) begin
        sweep_pending <= 1'b1;
        sweep_slot    <= slot_of(open_subframe, open_symbol);
        sweep_index   <= index_in_slot(open_symbol);
        sweep_count   <= count_ones(open_mask);
        done_req      <= 1'b1;
        done_mask     <= open_mask;
      end else begin
        if (state == SETUP) begin
          sweep_pending <= 1'b0;
        end
        if (done_grant) begin
          done_req <= 1'b0;
        end
      end
    end
  end

  // flags of the rb word being returned, against n times each threshold
  assign energy_limit   = scaled(energy_threshold, energy_triple, active_count);
  assign corr_limit     = scaled(corr_threshold, corr_triple, active_count);
  assign energy_flag    = mem_rdata[26:8] >= {1'b0, energy_limit};
  assign reference_flag = sweep_reference && mem_rdata[45:27] >= {1'b0, corr_limit};
  assign rb_bit         = rb[2:0];

  // merge of one symbol's energy byte and the slot's presence byte into a flag word
  assign merge_byte = active_index >= 4'd7 ? 3'(active_index - 4'd7) : active_index[2:0];

  always_comb begin
    merge_wdata = mem_rdata;
    // constant selects: the variable part-select write was read differently by the synthesis front end
    for (int index = 0; index < 7; index++) begin
      if (merge_byte == 3'(index)) begin
        merge_wdata[8 * index +: 8] = energy_flags;
      end
    end
    if (sweep_reference) begin
      merge_wdata[63:56] = record_presence ? mem_rdata[63:56] | reference_flags : reference_flags;
    end
  end

  // decision word for one symbol and group
  assign symbol_word       = symbol >= 4'd7;
  assign symbol_byte       = symbol_word ? 3'(symbol - 4'd7) : symbol[2:0];
  assign symbol_mask       = byte_of(mem_rdata, symbol_byte) & presence;
  assign slot_symbol       = (TECH ? (record_slot[0] ? 5'd14 : 5'd0) : (record_slot[0] ? 5'd7 : 5'd0)) + {1'b0, symbol};
  assign increment_address = TECH ? {slot_symbol, 3'b0} - {3'b0, slot_symbol} + {4'b0, group}
                                  : {slot_symbol, 3'b0} + {1'b0, slot_symbol, 2'b0} + {3'b0, slot_symbol} + {4'b0, group};

  // sweep and decision
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      record_valid    <= 1'b0;
      record_symbols  <= '0;
      record_presence <= 1'b0;
      decide_request  <= 1'b0;
      slot_req        <= 1'b0;
      inc_req         <= 1'b0;
      pace            <= '0;
    end else begin
      if (pace != '0) begin
        pace <= pace - 2'd1;
      end
      if (slot_grant) begin
        slot_req <= 1'b0;
      end
      if (window_start && !discard && new_symbol && last_slot_valid && last_slot != start_slot) begin
        decide_request <= 1'b1;
        decide_slot    <= last_slot;
      end

      case (state)
        IDLE: begin
          if (sweep_pending) begin
            if (record_valid && record_slot != sweep_slot) begin
              group <= '0;
              if (record_presence) begin
                state <= PRESENCE_READ;
              end else begin
                state <= FINISH;
              end
            end else begin
              state <= SETUP;
            end
          end else if (decide_request) begin
            decide_request <= 1'b0;
            if (record_valid && record_slot == decide_slot) begin
              group <= '0;
              if (record_presence) begin
                state <= PRESENCE_READ;
              end else begin
                state <= FINISH;
              end
            end
          end else if (windows_stopped && record_valid && !open_valid) begin
            // no window of this technology can come, so the collected slot is decided now
            group <= '0;
            if (record_presence) begin
              state <= PRESENCE_READ;
            end else begin
              state <= FINISH;
            end
          end
        end

        SETUP: begin
          active_count    <= sweep_count;
          sweep_reference <= is_reference(sweep_index);
          active_index    <= sweep_index;
          swept           <= '0;
          energy_flags    <= '0;
          reference_flags <= '0;
          rb              <= '0;
          group           <= '0;
          record_valid    <= 1'b1;
          record_slot     <= sweep_slot;
          if (record_valid) begin
            record_symbols[sweep_index] <= 1'b1;
          end else begin
            record_symbols  <= 14'b1 << sweep_index;
            record_presence <= 1'b0;
          end
          state <= RB_READ;
        end

        RB_READ: begin
          if (mem_grant) begin
            swept <= rb + 7'd1;
            state       <= RB_WAIT;
          end
        end

        RB_WAIT: begin
          if (mem_rvalid) begin
            energy_flags[rb_bit]    <= energy_flag;
            reference_flags[rb_bit] <= reference_flag;
            if (rb_bit == 3'd7 || rb == LAST_RB) begin
              state <= FLAG_READ;
            end else begin
              rb    <= rb + 7'd1;
              state <= RB_READ;
            end
          end
        end

        FLAG_READ: begin
          if (mem_grant) begin
            state <= FLAG_WAIT;
          end
        end

        // the merged word is written in this cycle from mem_rdata
        FLAG_WAIT: begin
          if (mem_rvalid) begin
            energy_flags    <= '0;
            reference_flags <= '0;
            if (rb == LAST_RB) begin
              if (sweep_reference) begin
                record_presence <= 1'b1;
              end
              if (active_index == LAST_SYMBOL) begin
                group <= '0;
                if (record_presence || sweep_reference) begin
                  state <= PRESENCE_READ;
                end else begin
                  state <= FINISH;
                end
              end else begin
                state <= IDLE;
              end
            end else begin
              rb    <= rb + 7'd1;
              group <= group + 4'd1;
              state <= RB_READ;
            end
          end
        end

        PRESENCE_READ: begin
          if (mem_grant) begin
            state <= PRESENCE_WAIT;
          end
        end

        PRESENCE_WAIT: begin
          if (mem_rvalid) begin
            presence <= mem_rdata[63:56];
            symbol   <= '0;
            if (mem_rdata[63:56] == '0) begin
              if (group == LAST_GROUP) begin
                state <= FINISH;
              end else begin
                group <= group + 4'd1;
                state <= PRESENCE_READ;
              end
            end else begin
              state <= SCAN;
            end
          end
        end

        SCAN: begin
          if (record_symbols[symbol]) begin
            state <= WORD_READ;
          end else if (symbol != LAST_SYMBOL) begin
            symbol <= symbol + 4'd1;
          end else if (group != LAST_GROUP) begin
            group <= group + 4'd1;
            state <= PRESENCE_READ;
          end else begin
            state <= FINISH;
          end
        end

        WORD_READ: begin
          if (mem_grant) begin
            state <= WORD_WAIT;
          end
        end

        WORD_WAIT: begin
          if (mem_rvalid) begin
            if (symbol_mask != '0) begin
              inc_addr <= increment_address;
              inc_mask <= symbol_mask;
              state    <= INCREMENT;
            end else if (symbol != LAST_SYMBOL) begin
              symbol <= symbol + 4'd1;
              state  <= SCAN;
            end else if (group != LAST_GROUP) begin
              group <= group + 4'd1;
              state <= PRESENCE_READ;
            end else begin
              state <= FINISH;
            end
          end
        end

        INCREMENT: begin
          if (inc_grant) begin
            inc_req <= 1'b0;
            pace    <= 2'd3;
            if (symbol != LAST_SYMBOL) begin
              symbol <= symbol + 4'd1;
              state  <= SCAN;
            end else if (group != LAST_GROUP) begin
              group <= group + 4'd1;
              state <= PRESENCE_READ;
            end else begin
              state <= FINISH;
            end
          end else if (pace == '0) begin
            inc_req <= 1'b1;
          end
        end

        FINISH: begin
          record_valid  <= 1'b0;
          slot_req      <= 1'b1;
          slot_subframe <= record_slot[4:1];
          slot_number   <= record_slot[0];
          state         <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // memory requests
  always_comb begin
    mem_req   = 1'b0;
    mem_merge = 1'b0;
    mem_addr  = RB_BASE + {1'b0, rb};
    case (state)
      RB_READ: begin
        mem_req = 1'b1;
      end
      FLAG_READ: begin
        mem_req   = 1'b1;
        mem_merge = 1'b1;
        mem_addr  = TECH ? FLAG_BASE + {3'b0, group, 1'b0} + {7'b0, active_index >= 4'd7}
                         : FLAG_BASE + {4'b0, group};
      end
      PRESENCE_READ: begin
        mem_req  = 1'b1;
        mem_addr = TECH ? FLAG_BASE + {3'b0, group, 1'b0} : FLAG_BASE + {4'b0, group};
      end
      WORD_READ: begin
        mem_req  = 1'b1;
        mem_addr = TECH ? FLAG_BASE + {3'b0, group, 1'b0} + {7'b0, symbol_word}
                        : FLAG_BASE + {4'b0, group};
      end
      default: begin
      end
    endcase
  end

  // a pending sweep has read nothing of the sums that a new first window overwrites
  assign swept_count  = sweep_pending ? 7'd0 : swept;
  assign sweep_active = sweep_pending || state == SETUP || state == RB_READ || state == RB_WAIT
                     || state == FLAG_READ || state == FLAG_WAIT;

  // a second close before the first symbol's sweep starts would lose a symbol
  always_ff @(posedge clk) begin
    if (!rst && close) begin
      assert (!sweep_pending) else $error("rb_engine %0d: symbol closed with a sweep still pending", TECH);
      assert (!done_req) else $error("rb_engine %0d: symbol_done still pending", TECH);
    end
  end

endmodule
