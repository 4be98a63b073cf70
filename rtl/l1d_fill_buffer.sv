// Fill buffer: miss tracking, victim choice, L2 requests, fill beats, line write and install.
module l1d_fill_buffer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  enable,            // sweep done

  // LOAD MISSES FROM THE R STAGE
  input  logic                  load0_miss,
  input  logic [41:0]           load0_line,
  input  logic [7:0]            load0_hash,
  output logic                  load0_replay,
  output logic [1:0]            load0_id,
  input  logic                  load1_miss,
  input  logic [41:0]           load1_line,
  input  logic [7:0]            load1_hash,
  output logic                  load1_replay,
  output logic [1:0]            load1_id,

  // STORE MISS
  input  logic [41:0]           store_line,
  output logic [3:0]            store_line_match,
  input  logic                  store_alloc,
  output logic                  store_alloc_grant,
  output logic [1:0]            store_alloc_id,
  input  logic                  store_merge_valid,
  input  logic [1:0]            store_merge_id,
  input  logic [1:0]            store_merge_chunk,
  input  logic [127:0]          store_merge_data,
  input  logic [15:0]           store_merge_be,

  // COMPLETION
  output logic                  complete_valid,    // one cycle ahead of the wake pulse
  output logic [1:0]            complete_id,
  output logic [3:0]            entry_done,
  output logic                  ld_wake_valid,
  output logic [1:0]            ld_wake_fbid,

  // L2
  output logic                  l2_req_valid,
  input  logic                  l2_req_ready,
  output logic [41:0]           l2_req_addr,
  output logic [1:0]            l2_req_type,
  output logic [1:0]            l2_req_id,
  input  logic                  l2_fill_valid,
  input  logic [1:0]            l2_fill_id,
  input  logic [1:0]            l2_fill_state,
  input  logic [127:0]          l2_fill_data,
  output logic                  l2_fill_credit,

  // TAG AND MICROTAG ACCESS
  output logic                  tag_valid,
  output logic [7:0]            tag_read,
  output logic [7:0]            tag_write,
  output logic [7:0]            tag_clear,
  output logic [5:0]            tag_set,
  output logic [35:0]           tag_wtag,
  output logic [1:0]            tag_wstate,
  output logic                  utag_valid,
  output logic                  utag_write,
  output logic                  utag_install,
  output logic [2:0]            utag_way,
  output logic [7:0]            utag_hash,
  output logic [7:0]            utag_clear,
  input  logic                  tag_grant,
  input  logic [7:0][8:0]       utag_row,
  input  logic [7:0][35:0]      rtag,
  input  logic [7:0][1:0]       rstate,
  input  logic [7:0][3:0]       perr,

  // DATA WRITES
  output logic                  data_valid,
  output logic [2:0]            data_way,
  output logic [7:0]            data_addr,
  output logic [127:0]          data_wdata,
  input  logic                  data_grant,

  // REPLACEMENT
  output logic [5:0]            victim_set,
  output logic [7:0]            victim_exclude,
  input  logic [2:0]            victim_way,
  output logic                  touch_valid,
  output logic [5:0]            touch_set,
  output logic [2:0]            touch_way,

  // EVICTION BUFFER
  output logic                  evict_alloc,
  output logic [41:0]           evict_line,
  output logic [2:0]            evict_way,
  input  logic [1:0]            evict_alloc_id,
  input  logic                  evict_full,
  input  logic [3:0]            evict_valid,
  input  logic [3:0]            evict_read_done,
  input  logic [3:0][41:0]      evict_lines,
  input  logic [7:0]            evict_pending_ways,

  // INTERLOCK
  input  logic                  probe_claim,
  input  logic                  probe_response_active,
  input  logic [41:0]           probe_response_line,
  input  logic [63:0]           store_hold,
  output logic                  lookup_active,
  output logic                  store_claim,       // a lookup runs or waits
  output logic [5:0]            store_claim_set,
  output logic [3:0][41:0]      entry_line,
  output logic [3:0]            entry_filling,

  // EVENTS
  output logic                  mispredict,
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

  localparam logic [1:0] REQ_GETS = 2'd0;
  localparam logic [1:0] REQ_GETM = 2'd1;
  localparam logic [1:0] REQ_UPGRADE = 2'd2;

  // ==========================================================================
  // ENTRY STATE
  // ==========================================================================

  logic [3:0]       valid;
  logic [3:0]       from_store;        // allocated by a store miss
  logic [3:0]       hash_valid;
  logic [3:0][7:0]  hash;
  logic [3:0]       looked;            // victim reserved, or rule 1 found
  logic [3:0]       alias_closing;     // completes by a microtag rewrite only
  logic [3:0][2:0]  victim;
  logic [3:0]       need_req;
  logic [3:0]       req_sent;
  logic [3:0][1:0]  req_type;
  logic [3:0]       evict_wait;
  logic [3:0][1:0]  evict_id;
  logic [3:0][2:0]  beats;
  logic [3:0][2:0]  written;
  logic [3:0][1:0]  fill_state;
  logic [3:0]       done;
  logic [3:0]       closing;
  logic [3:0][41:0] line;

  assign entry_line = line;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      closing[e] = (written[e] != 3'd0) | alias_closing[e] | done[e];
      entry_filling[e] = valid[e] & (beats[e] != 3'd0) & ~done[e];
    end
  end

  // ==========================================================================
  // ALLOCATION AND MERGE
  // ==========================================================================
  // Port 0, then port 1, then the store take free entries in that order. Port 1 merges
  // into the entry that port 0 allocates in the same cycle when both name one line.

  logic [3:0] match0;
  logic [3:0] match1;
  logic [1:0] match0_id;
  logic [1:0] match1_id;
  logic [3:0] free0;
  logic [3:0] free1;
  logic [3:0] free2;
  logic [1:0] free0_id;
  logic [1:0] free1_id;
  logic [1:0] free2_id;
  logic       alloc0;
  logic       alloc1;
  logic       same_line;
  logic       store_conflict;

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

  function automatic logic [1:0] lowest(input logic [3:0] bits);
    logic [1:0] index;
    index = '0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      match0[e] = valid[e] & (line[e] == load0_line);
      match1[e] = valid[e] & (line[e] == load1_line);
      store_line_match[e] = valid[e] & (line[e] == store_line);
    end
  end

  assign match0_id = lowest(match0);
  assign match1_id = lowest(match1);

  assign free0 = ~valid;
  assign free0_id = lowest(free0);
  assign alloc0 = load0_miss & ~|match0 & |free0;
  assign load0_replay = load0_miss & (|match0 ? closing[match0_id] : ~|free0);
  assign load0_id = |match0 ? match0_id : free0_id;

  assign free1 = free0 & ~({4{alloc0}} & (4'(1) << free0_id));
  assign free1_id = lowest(free1);
  assign same_line = alloc0 & (load1_line == load0_line);
  assign alloc1 = load1_miss & ~|match1 & ~same_line & |free1;
  assign load1_replay = load1_miss & (|match1 ? closing[match1_id] : (~same_line & ~|free1));
  assign load1_id = |match1 ? match1_id : (same_line ? free0_id : free1_id);

  assign free2 = free1 & ~({4{alloc1}} & (4'(1) << free1_id));
  assign free2_id = lowest(free2);
  assign store_conflict = (load0_miss & (load0_line == store_line)) | (load1_miss & (load1_line == store_line));
  assign store_alloc_grant = store_alloc & ~|store_line_match & ~store_conflict & |free2;
  assign store_alloc_id = free2_id;

  // ==========================================================================
  // FILL BEATS
  // ==========================================================================

  logic         fill_in_valid;
  logic [1:0]   fill_in_id;
  logic [1:0]   fill_in_state;
  logic [127:0] fill_in_data;
  logic         fill_in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_in_valid <= 1'b0;
    end else begin
      fill_in_valid <= l2_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_in_id <= l2_fill_id;
    fill_in_state <= l2_fill_state;
  end

  l1d_clock_gate u_fill_in_gate (
    .clk     (clk),
    .en      (l2_fill_valid | ~rst_n),
    .test_en (test_mode),
    .gclk    (fill_in_clk)
  );

  always_ff @(posedge fill_in_clk) begin
    fill_in_data <= l2_fill_data;
  end

  // Line data, one gated register per entry and chunk
  logic [127:0] line_data [4][4];

  for (genvar e = 0; e < 4; e++) begin : g_entry
    for (genvar c = 0; c < 4; c++) begin : g_chunk
      logic         chunk_clk;
      logic [127:0] chunk_data;

      l1d_clock_gate u_gate (
        .clk     (clk),
        .en      ((fill_in_valid & (fill_in_id == 2'(e)) & (beats[e] == 3'(c))) | ~rst_n),
        .test_en (test_mode),
        .gclk    (chunk_clk)
      );

      always_ff @(posedge chunk_clk) begin
        chunk_data <= fill_in_data;
      end

      assign line_data[e][c] = chunk_data;
    end
  end

  // ==========================================================================
  // LINE WRITE
  // ==========================================================================
  // A beat can be written in the cycle after it arrives, straight from the input register.
  // The victim must have been read out by the eviction buffer first.

  logic [3:0]   write_ready;
  logic [3:0]   write_bypass;
  logic [1:0]   write_id;
  logic [1:0]   write_chunk;
  logic [127:0] write_source;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      write_bypass[e] = fill_in_valid & (fill_in_id == 2'(e)) & (beats[e] == written[e]);
      write_ready[e] = valid[e] & looked[e] & ~alias_closing[e] & ~evict_wait[e] & ~done[e] & (written[e] != 3'd4) & ((written[e] < beats[e]) | write_bypass[e]);
    end
  end

  assign write_id = lowest(write_ready);
  assign write_chunk = written[write_id][1:0];
  assign write_source = write_bypass[write_id] ? fill_in_data : line_data[write_id][write_chunk];

  // The missing store's bytes are merged into its chunk on the way to the macro.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (store_merge_valid && (store_merge_id == write_id) && (store_merge_chunk == write_chunk) && store_merge_be[i]) begin
        data_wdata[8*i +: 8] = store_merge_data[8*i +: 8];
      end else begin
        data_wdata[8*i +: 8] = write_source[8*i +: 8];
      end
    end
  end

  assign data_valid = |write_ready;
  assign data_way = victim[write_id];
  assign data_addr = {line[write_id][5:0], write_chunk};

  // ==========================================================================
  // VICTIM LOOKUP
  // ==========================================================================
  // One lookup at a time: read all tags and the microtag row, then choose and invalidate in
  // the cycle the tags return. The probe and this lookup exclude each other, so that
  // invalidation is always granted, and neither starts on a set that a store holds.

  typedef enum logic [1:0] {
    LOOKUP_IDLE,
    LOOKUP_READ,
    LOOKUP_RESULT
  } lookup_state_t;

  lookup_state_t lookup_state;
  logic [1:0]    lookup_entry;
  logic [3:0]    lookup_ready;
  logic [1:0]    lookup_next;
  logic [5:0]    next_set;
  logic          lookup_start;
  logic          start_grant;
  logic [7:0][8:0] lookup_row;
  logic [5:0]    lookup_set;

  // An entry whose set a store holds is passed over, but the oldest waiting entry keeps new
  // stores off its set, so it is not passed over for ever.
  logic [3:0] lookup_free;
  logic [1:0] waiting_next;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      lookup_ready[e] = valid[e] & ~looked[e] & ~alias_closing[e];
      lookup_free[e] = lookup_ready[e] & ~store_hold[line[e][5:0]];
    end
  end

  assign lookup_next = lowest(lookup_free);
  assign waiting_next = lowest(lookup_ready);
  assign next_set = line[lookup_next][5:0];
  assign lookup_start = (lookup_state == LOOKUP_IDLE) & |lookup_free & enable & ~probe_claim & ~evict_full;

  assign lookup_active = lookup_state != LOOKUP_IDLE;

  // A waiting lookup keeps new stores off its set, so that stores cannot hold it back for ever.
  assign store_claim = lookup_active | (|lookup_ready & enable);
  assign store_claim_set = lookup_active ? lookup_set : line[waiting_next][5:0];

  // Result of the tag read
  logic [35:0] lookup_tag;
  logic [7:0]  way_bad;
  logic [7:0]  way_present;
  logic [7:0]  way_equal;
  logic [7:0]  way_utag_equal;
  logic [7:0]  reserved;
  logic [7:0]  pending;
  logic [7:0]  exclude_all;
  logic [7:0]  way_free;
  logic        result_alias;
  logic        result_rewrite;     // rule 1 changes the way's microtag
  logic [2:0]  result_way;
  logic [7:0]  result_way_hot;
  logic        result_clear;
  logic        result_dirty;
  logic [1:0]  result_type;
  logic [2:0]  bad_way;
  logic        bad_high;

  // The entry's fields are copied at the start, and the reservations and the replacement
  // choice are taken during the tag read, so that the returning tags meet only registers.
  logic [7:0]  lookup_hash;
  logic        lookup_hash_valid;
  logic        lookup_from_store;
  logic [7:0]  reserved_now;
  logic [2:0]  plru_way;

  always_ff @(posedge clk) begin
    if (start_grant) begin
      lookup_tag <= line[lookup_next][41:6];
      lookup_set <= line[lookup_next][5:0];
      lookup_hash <= hash[lookup_next];
      lookup_hash_valid <= hash_valid[lookup_next];
      lookup_from_store <= from_store[lookup_next];
    end
    if (lookup_state == LOOKUP_READ) begin
      reserved <= reserved_now;
      plru_way <= victim_way;
    end
  end

  // Ways reserved by other entries of this set, and macros with a fill or eviction pending.
  // A completed entry keeps its way reserved until it is released, because the tag read of
  // this lookup may have gone ahead of that entry's install.
  always_comb begin
    reserved_now = '0;
    pending = evict_pending_ways;
    for (int e = 0; e < 4; e++) begin
      if (valid[e] && looked[e] && !alias_closing[e]) begin
        if (line[e][5:0] == lookup_set) begin
          reserved_now[victim[e]] = 1'b1;
        end
        if (written[e] != 3'd4) begin
          pending[victim[e]] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      way_bad[w] = |perr[w];
      way_present[w] = ~way_bad[w] & (rstate[w] != STATE_I);
      way_equal[w] = way_present[w] & ~reserved[w] & (rtag[w] == lookup_tag);
      way_utag_equal[w] = lookup_hash_valid & lookup_row[w][8] & (lookup_row[w][7:0] == lookup_hash);
    end
  end

  assign exclude_all = reserved_now | pending;
  assign victim_set = lookup_set;
  assign victim_exclude = (&exclude_all) ? reserved_now : exclude_all;
  assign way_free = ~way_present & ~reserved;

  // Victim rules: same line, equal microtag, invalid way, pseudo-LRU
  always_comb begin
    result_alias = 1'b0;
    result_type = REQ_GETS;
    result_way = plru_way;
    if (lookup_from_store) begin
      result_type = REQ_GETM;
    end
    if (|way_equal) begin
      result_way = lowest8(way_equal);
      if (lookup_from_store) begin
        if (rstate[lowest8(way_equal)] == STATE_S) begin
          result_type = REQ_UPGRADE;
        end
      end else begin
        result_alias = 1'b1;
      end
    end else if (!lookup_from_store && |(way_utag_equal & ~reserved)) begin
      result_way = lowest8(way_utag_equal & ~reserved);
    end else if (|way_free) begin
      result_way = lowest8(way_free);
    end
  end

  // A way that holds the line under the entry's own valid microtag completes rule 1 uncounted.
  assign result_rewrite = ~way_utag_equal[lowest8(way_equal)];

  assign result_way_hot = 8'(1) << result_way;
  assign result_clear = way_present[result_way] | way_bad[result_way];
  assign result_dirty = way_present[result_way] & (rstate[result_way] == STATE_M);

  // Parity log of the lowest bad way, the high word taking precedence
  assign bad_way = lowest8(way_bad);
  assign bad_high = |perr[bad_way][3:2];

  // ==========================================================================
  // TAG BUNDLE
  // ==========================================================================
  // The lookup's invalidation comes first, then an install, then a new lookup. The last
  // chunk write and the install may go out in the same cycle.

  logic [3:0] install_ready;
  logic [1:0] install_id;
  logic       install_want;
  logic       install_grant;
  logic       decide_want;
  logic       decide_grant;
  logic [7:0] install_way_hot;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      install_ready[e] = valid[e] & looked[e] & ~alias_closing[e] & ~done[e] & ((written[e] == 3'd4) | ((written[e] == 3'd3) & data_grant & (write_id == 2'(e))));
    end
  end

  assign install_id = lowest(install_ready);
  assign install_want = |install_ready;
  assign decide_want = lookup_state == LOOKUP_RESULT;
  assign install_way_hot = 8'(1) << victim[install_id];

  always_comb begin
    tag_valid = 1'b0;
    tag_read = '0;
    tag_write = '0;
    tag_clear = '0;
    tag_set = next_set;
    tag_wtag = line[install_id][41:6];
    tag_wstate = from_store[install_id] ? STATE_M : fill_state[install_id];
    utag_valid = 1'b0;
    utag_write = 1'b0;
    utag_install = 1'b0;
    utag_way = victim[install_id];
    utag_hash = hash[install_id];
    utag_clear = '0;
    if (decide_want) begin
      tag_set = lookup_set;
      tag_clear = way_bad | ((result_clear & !result_alias) ? result_way_hot : 8'h00);
      tag_valid = |tag_clear;
      utag_valid = 1'b1;
      utag_write = 1'b1;
      utag_install = result_alias;
      utag_way = result_way;
      utag_hash = lookup_hash;
      utag_clear = way_bad | (result_alias ? 8'h00 : result_way_hot);
    end else if (install_want) begin
      tag_set = line[install_id][5:0];
      tag_valid = 1'b1;
      tag_write = install_way_hot;
      utag_valid = 1'b1;
      utag_write = 1'b1;
      utag_install = hash_valid[install_id];
      utag_clear = hash_valid[install_id] ? 8'h00 : install_way_hot;
    end else if (lookup_start) begin
      tag_valid = 1'b1;
      tag_read = 8'hff;
      utag_valid = 1'b1;
    end
  end

  assign decide_grant = decide_want & tag_grant;
  assign install_grant = ~decide_want & install_want & tag_grant;
  assign start_grant = ~decide_want & ~install_want & lookup_start & tag_grant;

  // Lookup sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_state <= LOOKUP_IDLE;
    end else begin
      case (lookup_state)
        LOOKUP_IDLE: begin
          if (start_grant) begin
            lookup_state <= LOOKUP_READ;
          end
        end
        LOOKUP_READ: begin
          lookup_state <= LOOKUP_RESULT;
        end
        default: begin
          if (decide_grant) begin
            lookup_state <= LOOKUP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_grant) begin
      lookup_entry <= lookup_next;
    end
    if (lookup_state == LOOKUP_READ) begin
      lookup_row <= utag_row;
    end
  end

  // Eviction of a dirty victim
  assign evict_alloc = decide_grant & ~result_alias & result_dirty;
  assign evict_line = {rtag[result_way], lookup_set};
  assign evict_way = result_way;

  // ==========================================================================
  // L2 REQUEST
  // ==========================================================================
  // A request for a line still in the eviction buffer waits for that eviction to leave, and
  // one for a line whose probe response is still going out waits for its last beat.

  logic [3:0] req_ready;
  logic [1:0] req_id;
  logic       req_load;

  // The request may leave in the cycle its lookup decides, unless the line itself is the
  // victim on its way to the eviction buffer.
  logic decide_request;

  assign decide_request = decide_grant & ~result_alias & ~(|way_equal & result_dirty);

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      req_ready[e] = valid[e] & ((need_req[e] & ~req_sent[e]) | (decide_request & (lookup_entry == 2'(e))));
      for (int b = 0; b < 4; b++) begin
        if (evict_valid[b] && (evict_lines[b] == line[e])) begin
          req_ready[e] = 1'b0;
        end
      end
      if (probe_response_active && (probe_response_line == line[e])) begin
        req_ready[e] = 1'b0;
      end
    end
  end

  assign req_id = lowest(req_ready);
  assign req_load = |req_ready & (~l2_req_valid | l2_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
    end else if (~l2_req_valid | l2_req_ready) begin
      l2_req_valid <= |req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (req_load) begin
      l2_req_addr <= line[req_id];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_type <= '0;
      l2_req_id <= '0;
    end else if (req_load) begin
      l2_req_type <= (decide_request && (lookup_entry == req_id)) ? result_type : req_type[req_id];
      l2_req_id <= req_id;
    end
  end

  // ==========================================================================
  // ENTRY UPDATE
  // ==========================================================================

  logic       complete_now;
  logic [1:0] complete_now_id;

  assign complete_now = (decide_grant & result_alias) | install_grant;
  assign complete_now_id = install_grant ? install_id : lookup_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      looked <= '0;
      alias_closing <= '0;
      need_req <= '0;
      req_sent <= '0;
      evict_wait <= '0;
      beats <= '0;
      written <= '0;
      done <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        // Allocation
        if ((alloc0 && (free0_id == 2'(e))) || (alloc1 && (free1_id == 2'(e))) || (store_alloc_grant && (free2_id == 2'(e)))) begin
          valid[e] <= 1'b1;
          looked[e] <= 1'b0;
          alias_closing[e] <= 1'b0;
          need_req[e] <= 1'b0;
          req_sent[e] <= 1'b0;
          evict_wait[e] <= 1'b0;
          beats[e] <= '0;
          written[e] <= '0;
          done[e] <= 1'b0;
        end

        // Lookup decision
        if (decide_grant && (lookup_entry == 2'(e))) begin
          alias_closing[e] <= result_alias;
          looked[e] <= ~result_alias;
          need_req[e] <= ~result_alias;
          evict_wait[e] <= result_dirty & ~result_alias;
        end

        // Victim read out
        if (evict_wait[e] && (evict_read_done[evict_id[e]] || !evict_valid[evict_id[e]])) begin
          evict_wait[e] <= 1'b0;
        end

        // Request, beats and writes
        if (req_load && (req_id == 2'(e))) begin
          req_sent[e] <= 1'b1;
        end
        if (fill_in_valid && (fill_in_id == 2'(e))) begin
          beats[e] <= beats[e] + 3'd1;
        end
        if (data_grant && (write_id == 2'(e))) begin
          written[e] <= written[e] + 3'd1;
        end

        // Completion, then release one cycle later
        if (complete_now && (complete_now_id == 2'(e))) begin
          done[e] <= 1'b1;
        end
        if (done[e]) begin
          valid[e] <= 1'b0;
          done[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (alloc0 && (free0_id == 2'(e))) begin
        line[e] <= load0_line;
        hash[e] <= load0_hash;
        hash_valid[e] <= 1'b1;
        from_store[e] <= 1'b0;
      end else if (alloc1 && (free1_id == 2'(e))) begin
        line[e] <= load1_line;
        hash[e] <= load1_hash;
        hash_valid[e] <= 1'b1;
        from_store[e] <= 1'b0;
      end else if (store_alloc_grant && (free2_id == 2'(e))) begin
        line[e] <= store_line;
        hash_valid[e] <= 1'b0;
        from_store[e] <= 1'b1;
      end else if (load0_miss && match0[e] && !hash_valid[e]) begin
        hash[e] <= load0_hash;
        hash_valid[e] <= 1'b1;
      end else if (load1_miss && match1[e] && !hash_valid[e]) begin
        hash[e] <= load1_hash;
        hash_valid[e] <= 1'b1;
      end
      if (decide_grant && (lookup_entry == 2'(e))) begin
        victim[e] <= result_way;
        req_type[e] <= result_type;
      end
      if (evict_alloc && (lookup_entry == 2'(e))) begin
        evict_id[e] <= evict_alloc_id;
      end
      if (fill_in_valid && (fill_in_id == 2'(e))) begin
        fill_state[e] <= fill_in_state;
      end
    end
  end

  // ==========================================================================
  // COMPLETION, CREDITS AND EVENTS
  // ==========================================================================

  logic [3:0] release_credit;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      release_credit[e] = done[e] & (beats[e] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
      ld_wake_valid <= 1'b0;
      l2_fill_credit <= 1'b0;
      mispredict <= 1'b0;
      parity_event <= 1'b0;
    end else begin
      complete_valid <= complete_now;
      ld_wake_valid <= complete_valid;
      l2_fill_credit <= |release_credit;
      mispredict <= decide_grant & result_alias & result_rewrite;
      parity_event <= decide_grant & |way_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_wake_fbid <= '0;
    end else if (complete_valid) begin
      ld_wake_fbid <= complete_id;
    end
  end

  always_ff @(posedge clk) begin
    complete_id <= complete_now_id;
    log_uncorrectable <= bad_high | (rstate[bad_way] == STATE_M);
    log_set <= lookup_set;
    log_way <= bad_way;
    log_macro <= bad_high;
    log_syndrome <= bad_high ? perr[bad_way][3:2] : perr[bad_way][1:0];
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_done[e] = complete_valid & (complete_id == 2'(e));
    end
  end

  // Replacement touches on install and on a microtag rewrite, a cycle late to keep the
  // victim choice off the replacement state's inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_valid <= 1'b0;
    end else begin
      touch_valid <= complete_now;
    end
  end

  always_ff @(posedge clk) begin
    touch_set <= install_grant ? line[install_id][5:0] : lookup_set;
    touch_way <= install_grant ? victim[install_id] : result_way;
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

  a_one_release : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (release_credit & (release_credit - 4'd1)) == 4'd0);
  a_fill_expected : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(fill_in_valid && (!valid[fill_in_id] || !req_sent[fill_in_id])));

endmodule
