// Store port: store queue, two-cycle tag lookup, read-merge-write and the store miss buffer.
module l1d_store_pipe (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  enable,            // sweep done

  // STORE PORT
  input  logic                  st_valid,
  output logic                  st_ready,
  input  logic [47:0]           st_addr,
  input  logic [127:0]          st_data,
  input  logic [15:0]           st_be,
  output logic                  st_done,

  // TAG LOOKUP
  output logic                  first,             // first lookup cycle, in the U stage
  output logic [5:0]            lookup_set,
  input  logic [7:0]            first_got,
  output logic [7:0]            tag_read,
  input  logic [7:0]            tag_grant,
  input  logic [7:0][35:0]      rtag,
  input  logic [7:0][1:0]       rstate,
  input  logic [7:0][3:0]       perr,

  // DATA ACCESS
  output logic                  data_valid,
  output logic                  data_write,
  output logic [2:0]            data_way,
  output logic [7:0]            data_addr,
  output logic [127:0]          data_wdata,
  output logic                  tag_update,
  output logic [5:0]            tag_set,
  output logic [35:0]           tag_wtag,
  input  logic                  read_grant,
  input  logic                  write_grant,
  input  logic [127:0]          read_data,

  // SET INTERLOCK
  output logic [63:0]           hold,
  input  logic                  probe_claim,
  input  logic [5:0]            probe_claim_set,
  input  logic                  fill_claim,
  input  logic [5:0]            fill_claim_set,

  // STORE MISS
  output logic [41:0]           miss_line,
  input  logic [3:0]            miss_line_match,
  output logic                  miss_alloc,
  input  logic                  miss_alloc_grant,
  input  logic [1:0]            miss_alloc_id,
  input  logic [3:0]            fill_done,
  output logic                  merge_valid,
  output logic [1:0]            merge_id,
  output logic [1:0]            merge_chunk,
  output logic [127:0]          merge_data,
  output logic [15:0]           merge_be
);

  localparam logic [1:0] STATE_E = 2'd2;
  localparam logic [1:0] STATE_M = 2'd3;

  // ==========================================================================
  // STORE QUEUE
  // ==========================================================================

  logic [3:0]       queue_valid;
  logic [3:0]       queue_looked;
  logic [3:0][2:0]  queue_way;
  logic [3:0]       queue_exclusive;   // hit in E, the read also updates the tag to M
  logic [43:0]      queue_addr [4];    // address bits 47:4
  logic [127:0]     queue_data [4];
  logic [15:0]      queue_be [4];

  // Pointers carry one wrap bit, so a full queue and an empty one differ.
  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] look;
  logic [2:0] count;
  logic       accept;
  logic       retire;

  assign count = tail - head;
  assign accept = st_valid & st_ready;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      queue_valid[e] = {1'b0, 2'(2'(e) - head[1:0])} < count;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic         entry_clk;
    logic [43:0]  entry_addr;
    logic [127:0] entry_data;
    logic [15:0]  entry_be;

    l1d_clock_gate u_gate (
      .clk     (clk),
      .en      ((accept & (tail[1:0] == 2'(e))) | ~rst_n),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr <= st_addr[47:4];
      entry_data <= st_data;
      entry_be <= st_be;
    end

    assign queue_addr[e] = entry_addr;
    assign queue_data[e] = entry_data;
    assign queue_be[e] = entry_be;
  end

  // ==========================================================================
  // LOOKUP ISSUE
  // ==========================================================================
  // The first cycle takes the tag macros left over by loads and engines. The remaining
  // ways are then requested at store priority until all eight are read.

  logic       miss_active;
  logic       miss_start_q;
  logic [2:0] miss_index;
  logic       miss_redo;
  logic       issue_valid;
  logic [2:0] issue_index;
  logic [7:0] remaining;
  logic [5:0] issue_set;
  logic       claimed;
  logic       abort;
  logic       younger_abort;
  logic       start;
  logic       look_pending;
  logic [5:0] look_set;
  logic       look_claimed;
  logic [7:0] remaining_now;
  logic [7:0] second_pins;
  logic [7:0] arrive;

  assign issue_set = queue_addr[issue_index[1:0]][7:2];
  assign look_set = queue_addr[look[1:0]][7:2];
  assign lookup_set = issue_set;

  assign claimed = (probe_claim & (probe_claim_set == issue_set)) | (fill_claim & (fill_claim_set == issue_set));
  assign look_claimed = (probe_claim & (probe_claim_set == look_set)) | (fill_claim & (fill_claim_set == look_set));

  // A lookup started in the cycle after an older store missed is dropped and repeated later.
  assign younger_abort = miss_start_q;
  assign abort = issue_valid & ((first & claimed) | younger_abort);

  assign remaining_now = first ? (remaining & ~first_got) : remaining;
  assign tag_read = (issue_valid & ~abort) ? remaining_now : 8'h00;

  // A store accepted this cycle may start at once, and its set is checked in its first cycle.
  assign look_pending = (look != tail);
  assign start = enable & ~issue_valid & ~miss_active & ~miss_start_q & ((look_pending & ~look_claimed) | (~look_pending & accept));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      first <= 1'b0;
      issue_index <= '0;
      remaining <= '0;
      second_pins <= '0;
    end else begin
      first <= start;
      if (start) begin
        issue_valid <= 1'b1;
        issue_index <= look;
        remaining <= 8'hff;
      end else if (abort) begin
        issue_valid <= 1'b0;
      end else if (issue_valid) begin
        remaining <= remaining_now & ~tag_grant;
        issue_valid <= |(remaining_now & ~tag_grant);
      end
      second_pins <= abort ? 8'h00 : tag_grant;
    end
  end

  // ==========================================================================
  // LOOKUP COLLECT AND DECISION
  // ==========================================================================

  logic       collect_valid;
  logic [2:0] collect_index;
  logic [7:0] collected;
  logic [7:0] found_exclusive;
  logic [7:0] found_modified;
  logic       found_bad;
  logic [35:0] collect_tag;
  logic [7:0] way_bad;
  logic [7:0] way_equal;
  logic [7:0] hit_exclusive;
  logic [7:0] hit_modified;
  logic [7:0] all_exclusive;
  logic [7:0] all_modified;
  logic       all_bad;
  logic       decide;
  logic       decide_hit;
  logic [2:0] decide_way;
  logic       decide_exclusive;

  assign collect_tag = queue_addr[collect_index[1:0]][43:8];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      way_bad[w] = |perr[w];
      way_equal[w] = (rtag[w] == collect_tag) & ~way_bad[w];
      hit_exclusive[w] = way_equal[w] & (rstate[w] == STATE_E);
      hit_modified[w] = way_equal[w] & (rstate[w] == STATE_M);
    end
  end

  assign all_exclusive = found_exclusive | (arrive & hit_exclusive);
  assign all_modified = found_modified | (arrive & hit_modified);
  assign all_bad = found_bad | |(arrive & way_bad);

  // A set with a bad tag word goes to the miss path, whose allocation lookup logs and clears it.
  assign decide = collect_valid & ~younger_abort & ((collected | arrive) == 8'hff);
  assign decide_hit = |(all_exclusive | all_modified) & ~all_bad;
  assign decide_exclusive = |all_exclusive;

  always_comb begin
    decide_way = '0;
    for (int w = 0; w < 8; w++) begin
      if (all_exclusive[w] || all_modified[w]) begin
        decide_way = 3'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive <= '0;
      collect_valid <= 1'b0;
    end else begin
      arrive <= abort ? 8'h00 : (second_pins | (first ? first_got : 8'h00));
      if (first && !abort) begin
        collect_valid <= 1'b1;
      end else if (decide || younger_abort) begin
        collect_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      collect_index <= issue_index;
      collected <= '0;
      found_exclusive <= '0;
      found_modified <= '0;
      found_bad <= 1'b0;
    end else begin
      collected <= collected | arrive;
      found_exclusive <= all_exclusive;
      found_modified <= all_modified;
      found_bad <= all_bad;
    end
  end

  // ==========================================================================
  // READ-MERGE-WRITE
  // ==========================================================================
  // Reads and writes alternate, and a write follows its read by three cycles. The read of
  // the next store therefore sees the chunk before the previous store's write, and takes the
  // merged bytes from that write when it names the same chunk.

  logic       read_pins;
  logic [2:0] read_pins_index;
  logic       read_back;
  logic [2:0] read_back_index;
  logic       merged_valid;
  logic [127:0] merged_data;
  logic [7:0] merged_index;          // set and chunk
  logic [2:0] merged_way;
  logic       write_pins;
  logic       merge_ok;
  logic       forward;
  logic [127:0] merge_base;
  logic [127:0] merge_result;
  logic [2:0] read_index;
  logic       read_ready;
  logic [2:0] read_way;
  logic       read_exclusive;

  assign merge_ok = read_back & (~merged_valid | write_grant);
  assign forward = (merged_index == queue_addr[read_back_index[1:0]][7:0]) & (merged_way == queue_way[read_back_index[1:0]]) & ((merged_valid & write_grant) | write_pins);

  assign merge_base = forward ? merged_data : read_data;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      merge_result[8*i +: 8] = queue_be[read_back_index[1:0]][i] ? queue_data[read_back_index[1:0]][8*i +: 8] : merge_base[8*i +: 8];
    end
  end

  // The next read goes out in the merge cycle of the previous one. A read is asked for only
  // when no write is pending, and the merge then always succeeds.
  assign read_index = read_back ? (head + 3'd1) : head;

  // A line in E goes to M with the read, which is safe because the set is held until the write.
  always_comb begin
    if (decide && decide_hit && (collect_index == read_index)) begin
      read_ready = ~read_pins & (read_index != tail);
      read_way = decide_way;
      read_exclusive = decide_exclusive;
    end else begin
      read_ready = ~read_pins & (read_index != tail) & queue_looked[read_index[1:0]];
      read_way = queue_way[read_index[1:0]];
      read_exclusive = queue_exclusive[read_index[1:0]];
    end
  end

  always_comb begin
    data_valid = merged_valid | read_ready;
    data_write = merged_valid;
    tag_update = ~merged_valid & read_exclusive;
    tag_set = queue_addr[read_index[1:0]][7:2];
    tag_wtag = queue_addr[read_index[1:0]][43:8];
    data_wdata = merged_data;
    if (merged_valid) begin
      data_way = merged_way;
      data_addr = merged_index;
    end else begin
      data_way = read_way;
      data_addr = queue_addr[read_index[1:0]][7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pins <= 1'b0;
      read_back <= 1'b0;
      merged_valid <= 1'b0;
      write_pins <= 1'b0;
    end else begin
      read_pins <= read_grant;
      read_back <= read_pins;
      write_pins <= write_grant;
      if (merge_ok) begin
        merged_valid <= 1'b1;
      end else if (write_grant) begin
        merged_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_pins_index <= read_index;
    end
    read_back_index <= read_pins_index;
  end

  logic merged_clk;

  l1d_clock_gate u_merged_gate (
    .clk     (clk),
    .en      (merge_ok | ~rst_n),
    .test_en (test_mode),
    .gclk    (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_data <= merge_result;
    merged_index <= queue_addr[read_back_index[1:0]][7:0];
    merged_way <= queue_way[read_back_index[1:0]];
  end

  // ==========================================================================
  // STORE MISS
  // ==========================================================================
  // The missing store waits until every older store has written, then either waits for the
  // fill buffer entry that already holds its line and looks up again, or allocates its own.

  typedef enum logic [1:0] {
    MISS_DRAIN,
    MISS_CHECK,
    MISS_WAIT_ENTRY,
    MISS_WAIT_FILL
  } miss_state_t;

  miss_state_t miss_state;
  logic        miss_start;
  logic [1:0]  miss_entry;
  logic        miss_drained;
  logic        miss_done;
  logic [1:0]  match_id;
  logic        miss_match_done;

  assign miss_start = decide & ~decide_hit;
  assign miss_drained = (head == miss_index) & ~read_pins & ~read_back & ~merged_valid;
  assign miss_line = queue_addr[miss_index[1:0]][43:2];

  always_comb begin
    match_id = '0;
    for (int e = 0; e < 4; e++) begin
      if (miss_line_match[e]) begin
        match_id = 2'(e);
      end
    end
  end

  // An entry is still valid in the cycle of its completion pulse, so a store that finds its
  // line in an entry completing in that cycle looks up again at once instead of waiting.
  assign miss_match_done = |(miss_line_match & fill_done);
  assign miss_alloc = miss_active & (miss_state == MISS_CHECK) & ~|miss_line_match;
  assign miss_done = miss_active & (miss_state == MISS_WAIT_FILL) & fill_done[miss_entry];
  assign miss_redo = miss_active & (((miss_state == MISS_WAIT_ENTRY) & fill_done[miss_entry]) | ((miss_state == MISS_CHECK) & miss_match_done));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_active <= 1'b0;
      miss_start_q <= 1'b0;
      miss_state <= MISS_DRAIN;
    end else begin
      miss_start_q <= miss_start;
      if (miss_start) begin
        miss_active <= 1'b1;
        miss_state <= MISS_DRAIN;
      end else if (miss_active) begin
        case (miss_state)
          MISS_DRAIN: begin
            if (miss_drained) begin
              miss_state <= MISS_CHECK;
            end
          end
          MISS_CHECK: begin
            if (miss_match_done) begin
              miss_active <= 1'b0;
            end else if (|miss_line_match) begin
              miss_state <= MISS_WAIT_ENTRY;
            end else if (miss_alloc_grant) begin
              miss_state <= MISS_WAIT_FILL;
            end
          end
          default: begin
            if (fill_done[miss_entry]) begin
              miss_active <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss_start) begin
      miss_index <= collect_index;
    end
    if (miss_active && (miss_state == MISS_CHECK)) begin
      miss_entry <= (|miss_line_match) ? match_id : miss_alloc_id;
    end
  end

  assign merge_valid = miss_active & (miss_state == MISS_WAIT_FILL);
  assign merge_id = miss_entry;
  assign merge_chunk = queue_addr[miss_index[1:0]][1:0];
  assign merge_data = queue_data[miss_index[1:0]];
  assign merge_be = queue_be[miss_index[1:0]];

  // ==========================================================================
  // QUEUE STATE
  // ==========================================================================

  assign retire = merge_ok | miss_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      look <= '0;
      queue_looked <= '0;
    end else begin
      if (accept) begin
        tail <= tail + 3'd1;
        queue_looked[tail[1:0]] <= 1'b0;
      end
      if (retire) begin
        head <= head + 3'd1;
      end
      if (decide && decide_hit) begin
        queue_looked[collect_index[1:0]] <= 1'b1;
      end
      if (miss_start) begin
        look <= collect_index + 3'd1;
      end else if (miss_redo) begin
        look <= miss_index;
      end else if (abort && !younger_abort) begin
        look <= issue_index;
      end else if (start) begin
        look <= look + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide && decide_hit) begin
      queue_way[collect_index[1:0]] <= decide_way;
      queue_exclusive[collect_index[1:0]] <= decide_exclusive;
    end
  end

  // ==========================================================================
  // PORT HANDSHAKE AND COMPLETION
  // ==========================================================================

  logic [2:0] count_next;

  assign count_next = count + 3'(accept) - 3'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_ready <= 1'b0;
      st_done <= 1'b0;
    end else begin
      st_ready <= enable & ~accept & ~miss_active & ~miss_start & (count_next <= 3'd3);
      st_done <= write_pins | miss_done;
    end
  end

  // ==========================================================================
  // SET HOLD
  // ==========================================================================
  // Sets between the first tag read and the data write, which the probe and the fill
  // buffer's victim choice must not touch.

  always_comb begin
    hold = '0;
    if (issue_valid) begin
      hold[issue_set] = 1'b1;
    end
    if (collect_valid) begin
      hold[queue_addr[collect_index[1:0]][7:2]] = 1'b1;
    end
    for (int e = 0; e < 4; e++) begin
      if (queue_valid[e] && queue_looked[e]) begin
        hold[queue_addr[e][7:2]] = 1'b1;
      end
    end
    if (merged_valid) begin
      hold[merged_index[7:2]] = 1'b1;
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

  a_one_done : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(write_pins && miss_done));
  a_count_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) count <= 3'd4);

endmodule
