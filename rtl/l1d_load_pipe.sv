// One load port: request register, U, M and R stages, and the response queue.
module l1d_load_pipe (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  enable,            // sweep done, no micro-DTLB invalidate
  output logic                  busy,              // a load is in U, M or R

  // REQUEST
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [47:0]           req_addr,
  input  logic [2:0]            req_size,
  input  logic [6:0]            req_id,

  // RESPONSE
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [127:0]          rsp_data,
  output logic                  rsp_hit,
  output logic                  rsp_replay,
  output logic [6:0]            rsp_id,
  output logic [1:0]            rsp_fbid,

  // U STAGE
  output logic                  u_valid,
  output logic [63:0]           u_set_select,
  output logic [7:0]            u_hash,
  output logic [7:0]            u_index,
  output logic [35:0]           u_vpn,
  input  logic                  dtlb_hit,
  input  logic [35:0]           dtlb_ppn,
  input  logic                  utag_match,
  input  logic [7:0]            grant,

  // M STAGE
  output logic                  m_capture,
  output logic [7:0]            m_select,
  input  logic [7:0][35:0]      rtag,
  input  logic [7:0][1:0]       rstate,
  input  logic [7:0][3:0]       perr,
  output logic                  mispredict,

  // R STAGE
  input  logic [127:0]          r_data,
  output logic                  r_miss,
  output logic [41:0]           r_line,
  output logic [7:0]            r_hash,
  input  logic                  fill_replay,
  input  logic [1:0]            fill_id,
  output logic                  touch_valid,
  output logic [5:0]            touch_set,
  output logic [2:0]            touch_way,

  // COMPLETED FILL ENTRY
  input  logic                  wake_valid,
  input  logic [1:0]            wake_id
);

  // ==========================================================================
  // REQUEST REGISTER
  // ==========================================================================

  logic        accept;
  logic        u_clk;
  logic [47:0] u_addr;
  logic [2:0]  u_size;
  logic [6:0]  u_id;

  assign accept = req_valid & req_ready;

  l1d_clock_gate u_u_gate (
    .clk     (clk),
    .en      (accept | ~rst_n),
    .test_en (test_mode),
    .gclk    (u_clk)
  );

  // The set decode and the microtag hash are formed ahead of the register to keep the U stage short.
  always_ff @(posedge u_clk) begin
    u_addr <= req_addr;
    u_size <= req_size;
    u_id <= req_id;
    u_set_select <= 64'(1) << req_addr[11:6];
    u_hash <= req_addr[19:12] ^ req_addr[27:20];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= accept;
    end
  end

  assign u_index = u_addr[11:4];
  assign u_vpn = u_addr[47:12];

  // ==========================================================================
  // M STAGE REGISTERS
  // ==========================================================================

  logic        m_valid;
  logic        m_clk;
  logic [6:0]  m_id;
  logic [2:0]  m_size;
  logic [3:0]  m_offset;
  logic [5:0]  m_set;
  logic [35:0] m_ppn;
  logic        m_dtlb_hit;
  logic        m_match;
  logic [7:0]  m_grant;
  logic [7:0]  m_hash;

  l1d_clock_gate u_m_gate (
    .clk     (clk),
    .en      (u_valid | ~rst_n),
    .test_en (test_mode),
    .gclk    (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_id <= u_id;
    m_size <= u_size;
    m_offset <= u_addr[3:0];
    m_set <= u_addr[11:6];
    m_ppn <= dtlb_ppn;
    m_dtlb_hit <= dtlb_hit;
    m_match <= utag_match;
    m_hash <= u_hash;
  end

  // The grant register also selects the gather, so it is cleared when no load is in U.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_grant <= '0;
    end else begin
      m_valid <= u_valid;
      m_grant <= u_valid ? grant : 8'h00;
    end
  end

  assign m_capture = m_valid;
  assign m_select = m_grant;

  // ==========================================================================
  // M STAGE: TAG CHECK AND VERDICT
  // ==========================================================================

  logic [35:0] way_tag;
  logic [1:0]  way_state;
  logic        way_parity_bad;
  logic        granted;
  logic        tag_hit;
  logic        m_hit;
  logic        m_replay;
  logic        m_miss;
  logic [2:0]  m_way;

  always_comb begin
    way_tag = '0;
    way_state = '0;
    way_parity_bad = 1'b0;
    m_way = '0;
    for (int w = 0; w < 8; w++) begin
      way_tag = way_tag | ({36{m_grant[w]}} & rtag[w]);
      way_state = way_state | ({2{m_grant[w]}} & rstate[w]);
      way_parity_bad = way_parity_bad | (m_grant[w] & (|perr[w]));
      m_way = m_way | ({3{m_grant[w]}} & 3'(w));
    end
  end

  assign granted = |m_grant;
  assign tag_hit = granted & (way_tag == m_ppn) & (way_state != 2'd0) & ~way_parity_bad;

  // Verdict rules in order: micro-DTLB miss, lost macro, hit, miss.
  assign m_replay = ~m_dtlb_hit | (m_match & ~granted);
  assign m_hit = ~m_replay & tag_hit;
  assign m_miss = ~m_replay & ~tag_hit;

  assign mispredict = m_valid & m_dtlb_hit & granted & ~tag_hit;

  // ==========================================================================
  // R STAGE REGISTERS
  // ==========================================================================

  logic        r_valid;
  logic        r_clk;
  logic [6:0]  r_id;
  logic [2:0]  r_size;
  logic [3:0]  r_offset;
  logic        r_hit;
  logic        r_replay;
  logic        r_missed;
  logic [2:0]  r_way;

  l1d_clock_gate u_r_gate (
    .clk     (clk),
    .en      (m_valid | ~rst_n),
    .test_en (test_mode),
    .gclk    (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_id <= m_id;
    r_size <= m_size;
    r_offset <= m_offset;
    r_hit <= m_hit;
    r_replay <= m_replay;
    r_missed <= m_miss;
    r_line <= {m_ppn, m_set};
    r_hash <= m_hash;
    r_way <= m_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= m_valid;
    end
  end

  assign r_miss = r_valid & r_missed;
  assign touch_valid = r_valid & r_hit;
  assign touch_set = r_line[5:0];
  assign touch_way = r_way;

  // ==========================================================================
  // R STAGE: ALIGNMENT AND FINAL VERDICT
  // ==========================================================================

  logic [255:0] doubled;
  logic [127:0] rotated;
  logic [15:0]  byte_keep;
  logic [127:0] aligned;
  logic         new_hit;
  logic         new_replay;
  logic [1:0]   new_fbid;

  assign doubled = {r_data, r_data};
  assign rotated = doubled[{1'b0, r_offset, 3'b000} +: 128];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_keep[i] = (r_size >= 3'd4) | (5'(i) < (5'd1 << r_size));
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      aligned[8*i +: 8] = rotated[8*i +: 8] & {8{byte_keep[i]}};
    end
  end

  assign new_hit = r_hit;
  assign new_replay = r_replay | (r_missed & fill_replay);
  assign new_fbid = fill_id;

  // ==========================================================================
  // RESPONSE QUEUE
  // ==========================================================================
  // Four queue entries behind the output register. A miss that names an entry completing
  // this cycle is turned into replay wherever it waits, so no wake overtakes its miss.

  logic       depart;
  logic       out_free;
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic       pop;
  logic       push;
  logic       bypass;

  logic [3:0]         queue_hit;
  logic [3:0]         queue_replay;
  logic [3:0][6:0]    queue_id;
  logic [3:0][1:0]    queue_fbid;
  logic [127:0]       queue_data [4];

  assign depart = rsp_valid & rsp_ready;
  assign out_free = ~rsp_valid | rsp_ready;
  assign pop = out_free & (count != 3'd0);
  assign bypass = out_free & (count == 3'd0) & r_valid;
  assign push = r_valid & ~bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= head + 2'd1;
      end
      if (push) begin
        tail <= tail + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // Queue flags
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (push && (tail == 2'(e))) begin
        queue_hit[e] <= new_hit;
        queue_replay[e] <= new_replay;
        queue_id[e] <= r_id;
        queue_fbid[e] <= new_fbid;
      end else if (wake_valid && !queue_hit[e] && (queue_fbid[e] == wake_id)) begin
        queue_replay[e] <= 1'b1;
      end
    end
  end

  // Queue data
  for (genvar e = 0; e < 4; e++) begin : g_queue
    logic         entry_clk;
    logic [127:0] entry_data;

    l1d_clock_gate u_gate (
      .clk     (clk),
      .en      ((push & (tail == 2'(e))) | ~rst_n),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= aligned;
    end

    assign queue_data[e] = entry_data;
  end

  // Output register
  logic out_load;
  logic out_clk;

  assign out_load = pop | bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (out_free) begin
      rsp_valid <= pop | bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_hit <= 1'b0;
      rsp_replay <= 1'b0;
      rsp_id <= '0;
      rsp_fbid <= '0;
    end else if (pop) begin
      rsp_hit <= queue_hit[head];
      rsp_replay <= queue_replay[head] | (wake_valid & ~queue_hit[head] & (queue_fbid[head] == wake_id));
      rsp_id <= queue_id[head];
      rsp_fbid <= queue_fbid[head];
    end else if (bypass) begin
      rsp_hit <= new_hit;
      rsp_replay <= new_replay;
      rsp_id <= r_id;
      rsp_fbid <= new_fbid;
    end else if (wake_valid && !rsp_hit && (rsp_fbid == wake_id)) begin
      rsp_replay <= 1'b1;
    end
  end

  l1d_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load | ~rst_n),
    .test_en (test_mode),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    rsp_data <= pop ? queue_data[head] : aligned;
  end

  // ==========================================================================
  // ACCEPTANCE
  // ==========================================================================
  // Loads in U, M and R and every queued response count against the five places.

  logic [2:0] inflight;
  logic [2:0] inflight_next;

  assign inflight_next = inflight + 3'(accept) - 3'(depart);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
      req_ready <= 1'b0;
    end else begin
      inflight <= inflight_next;
      req_ready <= enable & (inflight_next <= 3'd4);
    end
  end

  assign busy = u_valid | m_valid | r_valid;

  // CHECKS
  // The checks wait for the first reset, because the state is unknown until it has acted.
  // Nothing else reads this flop, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_inflight_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) inflight <= 3'd5);
  a_verdict_unique : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(rsp_valid && rsp_hit && rsp_replay));

endmodule
