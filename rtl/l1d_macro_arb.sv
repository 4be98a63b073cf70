// Per-macro arbitration of the engines, registered one cycle ahead of the macro pins, and the tag sweep.
module l1d_macro_arb (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  output logic                 sweep_done,

  // PROBE, ALWAYS GRANTED
  input  logic                 probe_tag_valid,
  input  logic [7:0]           probe_tag_read,
  input  logic [7:0]           probe_tag_write,
  input  logic [7:0]           probe_tag_clear,
  input  logic [5:0]           probe_tag_set,
  input  logic [35:0]          probe_tag_wtag,
  input  logic [1:0]           probe_tag_wstate,
  input  logic                 probe_utag_valid,
  input  logic [7:0]           probe_utag_clear,
  input  logic                 probe_data_valid,
  input  logic [2:0]           probe_data_way,
  input  logic [7:0]           probe_data_addr,

  // FILL BUFFER
  input  logic                 fill_tag_valid,
  input  logic [7:0]           fill_tag_read,
  input  logic [7:0]           fill_tag_write,
  input  logic [7:0]           fill_tag_clear,
  input  logic [5:0]           fill_tag_set,
  input  logic [35:0]          fill_tag_wtag,
  input  logic [1:0]           fill_tag_wstate,
  input  logic                 fill_utag_valid,
  input  logic                 fill_utag_write,
  input  logic                 fill_utag_install,
  input  logic [2:0]           fill_utag_way,
  input  logic [7:0]           fill_utag_hash,
  input  logic [7:0]           fill_utag_clear,
  output logic                 fill_tag_grant,
  input  logic                 fill_data_valid,
  input  logic [2:0]           fill_data_way,
  input  logic [7:0]           fill_data_addr,
  input  logic [127:0]         fill_data_wdata,
  output logic                 fill_data_grant,

  // EVICTION BUFFER
  input  logic                 evict_data_valid,
  input  logic [2:0]           evict_data_way,
  input  logic [7:0]           evict_data_addr,
  output logic                 evict_data_grant,

  // STORE PIPE
  input  logic [5:0]           store_set,
  input  logic [7:0]           store_tag_read,
  output logic [7:0]           store_tag_grant,
  input  logic                 store_data_valid,
  input  logic                 store_data_write,
  input  logic [2:0]           store_data_way,
  input  logic [7:0]           store_data_addr,
  input  logic [127:0]         store_data_wdata,
  input  logic                 store_tag_update,
  input  logic [5:0]           store_tag_set,
  input  logic [35:0]          store_tag_wtag,
  output logic                 store_read_grant,
  output logic                 store_write_grant,

  // DATA MACRO COMMANDS
  output logic [7:0]           busy,
  output logic [7:0]           data_ce,
  output logic [7:0]           data_we,
  output logic [7:0][7:0]      data_addr,
  output logic [127:0]         data_wdata,
  output logic [7:0]           east_select,
  output logic [7:0]           store_select,

  // TAG MACRO COMMANDS
  output logic [7:0]           tag_ce,
  output logic [7:0]           tag_we,
  output logic [7:0][5:0]      tag_addr,
  output logic [7:0][35:0]     tag_wtag,
  output logic [7:0][1:0]      tag_wstate,

  // MICROTAG ENGINE PORT
  output logic                 utag_valid,
  output logic                 utag_write,
  output logic [5:0]           utag_set,
  output logic                 utag_install,
  output logic [2:0]           utag_way,
  output logic [7:0]           utag_hash,
  output logic [7:0]           utag_clear
);

  localparam logic [1:0] STATE_M = 2'd3;

  // ==========================================================================
  // TAG SWEEP
  // ==========================================================================

  logic       sweeping;
  logic [5:0] sweep_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_set <= '0;
      sweep_done <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_set <= sweep_set + 6'd1;
        if (sweep_set == 6'd63) begin
          sweeping <= 1'b0;
        end
      end
      sweep_done <= ~sweeping;
    end
  end

  // ==========================================================================
  // DATA MACROS
  // ==========================================================================
  // Probe, then fill write, then eviction read, then store. Probe and eviction reads share
  // the east read bus, and fill and store writes share the write data register.

  logic [7:0] probe_data_way_hot;
  logic [7:0] fill_data_way_hot;
  logic [7:0] evict_data_way_hot;
  logic [7:0] store_data_way_hot;
  logic [7:0] probe_data_use;
  logic [7:0] fill_data_use;
  logic [7:0] evict_data_use;
  logic [7:0] store_data_use;

  assign probe_data_way_hot = 8'(1) << probe_data_way;
  assign fill_data_way_hot = 8'(1) << fill_data_way;
  assign evict_data_way_hot = 8'(1) << evict_data_way;
  assign store_data_way_hot = 8'(1) << store_data_way;

  assign probe_data_use = {8{probe_data_valid}} & probe_data_way_hot;

  assign fill_data_grant = fill_data_valid & ~|(probe_data_use & fill_data_way_hot);
  assign fill_data_use = {8{fill_data_grant}} & fill_data_way_hot;

  assign evict_data_grant = evict_data_valid & ~probe_data_valid & ~|(fill_data_use & evict_data_way_hot);
  assign evict_data_use = {8{evict_data_grant}} & evict_data_way_hot;

  // ==========================================================================
  // TAG MACROS AND MICROTAG PORT
  // ==========================================================================
  // Probe, then fill buffer, then the store's tag update, then the store's lookup reads.
  // One tag word is written per cycle at most, since all ways share the write word
  // register. Clears write zeros and may go to any number of ways.

  logic [7:0] probe_tag_use;
  logic [7:0] fill_tag_want;
  logic [7:0] fill_tag_use;
  logic [7:0] store_update_use;
  logic       store_tag_free;
  logic       probe_word;
  logic       fill_word;

  assign probe_tag_use = {8{probe_tag_valid}} & (probe_tag_read | probe_tag_write | probe_tag_clear);
  assign fill_tag_want = {8{fill_tag_valid}} & (fill_tag_read | fill_tag_write | fill_tag_clear);
  assign probe_word = probe_tag_valid & |probe_tag_write;
  assign fill_word = fill_tag_valid & |fill_tag_write;

  assign fill_tag_grant = (fill_tag_valid | fill_utag_valid) & ~|(fill_tag_want & probe_tag_use) & ~(fill_utag_valid & probe_utag_valid) & ~(fill_word & probe_word);
  assign fill_tag_use = {8{fill_tag_grant}} & fill_tag_want;

  // Store data access. A read may carry the tag update of a line going from E to M, so only
  // the read grant waits for the tag macros. The write grant stays clear of the tag bundles.
  logic store_data_free;
  logic store_data_grant;

  assign store_tag_free = ~|((probe_tag_use | fill_tag_use) & store_data_way_hot) & ~probe_word & ~(fill_word & fill_tag_grant);
  assign store_data_free = store_data_valid & ~|((probe_data_use | fill_data_use | evict_data_use) & store_data_way_hot);

  assign store_write_grant = store_data_free & store_data_write & ~fill_data_grant;
  assign store_read_grant = store_data_free & ~store_data_write & ~(store_tag_update & ~store_tag_free);
  assign store_data_grant = store_write_grant | store_read_grant;
  assign store_data_use = {8{store_data_grant}} & store_data_way_hot;
  assign store_update_use = {8{store_data_grant & store_tag_update}} & store_data_way_hot;

  assign store_tag_grant = store_tag_read & ~probe_tag_use & ~fill_tag_use & ~store_update_use;

  // ==========================================================================
  // COMMAND REGISTERS
  // ==========================================================================

  logic [7:0]       data_ce_next;
  logic [7:0]       data_we_next;
  logic [7:0][7:0]  data_addr_next;
  logic [7:0]       tag_ce_next;
  logic [7:0]       tag_we_next;
  logic [7:0][5:0]  tag_addr_next;
  logic [7:0]       tag_clear_next;
  logic [7:0]       tag_clear;
  logic [7:0]       east_pins;
  logic [7:0]       store_pins;
  logic [7:0]       east_pins_q;
  logic [7:0]       store_pins_q;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      data_ce_next[w] = probe_data_use[w] | fill_data_use[w] | evict_data_use[w] | store_data_use[w];
      data_we_next[w] = fill_data_use[w] | (store_data_use[w] & store_data_write);
      if (probe_data_use[w]) begin
        data_addr_next[w] = probe_data_addr;
      end else if (fill_data_use[w]) begin
        data_addr_next[w] = fill_data_addr;
      end else if (evict_data_use[w]) begin
        data_addr_next[w] = evict_data_addr;
      end else begin
        data_addr_next[w] = store_data_addr;
      end
    end
  end

  assign east_pins = probe_data_use | evict_data_use;
  assign store_pins = store_data_use & {8{~store_data_write}};

  logic [35:0] word_tag_next;
  logic [1:0]  word_state_next;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      tag_ce_next[w] = sweeping | probe_tag_use[w] | fill_tag_use[w] | store_update_use[w] | store_tag_grant[w];
      tag_we_next[w] = sweeping;
      tag_clear_next[w] = 1'b1;
      tag_addr_next[w] = store_set;
      if (sweeping) begin
        tag_addr_next[w] = sweep_set;
      end else if (probe_tag_use[w]) begin
        tag_addr_next[w] = probe_tag_set;
        tag_we_next[w] = probe_tag_write[w] | probe_tag_clear[w];
        tag_clear_next[w] = ~probe_tag_write[w];
      end else if (fill_tag_use[w]) begin
        tag_addr_next[w] = fill_tag_set;
        tag_we_next[w] = fill_tag_write[w] | fill_tag_clear[w];
        tag_clear_next[w] = ~fill_tag_write[w];
      end else if (store_update_use[w]) begin
        tag_addr_next[w] = store_tag_set;
        tag_we_next[w] = 1'b1;
        tag_clear_next[w] = 1'b0;
      end
    end
  end

  always_comb begin
    word_tag_next = store_tag_wtag;
    word_state_next = STATE_M;
    if (probe_word) begin
      word_tag_next = probe_tag_wtag;
      word_state_next = probe_tag_wstate;
    end else if (fill_word && fill_tag_grant) begin
      word_tag_next = fill_tag_wtag;
      word_state_next = fill_tag_wstate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ce <= '0;
      data_we <= '0;
      tag_ce <= '0;
      tag_we <= '0;
      busy <= '0;
      east_select <= '0;
      store_select <= '0;
    end else begin
      data_ce <= data_ce_next;
      data_we <= data_we_next;
      tag_ce <= tag_ce_next;
      tag_we <= tag_we_next;
      busy <= data_ce_next | tag_ce_next;
      east_select <= east_pins_q;
      store_select <= store_pins_q;
    end
  end

  // Read owners one cycle ahead of the bus selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_pins_q <= '0;
      store_pins_q <= '0;
    end else begin
      east_pins_q <= east_pins;
      store_pins_q <= store_pins;
    end
  end

  always_ff @(posedge clk) begin
    data_addr <= data_addr_next;
    tag_addr <= tag_addr_next;
  end

  // Write data
  logic write_data_load;
  logic write_data_clk;

  assign write_data_load = fill_data_grant | (store_data_grant & store_data_write);

  l1d_clock_gate u_write_data_gate (
    .clk     (clk),
    .en      (write_data_load | ~rst_n),
    .test_en (test_mode),
    .gclk    (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    data_wdata <= fill_data_grant ? fill_data_wdata : store_data_wdata;
  end

  // Tag write word, shared by the eight ways, and the ways that take zeros. The word is
  // loaded in every cycle because it is needed only in the cycle after a grant.
  logic [35:0] word_tag;
  logic [1:0]  word_state;

  always_ff @(posedge clk) begin
    word_tag <= word_tag_next;
    word_state <= word_state_next;
  end

  always_ff @(posedge clk) begin
    tag_clear <= tag_clear_next;
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      tag_wtag[w] = tag_clear[w] ? 36'h0 : word_tag;
      tag_wstate[w] = tag_clear[w] ? 2'd0 : word_state;
    end
  end

  // Microtag engine port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      utag_valid <= 1'b0;
    end else begin
      utag_valid <= probe_utag_valid | (fill_utag_valid & fill_tag_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (probe_utag_valid) begin
      utag_write <= 1'b1;
      utag_set <= probe_tag_set;
      utag_install <= 1'b0;
      utag_way <= '0;
      utag_hash <= '0;
      utag_clear <= probe_utag_clear;
    end else begin
      utag_write <= fill_utag_write;
      utag_set <= fill_tag_set;
      utag_install <= fill_utag_install;
      utag_way <= fill_utag_way;
      utag_hash <= fill_utag_hash;
      utag_clear <= fill_utag_clear;
    end
  end

  // CHECKS
  // The checks wait for the first reset, because the state is unknown until it has acted.
  // Nothing else reads this flop, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_probe_not_in_sweep : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(sweeping && (probe_tag_valid || probe_data_valid)));
  a_fill_not_in_sweep : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(sweeping && (fill_tag_valid || fill_data_valid)));

endmodule
