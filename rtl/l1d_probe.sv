// Probe unit: two-entry probe buffer, all-way tag lookup, state change and probe response.
module l1d_probe (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  enable,            // sweep done

  // L2 PROBE AND RESPONSE
  input  logic                  l2_probe_valid,
  output logic                  l2_probe_ready,
  input  logic [41:0]           l2_probe_addr,
  input  logic [1:0]            l2_probe_type,
  output logic                  l2_prsp_valid,
  input  logic                  l2_prsp_ready,
  output logic                  l2_prsp_hit,
  output logic                  l2_prsp_dirty,
  output logic [127:0]          l2_prsp_data,
  output logic                  l2_prsp_last,

  // INTERLOCK
  input  logic [3:0]            evict_valid,
  input  logic [3:0][41:0]      evict_lines,
  input  logic [3:0]            fill_filling,
  input  logic [3:0][41:0]      fill_lines,
  input  logic [63:0]           store_hold,
  input  logic                  fill_lookup_active,
  output logic                  claim,
  output logic                  store_claim,       // a probe runs or waits
  output logic [5:0]            set,
  output logic                  response_active,
  output logic [41:0]           response_line,

  // TAG AND MICROTAG ACCESS
  output logic                  tag_valid,
  output logic [7:0]            tag_read,
  output logic [7:0]            tag_write,
  output logic [7:0]            tag_clear,
  output logic [35:0]           tag_wtag,
  output logic [1:0]            tag_wstate,
  output logic                  utag_valid,
  output logic [7:0]            utag_clear,
  input  logic [7:0][35:0]      rtag,
  input  logic [7:0][1:0]       rstate,
  input  logic [7:0][3:0]       perr,

  // DATA READS
  output logic                  data_valid,
  output logic [2:0]            data_way,
  output logic [7:0]            data_addr,
  input  logic [127:0]          east_data,

  // EVENTS
  output logic                  parity_event,
  output logic                  log_uncorrectable,
  output logic [5:0]            log_set,
  output logic [2:0]            log_way,
  output logic                  log_macro,
  output logic [1:0]            log_syndrome
);

  localparam logic [1:0] STATE_I = 2'd0;
  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_M = 2'd3;

  // ==========================================================================
  // PROBE BUFFER
  // ==========================================================================

  logic [41:0] queue_line [2];
  logic [1:0]  queue_downgrade;
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;
  logic        accept;
  logic        pop;
  logic [1:0]  queue_count_next;

  assign accept = l2_probe_valid & l2_probe_ready;
  assign queue_count_next = queue_count + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
      l2_probe_ready <= 1'b0;
    end else begin
      if (accept) begin
        queue_tail <= ~queue_tail;
      end
      if (pop) begin
        queue_head <= ~queue_head;
      end
      queue_count <= queue_count_next;
      l2_probe_ready <= enable & (queue_count_next < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (accept && (queue_tail == 1'(e))) begin
        queue_line[e] <= l2_probe_addr;
        queue_downgrade[e] <= l2_probe_type[0];
      end
    end
  end

  // ==========================================================================
  // SEQUENCE
  // ==========================================================================

  typedef enum logic [2:0] {
    PROBE_IDLE,
    PROBE_READ,
    PROBE_RESULT,
    PROBE_ACT,
    PROBE_DATA
  } probe_state_t;

  probe_state_t state;
  logic         active;
  logic         found_hit;
  logic         found_dirty;
  logic [1:0]   found_state;
  logic [2:0]   found_way;
  logic [7:0]   found_bad;
  logic [41:0]  line;
  logic         downgrade;
  logic         waiting;
  logic         start;
  logic         response_busy;
  logic [1:0]   read_chunk;

  assign line = queue_line[queue_head];
  assign downgrade = queue_downgrade[queue_head];
  assign set = line[5:0];

  // The probe waits for an eviction of its line, a fill that has started to arrive and a store
  // holding its set.
  always_comb begin
    waiting = store_hold[line[5:0]];
    for (int e = 0; e < 4; e++) begin
      if (evict_valid[e] && (evict_lines[e] == line)) begin
        waiting = 1'b1;
      end
      if (fill_filling[e] && (fill_lines[e] == line)) begin
        waiting = 1'b1;
      end
    end
  end

  assign start = (state == PROBE_IDLE) & (queue_count != 2'd0) & enable & ~waiting & ~fill_lookup_active & ~response_busy;
  assign active = state != PROBE_IDLE;
  assign claim = active | start;
  assign store_claim = active | ((queue_count != 2'd0) & enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PROBE_IDLE;
      read_chunk <= '0;
    end else begin
      case (state)
        PROBE_IDLE: begin
          if (start) begin
            state <= PROBE_READ;
          end
        end
        PROBE_READ: begin
          state <= PROBE_RESULT;
        end
        PROBE_RESULT: begin
          state <= PROBE_ACT;
        end
        PROBE_ACT: begin
          read_chunk <= 2'd1;
          state <= found_dirty ? PROBE_DATA : PROBE_IDLE;
        end
        default: begin
          read_chunk <= read_chunk + 2'd1;
          if (read_chunk == 2'd3) begin
            state <= PROBE_IDLE;
          end
        end
      endcase
    end
  end

  assign pop = ((state == PROBE_ACT) & ~found_dirty) | ((state == PROBE_DATA) & (read_chunk == 2'd3));

  // ==========================================================================
  // LOOKUP RESULT
  // ==========================================================================

  logic [35:0] probe_tag;
  logic [7:0]  way_bad;
  logic [7:0]  way_equal;
  logic [2:0]  hit_way;
  logic [2:0]  bad_way;
  logic        bad_high;

  assign probe_tag = line[41:6];

  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      way_bad[w] = |perr[w];
      way_equal[w] = ~way_bad[w] & (rstate[w] != STATE_I) & (rtag[w] == probe_tag);
    end
  end

  assign hit_way = lowest8(way_equal);
  assign bad_way = lowest8(way_bad);
  assign bad_high = |perr[bad_way][3:2];

  always_ff @(posedge clk) begin
    if (state == PROBE_RESULT) begin
      found_hit <= |way_equal;
      found_dirty <= |way_equal & (rstate[hit_way] == STATE_M);
      found_state <= rstate[hit_way];
      found_way <= hit_way;
      found_bad <= way_bad;
      log_uncorrectable <= bad_high | (rstate[bad_way] == STATE_M);
      log_way <= bad_way;
      log_macro <= bad_high;
      log_syndrome <= bad_high ? perr[bad_way][3:2] : perr[bad_way][1:0];
      log_set <= line[5:0];
    end
  end

  // ==========================================================================
  // TAG, MICROTAG AND DATA REQUESTS
  // ==========================================================================
  // A downgrade writes S over E or M. An invalidate writes I and clears the microtag.
  // Ways with bad parity are cleared in the same cycle.

  logic [7:0] found_way_hot;
  logic       invalidate_hit;
  logic       downgrade_hit;

  assign found_way_hot = 8'(1) << found_way;
  assign invalidate_hit = found_hit & ~downgrade;
  assign downgrade_hit = found_hit & downgrade & (found_state != STATE_S);

  always_comb begin
    tag_valid = 1'b0;
    tag_read = '0;
    tag_write = '0;
    tag_clear = '0;
    tag_wtag = probe_tag;
    tag_wstate = STATE_S;
    utag_valid = 1'b0;
    utag_clear = '0;
    if (start) begin
      tag_valid = 1'b1;
      tag_read = 8'hff;
    end else if (state == PROBE_ACT) begin
      tag_write = downgrade_hit ? found_way_hot : 8'h00;
      tag_clear = found_bad | (invalidate_hit ? found_way_hot : 8'h00);
      tag_valid = |(tag_write | tag_clear);
      utag_clear = tag_clear;
      utag_valid = |utag_clear;
    end
  end

  assign data_valid = ((state == PROBE_ACT) & found_dirty) | (state == PROBE_DATA);
  assign data_way = found_way;
  assign data_addr = {line[5:0], (state == PROBE_ACT) ? 2'd0 : read_chunk};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_event <= 1'b0;
    end else begin
      parity_event <= (state == PROBE_ACT) & |found_bad;
    end
  end

  // ==========================================================================
  // RESPONSE
  // ==========================================================================
  // Dirty chunks arrive two cycles after their read and are kept until L2 takes them.

  logic       read_pins;
  logic       read_back;
  logic [1:0] read_pins_chunk;
  logic [1:0] read_back_chunk;
  logic [2:0] captured;
  logic [2:0] sent;
  logic       header_valid;
  logic       header_hit;
  logic       header_dirty;
  logic       out_free;
  logic       beat_ready;
  logic       beat_load;
  logic       beat_bypass;
  logic [127:0] chunk_data [4];

  assign out_free = ~l2_prsp_valid | l2_prsp_ready;
  assign beat_bypass = read_back & (read_back_chunk == sent[1:0]);
  assign beat_ready = header_valid & (~header_dirty | ({1'b0, sent[1:0]} < captured) | beat_bypass) & (sent != 3'd4);
  assign beat_load = beat_ready & out_free;
  assign response_busy = header_valid;
  assign response_active = header_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pins <= 1'b0;
      read_back <= 1'b0;
      header_valid <= 1'b0;
      captured <= '0;
      sent <= '0;
      l2_prsp_valid <= 1'b0;
    end else begin
      read_pins <= data_valid;
      read_back <= read_pins;
      if (state == PROBE_ACT) begin
        header_valid <= 1'b1;
        captured <= '0;
        sent <= '0;
      end else begin
        if (read_back) begin
          captured <= captured + 3'd1;
        end
        if (beat_load) begin
          sent <= header_dirty ? (sent + 3'd1) : 3'd4;
        end
        if (l2_prsp_valid && l2_prsp_ready && l2_prsp_last) begin
          header_valid <= 1'b0;
        end
      end
      if (out_free) begin
        l2_prsp_valid <= beat_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_pins_chunk <= data_addr[1:0];
    read_back_chunk <= read_pins_chunk;
    if (state == PROBE_ACT) begin
      header_hit <= found_hit;
      header_dirty <= found_dirty;
      response_line <= line;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_chunk
    logic         chunk_clk;
    logic [127:0] chunk_word;

    l1d_clock_gate u_gate (
      .clk     (clk),
      .en      ((read_back & (read_back_chunk == 2'(c))) | ~rst_n),
      .test_en (test_mode),
      .gclk    (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      chunk_word <= east_data;
    end

    assign chunk_data[c] = chunk_word;
  end

  logic out_clk;

  l1d_clock_gate u_out_gate (
    .clk     (clk),
    .en      (beat_load | ~rst_n),
    .test_en (test_mode),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      l2_prsp_hit <= 1'b0;
      l2_prsp_dirty <= 1'b0;
      l2_prsp_last <= 1'b0;
    end else begin
      l2_prsp_hit <= header_hit;
      l2_prsp_dirty <= header_dirty;
      l2_prsp_last <= ~header_dirty | (sent[1:0] == 2'd3);
    end
    if (!header_dirty) begin
      l2_prsp_data <= '0;
    end else if (beat_bypass) begin
      l2_prsp_data <= east_data;
    end else begin
      l2_prsp_data <= chunk_data[sent[1:0]];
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

  a_probe_type : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(accept && l2_probe_type[1]));

endmodule
