package l1d_ref_model;
  import l1d_tb_pkg::*;

  typedef struct {
    logic [47:0]  address;         // physical
    logic [127:0] data;
    logic [15:0]  enables;
    longint       accepted;
  } store_t;

  typedef struct {
    logic [127:0] data;            // rotated and zero-extended
    logic [127:0] care;            // bits that must match
    line_t        line;
    page_t        vpn;
    logic [1:0]   directory;       // L2's record of the line at acceptance
  } load_expect_t;

  typedef struct {
    bit         active;            // sent, fill not complete
    line_t      line;
    logic [1:0] kind;
    logic [1:0] state;
    int         beats;
    longint     issued;
  } request_t;

  typedef struct {
    line_t      line;
    logic [1:0] kind;
    longint     accepted;
  } probe_t;

  typedef struct {
    page_t  vpn;
    longint cycle;
  } tlb_fill_t;

  class reference_model;

    // PAGE MAP
    page_t page_override[page_t];

    function page_t translate(page_t vpn);
      if (page_override.exists(vpn)) return page_override[vpn];
      return vpn ^ 36'h3_0000_0000;
    endfunction

    function line_t physical_line(logic [47:0] linear);
      page_t ppn;
      ppn = translate(linear[47:12]);
      return {ppn, linear[11:6]};
    endfunction

    // MEMORY IMAGE
    line_data_t memory[line_t];      // value seen by the core
    line_data_t l2_memory[line_t];   // value held by L2

    function line_data_t pattern(line_t line);
      line_data_t value;
      logic [63:0] x;
      for (int w = 0; w < 8; w++) begin
        x = {22'd0, line} * 64'h9E37_79B9_7F4A_7C15 + 64'(w) * 64'hD6E8_FEB8_6659_FD93 + 64'h0123_4567;
        x = x ^ (x >> 31);
        x = x * 64'hBF58_476D_1CE4_E5B9;
        x = x ^ (x >> 29);
        value[64 * w +: 64] = x;
      end
      return value;
    endfunction

    function line_data_t memory_line(line_t line);
      if (memory.exists(line)) return memory[line];
      return pattern(line);
    endfunction

    function line_data_t l2_line(line_t line);
      if (l2_memory.exists(line)) return l2_memory[line];
      return pattern(line);
    endfunction

    // LSU VIEW
    store_t pending_stores[$];       // accepted, st_done not yet seen
    int     load_interest[line_t];   // loads in flight or waiting for a wake
    longint store_done_cycle;
    longint store_latency;
    int     stores_done;

    function int interest_of(line_t line);
      if (load_interest.exists(line)) return load_interest[line];
      return 0;
    endfunction

    function void add_interest(line_t line, int delta);
      load_interest[line] = interest_of(line) + delta;
      if (load_interest[line] <= 0) load_interest.delete(line);
    endfunction

    function bit store_pending_to(line_t line);
      foreach (pending_stores[k])
        if (pending_stores[k].address[47:6] == line) return 1'b1;
      return 1'b0;
    endfunction

    // Bits of a line that a store not yet done may already have changed.
    function line_data_t pending_mask(line_t line);
      line_data_t mask;
      mask = '0;
      foreach (pending_stores[k])
        if (pending_stores[k].address[47:6] == line)
          for (int b = 0; b < 16; b++)
            if (pending_stores[k].enables[b])
              mask[pending_stores[k].address[5:4] * 128 + 8 * b +: 8] = 8'hFF;
      return mask;
    endfunction

    function line_data_t merge_store(line_data_t value, store_t store);
      for (int b = 0; b < 16; b++)
        if (store.enables[b])
          value[store.address[5:4] * 128 + 8 * b +: 8] = store.data[8 * b +: 8];
      return value;
    endfunction

    function load_expect_t expect_load(logic [47:0] linear, logic [2:0] size);
      load_expect_t result;
      line_data_t   value;
      line_data_t   mask;
      logic [127:0] chunk;
      logic [127:0] chunk_mask;
      int           count;
      int           index;
      result.line = physical_line(linear);
      result.vpn = linear[47:12];
      result.directory = directory_of(result.line);
      value = memory_line(result.line);
      mask = pending_mask(result.line);
      chunk = value[linear[5:4] * 128 +: 128];
      chunk_mask = mask[linear[5:4] * 128 +: 128];
      count = byte_count(size);
      result.data = '0;
      result.care = '1;
      for (int i = 0; i < count; i++) begin
        index = (int'(linear[3:0]) + i) % 16;
        result.data[8 * i +: 8] = chunk[8 * index +: 8];
        result.care[8 * i +: 8] = ~chunk_mask[8 * index +: 8];
      end
      return result;
    endfunction

    function void accept_store(logic [47:0] address, logic [127:0] data, logic [15:0] enables,
                               longint now);
      store_t store;
      store.address = address;
      store.data = data;
      store.enables = enables;
      store.accepted = now;
      pending_stores.push_back(store);
    endfunction

    function string store_done(longint now);
      store_t     store;
      line_t      line;
      line_data_t held;
      line_data_t later;
      logic [1:0] state;
      if (pending_stores.size() == 0) return "st_done with no store pending";
      store = pending_stores.pop_front();
      line = store.address[47:6];
      memory[line] = merge_store(memory_line(line), store);
      store_done_cycle = now;
      store_latency = now - store.accepted;
      stores_done++;
      state = directory_of(line);
      if (state == STATE_E || state == STATE_M) begin
        directory[line] = STATE_M;
        if (store.enables != 0) dirty[line] = 2;
        else if (dirty_of(line) == 0) dirty[line] = 1;
        return "";
      end

      // The line left the block before st_done, so its copy in L2 must hold the bytes.
      held = l2_line(line);
      later = pending_mask(line);
      for (int b = 0; b < 16; b++) begin
        int bit_index;
        bit_index = store.address[5:4] * 128 + 8 * b;
        if (store.enables[b] && later[bit_index] == 1'b0 && held[bit_index +: 8] !== store.data[8 * b +: 8])
          return $sformatf("st_done for line %h, which the block no longer holds, without its bytes", line);
      end
      return "";
    endfunction

    // L2 DIRECTORY
    logic [1:0] directory[line_t];
    int         dirty[line_t];        // 0 clean, 1 may be dirty, 2 must be dirty
    longint     invalidated_at[line_t];
    request_t   request[FILL_ENTRIES];
    bit         entry_open[FILL_ENTRIES];
    line_t      entry_line[FILL_ENTRIES];
    bit         wake_known[FILL_ENTRIES];
    longint     line_woken[line_t];
    line_t      wake_line[FILL_ENTRIES];
    longint     wake_cycle[FILL_ENTRIES];
    int         fills_started;
    int         fills_completed;
    int         credits_returned;
    int         request_count[line_t];
    logic [1:0] last_request_kind[line_t];
    int         eviction_count[line_t];
    int         evictions_done;
    probe_t     probes[$];
    bit         last_probe_hit[line_t];
    bit         last_probe_dirty[line_t];

    bit         evict_active;
    line_t      evict_line;
    int         evict_beats;
    line_data_t evict_data;

    int         response_beats;
    longint     probe_latency;
    bit         response_hit;
    bit         response_dirty;
    line_data_t response_data;

    function logic [1:0] directory_of(line_t line);
      if (directory.exists(line)) return directory[line];
      return STATE_I;
    endfunction

    function int dirty_of(line_t line);
      if (dirty.exists(line)) return dirty[line];
      return 0;
    endfunction

    function int credits();
      return FILL_ENTRIES - (fills_started - credits_returned);
    endfunction

    function bit request_active_for(line_t line);
      for (int k = 0; k < FILL_ENTRIES; k++)
        if (request[k].active && request[k].line == line) return 1'b1;
      return 1'b0;
    endfunction

    function bit probe_outstanding_for(line_t line);
      foreach (probes[k])
        if (probes[k].line == line) return 1'b1;
      return 1'b0;
    endfunction

    function string accept_request(line_t line, logic [1:0] kind, logic [1:0] id, longint now);
      string error;
      error = check_request(line, kind, id);
      request[id].active = 1'b1;
      request[id].line = line;
      request[id].kind = kind;
      request[id].state = STATE_I;
      request[id].beats = 0;
      request[id].issued = now;
      entry_open[id] = 1'b1;
      entry_line[id] = line;
      request_count[line] = (request_count.exists(line) ? request_count[line] : 0) + 1;
      last_request_kind[line] = kind;
      return error;
    endfunction

    function string check_request(line_t line, logic [1:0] kind, logic [1:0] id);
      longint oldest;
      bit     found;
      if (kind == 2'd3) return "l2_req_type 3";
      if (request[id].active) return $sformatf("l2_req_id %0d reused before its fill arrived", id);
      if (request_active_for(line)) return $sformatf("second request for line %h", line);
      // A probe already taking the dirty line out leaves it free to be requested again.
      if (dirty_of(line) == 2 && !probe_outstanding_for(line))
        return $sformatf("request for line %h, which the block holds dirty", line);
      if (evict_active && evict_line == line)
        return $sformatf("request for line %h before its eviction's last beat", line);
      if (kind == REQUEST_GETS) begin
        if (interest_of(line) == 0) return $sformatf("GetS for line %h, which no load waits for", line);
      end else begin
        found = 1'b0;
        oldest = 0;
        foreach (pending_stores[k])
          if (!found && pending_stores[k].address[47:6] == line) begin
            found = 1'b1;
            oldest = pending_stores[k].accepted;
          end
        if (!found) return $sformatf("store miss request for line %h with no store pending", line);
        for (int k = 0; k < FILL_ENTRIES; k++)
          if (request[k].active && request[k].kind != REQUEST_GETS)
            return "two store miss requests outstanding";
        if (kind == REQUEST_UPGRADE) begin
          if (directory_of(line) == STATE_E || directory_of(line) == STATE_M)
            return $sformatf("upgrade for line %h, which the block holds exclusive", line);
          if (directory_of(line) == STATE_I &&
              !(invalidated_at.exists(line) && invalidated_at[line] >= oldest))
            return $sformatf("upgrade for line %h, which the block does not hold", line);
        end
      end
      return "";
    endfunction

    // The first beat is the point where L2 hands the line over.
    function string start_fill(logic [1:0] id, logic [1:0] state, output line_data_t data);
      line_t      line;
      line_data_t mask;
      line = request[id].line;
      mask = pending_mask(line);
      data = l2_line(line);
      request[id].state = state;
      directory[line] = state;
      fills_started++;
      if (((memory_line(line) ^ data) & ~mask) != '0)
        return $sformatf("memory image of line %h diverged from L2 before its fill", line);
      return "";
    endfunction

    function void fill_beat(logic [1:0] id);
      request[id].beats++;
      if (request[id].beats == 4) begin
        request[id].active = 1'b0;
        fills_completed++;
      end
    endfunction

    function string credit_returned();
      credits_returned++;
      if (credits_returned > fills_completed)
        return "l2_fill_credit without a completed fill to free";
      return "";
    endfunction

    function string wake(logic [1:0] id, longint now);
      if (request[id].active)
        return $sformatf("ld_wake for entry %0d before its fill's last beat", id);
      wake_known[id] = entry_open[id];
      wake_line[id] = entry_line[id];
      wake_cycle[id] = now;
      if (entry_open[id]) line_woken[entry_line[id]] = now;
      entry_open[id] = 1'b0;
      return "";
    endfunction

    function string miss(line_t line, logic [1:0] id, longint accepted, longint now);
      if (entry_open[id] && entry_line[id] != line)
        return $sformatf("miss on line %h names entry %0d, which holds line %h", line, id, entry_line[id]);
      for (int k = 0; k < FILL_ENTRIES; k++)
        if (k != id && request[k].active && request[k].kind == REQUEST_GETS && request[k].line == line)
          return $sformatf("miss on line %h names entry %0d while entry %0d fetches it", line, id, k);
      if (wake_known[id] && wake_line[id] == line && wake_cycle[id] > accepted + 5 && wake_cycle[id] <= now)
        return $sformatf("miss on line %h names entry %0d after that entry's wake", line, id);
      return "";
    endfunction

    function string evict_beat(line_t line, logic [127:0] data, bit last);
      line_data_t mask;
      if (!evict_active) begin
        if (!(dirty_of(line) > 0 ||
              ((directory_of(line) == STATE_E || directory_of(line) == STATE_M) && store_pending_to(line))))
          return $sformatf("eviction of line %h, which is not dirty", line);
        evict_active = 1'b1;
        evict_line = line;
        evict_beats = 0;
      end else if (line != evict_line) begin
        return $sformatf("eviction beats of lines %h and %h interleaved", evict_line, line);
      end
      evict_data[evict_beats * 128 +: 128] = data;
      evict_beats++;
      if (last != (evict_beats == 4)) return "l2_evict_last not on the fourth beat";
      if (!last) return "";
      evict_active = 1'b0;
      evictions_done++;
      eviction_count[line] = (eviction_count.exists(line) ? eviction_count[line] : 0) + 1;
      mask = pending_mask(line);
      l2_memory[line] = evict_data;
      directory[line] = STATE_I;
      dirty[line] = 0;
      if (((memory_line(line) ^ evict_data) & ~mask) !== '0)
        return $sformatf("eviction data of line %h differs from the memory image", line);
      return "";
    endfunction

    function void accept_probe(line_t line, logic [1:0] kind, longint now);
      probe_t probe;
      probe.line = line;
      probe.kind = kind;
      probe.accepted = now;
      probes.push_back(probe);
    endfunction

    function string probe_beat(bit hit, bit is_dirty, logic [127:0] data, bit last, longint now);
      probe_t     probe;
      line_t      line;
      line_data_t mask;
      logic [1:0] state;
      if (probes.size() == 0) return "probe response with no probe outstanding";
      probe = probes[0];
      line = probe.line;
      if (response_beats == 0) begin
        probe_latency = now - probe.accepted;
        response_hit = hit;
        response_dirty = is_dirty;
        if (is_dirty && !hit) return "probe response dirty without hit";
      end else if (hit != response_hit || is_dirty != response_dirty) begin
        return "l2_prsp_hit or l2_prsp_dirty changed within one response";
      end
      response_data[response_beats * 128 +: 128] = data;
      response_beats++;
      if (!response_dirty) begin
        if (!last) return "clean probe response without l2_prsp_last on its one beat";
        if (data !== '0) return "clean probe response with data";
      end else if (last != (response_beats == 4)) begin
        return "dirty probe response without l2_prsp_last on its fourth beat";
      end
      if (!last) return "";

      response_beats = 0;
      void'(probes.pop_front());
      last_probe_hit[line] = response_hit;
      last_probe_dirty[line] = response_dirty;
      state = directory_of(line);
      if (evict_active && evict_line == line)
        return $sformatf("probe of line %h answered before the line's eviction completed", line);
      if (response_hit && state == STATE_I)
        return $sformatf("probe hit on line %h, which the block does not hold", line);
      if (response_dirty && !(state == STATE_E || state == STATE_M))
        return $sformatf("dirty probe response for line %h held shared", line);
      if (response_dirty && dirty_of(line) == 0 && !store_pending_to(line))
        return $sformatf("dirty probe response for clean line %h", line);
      if (!response_dirty && dirty_of(line) == 2)
        return $sformatf("probe of dirty line %h answered without data", line);
      if (response_dirty) begin
        mask = pending_mask(line);
        l2_memory[line] = response_data;
        if (((memory_line(line) ^ response_data) & ~mask) !== '0)
          return $sformatf("probe data of line %h differs from the memory image", line);
      end
      dirty[line] = 0;
      if (probe.kind == PROBE_INVALIDATE) begin
        directory[line] = STATE_I;
        invalidated_at[line] = now;
      end else if (state != STATE_I) begin
        directory[line] = STATE_S;
      end
      return "";
    endfunction

    // Another core writes a line that this block does not hold.
    function bit external_write(line_t line, logic [31:0] seed);
      line_data_t value;
      if (directory_of(line) != STATE_I || request_active_for(line) || store_pending_to(line) ||
          probe_outstanding_for(line) || (evict_active && evict_line == line))
        return 1'b0;
      value = l2_line(line);
      for (int w = 0; w < 16; w++)
        if (seed[w]) value[32 * w +: 32] = value[32 * w +: 32] ^ (seed * (w + 3));
      l2_memory[line] = value;
      memory[line] = value;
      return 1'b1;
    endfunction

    // MICRO-DTLB
    longint    tlb_filled[page_t];
    tlb_fill_t tlb_history[$];
    bit        tlb_outstanding;
    page_t     tlb_outstanding_vpn;
    page_t     tlb_outstanding_ppn;
    bit        tlb_discard;
    int        tlb_requests[page_t];
    bit        vpn_seen[page_t];
    int        tlb_fills;
    int        tlb_allocated_at[page_t];   // fill count when the page took a new entry

    function string tlb_request(page_t vpn, longint now);
      if (tlb_outstanding) return "second TLB refill request while one is outstanding";
      // A page that took a new entry survives the next seven fills under round-robin replacement,
      // even with the smallest micro-DTLB of eight entries.
      if (tlb_filled.exists(vpn) && tlb_allocated_at.exists(vpn) && tlb_fills - tlb_allocated_at[vpn] < 6 &&
          tlb_filled[vpn] + 16 < now)
        return $sformatf("TLB refill request for vpn %h, which the micro-DTLB holds", vpn);
      if (!vpn_seen.exists(vpn)) return $sformatf("TLB refill request for vpn %h, which no load used", vpn);
      tlb_outstanding = 1'b1;
      tlb_outstanding_vpn = vpn;
      tlb_outstanding_ppn = translate(vpn);
      tlb_discard = 1'b0;
      tlb_requests[vpn] = (tlb_requests.exists(vpn) ? tlb_requests[vpn] : 0) + 1;
      return "";
    endfunction

    function void tlb_fill(longint now);
      tlb_fill_t record;
      if (!tlb_discard) begin
        tlb_fills++;
        if (!tlb_filled.exists(tlb_outstanding_vpn)) begin
          tlb_filled[tlb_outstanding_vpn] = now;
          tlb_allocated_at[tlb_outstanding_vpn] = tlb_fills;
        end
        record.vpn = tlb_outstanding_vpn;
        record.cycle = now;
        tlb_history.push_back(record);
        if (tlb_history.size() > 8) void'(tlb_history.pop_front());
      end
      tlb_outstanding = 1'b0;
      tlb_discard = 1'b0;
    endfunction

    function void tlb_invalidate();
      tlb_filled.delete();
      tlb_allocated_at.delete();
      tlb_history.delete();
      if (tlb_outstanding) tlb_discard = 1'b1;
    endfunction

    function bit tlb_present(page_t vpn);
      return tlb_filled.exists(vpn);
    endfunction

    function bit tlb_filled_at(page_t vpn, longint cycle);
      foreach (tlb_history[k])
        if (tlb_history[k].vpn == vpn && tlb_history[k].cycle == cycle) return 1'b1;
      return 1'b0;
    endfunction

    // REGISTERS
    logic [31:0] register_value[4];
    bit          register_known[4];
    bit          track_events;
    line_t       microtag_owner[logic [13:0]];
    logic [8:0]  line_microtag[line_t];   // bit 8 set: no microtag

    function void register_write(logic [3:0] address, logic [31:0] value);
      if (address < 4) begin
        register_value[address] = value;
        register_known[address] = 1'b1;
      end
    endfunction

    function void register_count(int index, int events);
      for (int k = 0; k < events; k++)
        if (register_value[index] != '1) register_value[index]++;
    endfunction

    // Loads that could meet another line under their microtag, or their own line under
    // another one, make the mispredict counters unpredictable.
    function void note_load(logic [47:0] linear, line_t line);
      logic [13:0] key;
      logic [7:0]  hash;
      if (!track_events) return;
      hash = microtag(linear);
      key = {linear[11:6], hash};
      if (microtag_owner.exists(key) && microtag_owner[key] != line) begin
        register_known[0] = 1'b0;
        register_known[1] = 1'b0;
      end
      if (line_microtag.exists(line) && line_microtag[line] != {1'b0, hash})
        register_known[1] = 1'b0;
      microtag_owner[key] = line;
      line_microtag[line] = {1'b0, hash};
    endfunction

    function void note_store_fill(line_t line);
      if (track_events) line_microtag[line] = 9'h100;
    endfunction

    // RESET
    function void core_reset();
      line_t keys[$];
      foreach (memory[k]) keys.push_back(k);
      foreach (keys[k]) memory[keys[k]] = l2_line(keys[k]);
      pending_stores.delete();
      load_interest.delete();
      directory.delete();
      dirty.delete();
      for (int k = 0; k < FILL_ENTRIES; k++) begin
        request[k].active = 1'b0;
        entry_open[k] = 1'b0;
        wake_known[k] = 1'b0;
      end
      fills_started = 0;
      fills_completed = 0;
      credits_returned = 0;
      probes.delete();
      evict_active = 1'b0;
      response_beats = 0;
      tlb_filled.delete();
      tlb_allocated_at.delete();
      tlb_history.delete();
      tlb_outstanding = 1'b0;
      tlb_discard = 1'b0;
      vpn_seen.delete();
      microtag_owner.delete();
      line_microtag.delete();
      for (int k = 0; k < 4; k++) begin
        register_value[k] = '0;
        register_known[k] = 1'b1;
      end
    endfunction

    // End-of-test comparison of the core's image with L2's.
    function string compare_images();
      foreach (memory[k])
        if (memory[k] !== l2_line(k)) return $sformatf("line %h lost a store: L2 holds another value", k);
      foreach (l2_memory[k])
        if (l2_memory[k] !== memory_line(k)) return $sformatf("line %h: L2 holds a value the core never wrote", k);
      return "";
    endfunction

    function new();
      track_events = 1'b1;
      core_reset();
    endfunction

  endclass

endpackage
