// Way-predicted 32 KB 8-way L1 data cache, top level.
module bermuda_l1d #(
  parameter int DTLB_ENTRIES = 8
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rp_clk,
  input  logic         rp_rst_n,

  // LOAD PORT 0
  input  logic         ld0_req_valid,
  output logic         ld0_req_ready,
  input  logic [47:0]  ld0_req_addr,
  input  logic [2:0]   ld0_req_size,
  input  logic [6:0]   ld0_req_id,
  output logic         ld0_rsp_valid,
  input  logic         ld0_rsp_ready,
  output logic [127:0] ld0_rsp_data,
  output logic         ld0_rsp_hit,
  output logic         ld0_rsp_replay,
  output logic [6:0]   ld0_rsp_id,
  output logic [1:0]   ld0_rsp_fbid,

  // LOAD PORT 1
  input  logic         ld1_req_valid,
  output logic         ld1_req_ready,
  input  logic [47:0]  ld1_req_addr,
  input  logic [2:0]   ld1_req_size,
  input  logic [6:0]   ld1_req_id,
  output logic         ld1_rsp_valid,
  input  logic         ld1_rsp_ready,
  output logic [127:0] ld1_rsp_data,
  output logic         ld1_rsp_hit,
  output logic         ld1_rsp_replay,
  output logic [6:0]   ld1_rsp_id,
  output logic [1:0]   ld1_rsp_fbid,

  // FILL WAKE
  output logic         ld_wake_valid,
  output logic [1:0]   ld_wake_fbid,

  // STORE PORT
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [47:0]  st_addr,
  input  logic [127:0] st_data,
  input  logic [15:0]  st_be,
  output logic         st_done,

  // L2 MISS REQUEST
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [47:6]  l2_req_addr,
  output logic [1:0]   l2_req_type,
  output logic [1:0]   l2_req_id,

  // L2 FILL
  input  logic         l2_fill_valid,
  input  logic [1:0]   l2_fill_id,
  input  logic [1:0]   l2_fill_state,
  input  logic [127:0] l2_fill_data,
  output logic         l2_fill_credit,

  // L2 EVICTION
  output logic         l2_evict_valid,
  input  logic         l2_evict_ready,
  output logic [47:6]  l2_evict_addr,
  output logic [127:0] l2_evict_data,
  output logic         l2_evict_last,

  // L2 PROBE AND PROBE RESPONSE
  input  logic         l2_probe_valid,
  output logic         l2_probe_ready,
  input  logic [47:6]  l2_probe_addr,
  input  logic [1:0]   l2_probe_type,
  output logic         l2_prsp_valid,
  input  logic         l2_prsp_ready,
  output logic         l2_prsp_hit,
  output logic         l2_prsp_dirty,
  output logic [127:0] l2_prsp_data,
  output logic         l2_prsp_last,

  // TLB REFILL AND INVALIDATE
  output logic         tlb_req_valid,
  input  logic         tlb_req_ready,
  output logic [35:0]  tlb_req_vpn,
  input  logic         tlb_fill_valid,
  output logic         tlb_fill_ready,
  input  logic [35:0]  tlb_fill_vpn,
  input  logic [35:0]  tlb_fill_ppn,
  input  logic         tlb_inv_valid,
  output logic         tlb_inv_ready,

  // REGISTER PORT
  input  logic         rp_req,
  output logic         rp_ack,
  input  logic         rp_write,
  input  logic [3:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic [31:0]  rp_rdata,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // RESETS
  // ==========================================================================

  logic core_rst_n;
  logic port_rst_n;

  l1d_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  l1d_reset_sync u_port_reset (
    .clk       (rp_clk),
    .rst_n_in  (rp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // ==========================================================================
  // SIGNALS
  // ==========================================================================

  logic sweep_done;

  // Macro commands and read data
  logic [7:0]              busy;
  logic [7:0]              engine_data_ce;
  logic [7:0]              data_we;
  logic [7:0][7:0]         engine_data_addr;
  logic [127:0]            data_wdata;
  logic [7:0]              engine_tag_ce;
  logic [7:0]              tag_we;
  logic [7:0][5:0]         engine_tag_addr;
  logic [7:0][35:0]        tag_wtag;
  logic [7:0][1:0]         tag_wstate;
  logic [7:0]              data_ce;
  logic [7:0][7:0]         data_addr;
  logic [7:0]              tag_ce;
  logic [7:0][5:0]         tag_addr;
  logic [7:0][127:0]       rdata;
  logic [7:0][35:0]        rtag;
  logic [7:0][1:0]         rstate;
  logic [7:0][3:0]         perr;
  logic [7:0]              east_select;
  logic [7:0]              store_select;
  logic [127:0]            east_data;
  logic [127:0]            store_read_data;

  // Microtag engine port
  logic                    utag_valid;
  logic                    utag_write;
  logic [5:0]              utag_set;
  logic                    utag_install;
  logic [2:0]              utag_way;
  logic [7:0]              utag_hash;
  logic [7:0]              utag_clear;
  logic [7:0][8:0]         utag_row;
  logic [7:0][8:0]         read0_row;
  logic [7:0][8:0]         read1_row;

  // Load ports
  logic                    load_enable;
  logic                    ld0_busy;
  logic                    ld1_busy;
  logic                    u0_valid;
  logic                    u1_valid;
  logic [63:0]             u0_set_select;
  logic [63:0]             u1_set_select;
  logic [7:0]              u0_hash;
  logic [7:0]              u1_hash;
  logic [7:0]              u0_index;
  logic [7:0]              u1_index;
  logic [35:0]             u0_vpn;
  logic [35:0]             u1_vpn;
  logic                    dtlb0_hit;
  logic                    dtlb1_hit;
  logic [35:0]             dtlb0_ppn;
  logic [35:0]             dtlb1_ppn;
  logic                    match0;
  logic                    match1;
  logic [7:0]              grant0;
  logic [7:0]              grant1;
  logic                    m0_capture;
  logic                    m1_capture;
  logic [7:0]              m0_select;
  logic [7:0]              m1_select;
  logic [127:0]            r0_data;
  logic [127:0]            r1_data;
  logic                    r0_miss;
  logic                    r1_miss;
  logic [41:0]             r0_line;
  logic [41:0]             r1_line;
  logic [7:0]              r0_hash;
  logic [7:0]              r1_hash;
  logic                    fill0_replay;
  logic                    fill1_replay;
  logic [1:0]              fill0_id;
  logic [1:0]              fill1_id;
  logic                    touch0_valid;
  logic                    touch1_valid;
  logic [5:0]              touch0_set;
  logic [5:0]              touch1_set;
  logic [2:0]              touch0_way;
  logic [2:0]              touch1_way;
  logic                    ld0_mispredict;
  logic                    ld1_mispredict;

  // Store pipe
  logic                    store_first;
  logic [5:0]              store_set;
  logic [7:0]              store_first_got;
  logic [7:0]              store_tag_read;
  logic [7:0]              store_tag_grant;
  logic                    store_data_valid;
  logic                    store_data_write;
  logic [2:0]              store_data_way;
  logic [7:0]              store_data_addr;
  logic [127:0]            store_data_wdata;
  logic                    store_tag_update;
  logic [5:0]              store_tag_set;
  logic [35:0]             store_tag_wtag;
  logic                    store_read_grant;
  logic                    store_write_grant;
  logic [63:0]             store_hold;
  logic [41:0]             store_miss_line;
  logic [3:0]              store_line_match;
  logic                    store_alloc;
  logic                    store_alloc_grant;
  logic [1:0]              store_alloc_id;
  logic [3:0]              fill_entry_done;
  logic                    store_merge_valid;
  logic [1:0]              store_merge_id;
  logic [1:0]              store_merge_chunk;
  logic [127:0]            store_merge_data;
  logic [15:0]             store_merge_be;

  // Fill buffer
  logic                    complete_valid;
  logic [1:0]              complete_id;
  logic                    fill_tag_valid;
  logic [7:0]              fill_tag_read;
  logic [7:0]              fill_tag_write;
  logic [7:0]              fill_tag_clear;
  logic [5:0]              fill_tag_set;
  logic [35:0]             fill_tag_wtag;
  logic [1:0]              fill_tag_wstate;
  logic                    fill_utag_valid;
  logic                    fill_utag_write;
  logic                    fill_utag_install;
  logic [2:0]              fill_utag_way;
  logic [7:0]              fill_utag_hash;
  logic [7:0]              fill_utag_clear;
  logic                    fill_tag_grant;
  logic                    fill_data_valid;
  logic [2:0]              fill_data_way;
  logic [7:0]              fill_data_addr;
  logic [127:0]            fill_data_wdata;
  logic                    fill_data_grant;
  logic [5:0]              victim_set;
  logic [7:0]              victim_exclude;
  logic [2:0]              victim_way;
  logic                    victim_none;
  logic                    touch2_valid;
  logic [5:0]              touch2_set;
  logic [2:0]              touch2_way;
  logic                    fill_lookup_active;
  logic [3:0][41:0]        fill_lines;
  logic [3:0]              fill_filling;
  logic                    fill_mispredict;
  logic                    fill_parity_event;
  logic                    fill_log_uncorrectable;
  logic [5:0]              fill_log_set;
  logic [2:0]              fill_log_way;
  logic                    fill_log_macro;
  logic [1:0]              fill_log_syndrome;

  // Eviction buffer
  logic                    evict_alloc;
  logic [41:0]             evict_line;
  logic [2:0]              evict_way;
  logic [1:0]              evict_alloc_id;
  logic                    evict_full;
  logic [3:0]              evict_valid;
  logic [3:0]              evict_read_done;
  logic [3:0][41:0]        evict_lines;
  logic [7:0]              evict_pending_ways;
  logic                    evict_data_valid;
  logic [2:0]              evict_data_way;
  logic [7:0]              evict_data_addr;
  logic                    evict_data_grant;

  // Probe
  logic                    probe_store_claim;
  logic                    probe_response_active;
  logic [41:0]             probe_response_line;
  logic                    fill_store_claim;
  logic [5:0]              fill_store_claim_set;
  logic                    probe_claim;
  logic [5:0]              probe_set;
  logic                    probe_tag_valid;
  logic [7:0]              probe_tag_read;
  logic [7:0]              probe_tag_write;
  logic [7:0]              probe_tag_clear;
  logic [35:0]             probe_tag_wtag;
  logic [1:0]              probe_tag_wstate;
  logic                    probe_utag_valid;
  logic [7:0]              probe_utag_clear;
  logic                    probe_data_valid;
  logic [2:0]              probe_data_way;
  logic [7:0]              probe_data_addr;
  logic                    probe_parity_event;
  logic                    probe_log_uncorrectable;
  logic [5:0]              probe_log_set;
  logic [2:0]              probe_log_way;
  logic                    probe_log_macro;
  logic [1:0]              probe_log_syndrome;

  // Micro-DTLB refill
  logic                    tlb_outstanding;
  logic                    tlb_discard;
  logic                    tlb_fill_taken;
  logic                    tlb_fill_q;
  logic [35:0]             dtlb_fill_vpn;
  logic [35:0]             dtlb_fill_ppn;
  logic                    dtlb_fill_write;
  logic                    tlb_inv_pending;
  logic                    tlb_miss0;
  logic                    tlb_miss1;

  // ==========================================================================
  // MACROS
  // ==========================================================================

  for (genvar w = 0; w < 8; w++) begin : g_way
    l1d_data_bank u_data (
      .clk   (clk),
      .ce    (data_ce[w]),
      .we    (data_we[w]),
      .addr  (data_addr[w]),
      .wdata (data_wdata),
      .rdata (rdata[w])
    );

    l1d_tag_bank u_tag (
      .clk    (clk),
      .ce     (tag_ce[w]),
      .we     (tag_we[w]),
      .addr   (tag_addr[w]),
      .wtag   (tag_wtag[w]),
      .wstate (tag_wstate[w]),
      .rtag   (rtag[w]),
      .rstate (rstate[w]),
      .perr   (perr[w])
    );
  end

  // ==========================================================================
  // MICROTAGS AND WAY SELECT
  // ==========================================================================

  l1d_utag u_utag (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .read0_set  (u0_set_select),
    .read0_row  (read0_row),
    .read1_set  (u1_set_select),
    .read1_row  (read1_row),
    .op_valid   (utag_valid),
    .op_write   (utag_write),
    .op_set     (utag_set),
    .op_install (utag_install),
    .op_way     (utag_way),
    .op_hash    (utag_hash),
    .op_clear   (utag_clear),
    .op_row     (utag_row)
  );

  l1d_way_select u_way_select (
    .row0             (read0_row),
    .row1             (read1_row),
    .valid0           (u0_valid),
    .valid1           (u1_valid),
    .hash0            (u0_hash),
    .hash1            (u1_hash),
    .index0           (u0_index),
    .index1           (u1_index),
    .match0           (match0),
    .match1           (match1),
    .grant0           (grant0),
    .grant1           (grant1),
    .busy             (busy),
    .engine_data_ce   (engine_data_ce),
    .engine_data_addr (engine_data_addr),
    .engine_tag_ce    (engine_tag_ce),
    .engine_tag_addr  (engine_tag_addr),
    .store_first      (store_first),
    .store_first_set  (store_set),
    .store_first_got  (store_first_got),
    .data_ce          (data_ce),
    .data_addr        (data_addr),
    .tag_ce           (tag_ce),
    .tag_addr         (tag_addr)
  );

  l1d_dtlb #(
    .DTLB_ENTRIES (DTLB_ENTRIES)
  ) u_dtlb (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lookup0_vpn (u0_vpn),
    .lookup0_hit (dtlb0_hit),
    .lookup0_ppn (dtlb0_ppn),
    .lookup1_vpn (u1_vpn),
    .lookup1_hit (dtlb1_hit),
    .lookup1_ppn (dtlb1_ppn),
    .fill_valid  (dtlb_fill_write),
    .fill_vpn    (dtlb_fill_vpn),
    .fill_ppn    (dtlb_fill_ppn),
    .invalidate  (tlb_inv_ready)
  );

  // ==========================================================================
  // LOAD PORTS
  // ==========================================================================

  l1d_load_pipe u_load0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .enable       (load_enable),
    .busy         (ld0_busy),
    .req_valid    (ld0_req_valid),
    .req_ready    (ld0_req_ready),
    .req_addr     (ld0_req_addr),
    .req_size     (ld0_req_size),
    .req_id       (ld0_req_id),
    .rsp_valid    (ld0_rsp_valid),
    .rsp_ready    (ld0_rsp_ready),
    .rsp_data     (ld0_rsp_data),
    .rsp_hit      (ld0_rsp_hit),
    .rsp_replay   (ld0_rsp_replay),
    .rsp_id       (ld0_rsp_id),
    .rsp_fbid     (ld0_rsp_fbid),
    .u_valid      (u0_valid),
    .u_set_select (u0_set_select),
    .u_hash       (u0_hash),
    .u_index      (u0_index),
    .u_vpn        (u0_vpn),
    .dtlb_hit     (dtlb0_hit),
    .dtlb_ppn     (dtlb0_ppn),
    .utag_match   (match0),
    .grant        (grant0),
    .m_capture    (m0_capture),
    .m_select     (m0_select),
    .rtag         (rtag),
    .rstate       (rstate),
    .perr         (perr),
    .mispredict   (ld0_mispredict),
    .r_data       (r0_data),
    .r_miss       (r0_miss),
    .r_line       (r0_line),
    .r_hash       (r0_hash),
    .fill_replay  (fill0_replay),
    .fill_id      (fill0_id),
    .touch_valid  (touch0_valid),
    .touch_set    (touch0_set),
    .touch_way    (touch0_way),
    .wake_valid   (complete_valid),
    .wake_id      (complete_id)
  );

  l1d_load_pipe u_load1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .enable       (load_enable),
    .busy         (ld1_busy),
    .req_valid    (ld1_req_valid),
    .req_ready    (ld1_req_ready),
    .req_addr     (ld1_req_addr),
    .req_size     (ld1_req_size),
    .req_id       (ld1_req_id),
    .rsp_valid    (ld1_rsp_valid),
    .rsp_ready    (ld1_rsp_ready),
    .rsp_data     (ld1_rsp_data),
    .rsp_hit      (ld1_rsp_hit),
    .rsp_replay   (ld1_rsp_replay),
    .rsp_id       (ld1_rsp_id),
    .rsp_fbid     (ld1_rsp_fbid),
    .u_valid      (u1_valid),
    .u_set_select (u1_set_select),
    .u_hash       (u1_hash),
    .u_index      (u1_index),
    .u_vpn        (u1_vpn),
    .dtlb_hit     (dtlb1_hit),
    .dtlb_ppn     (dtlb1_ppn),
    .utag_match   (match1),
    .grant        (grant1),
    .m_capture    (m1_capture),
    .m_select     (m1_select),
    .rtag         (rtag),
    .rstate       (rstate),
    .perr         (perr),
    .mispredict   (ld1_mispredict),
    .r_data       (r1_data),
    .r_miss       (r1_miss),
    .r_line       (r1_line),
    .r_hash       (r1_hash),
    .fill_replay  (fill1_replay),
    .fill_id      (fill1_id),
    .touch_valid  (touch1_valid),
    .touch_set    (touch1_set),
    .touch_way    (touch1_way),
    .wake_valid   (complete_valid),
    .wake_id      (complete_id)
  );

  l1d_result_gather u_gather (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .rdata         (rdata),
    .load0_capture (m0_capture),
    .load0_select  (m0_select),
    .load0_data    (r0_data),
    .load1_capture (m1_capture),
    .load1_select  (m1_select),
    .load1_data    (r1_data),
    .east_select   (east_select),
    .east_data     (east_data),
    .store_select  (store_select),
    .store_data    (store_read_data)
  );

  // ==========================================================================
  // MACRO ARBITRATION
  // ==========================================================================

  l1d_macro_arb u_arb (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .sweep_done        (sweep_done),
    .probe_tag_valid   (probe_tag_valid),
    .probe_tag_read    (probe_tag_read),
    .probe_tag_write   (probe_tag_write),
    .probe_tag_clear   (probe_tag_clear),
    .probe_tag_set     (probe_set),
    .probe_tag_wtag    (probe_tag_wtag),
    .probe_tag_wstate  (probe_tag_wstate),
    .probe_utag_valid  (probe_utag_valid),
    .probe_utag_clear  (probe_utag_clear),
    .probe_data_valid  (probe_data_valid),
    .probe_data_way    (probe_data_way),
    .probe_data_addr   (probe_data_addr),
    .fill_tag_valid    (fill_tag_valid),
    .fill_tag_read     (fill_tag_read),
    .fill_tag_write    (fill_tag_write),
    .fill_tag_clear    (fill_tag_clear),
    .fill_tag_set      (fill_tag_set),
    .fill_tag_wtag     (fill_tag_wtag),
    .fill_tag_wstate   (fill_tag_wstate),
    .fill_utag_valid   (fill_utag_valid),
    .fill_utag_write   (fill_utag_write),
    .fill_utag_install (fill_utag_install),
    .fill_utag_way     (fill_utag_way),
    .fill_utag_hash    (fill_utag_hash),
    .fill_utag_clear   (fill_utag_clear),
    .fill_tag_grant    (fill_tag_grant),
    .fill_data_valid   (fill_data_valid),
    .fill_data_way     (fill_data_way),
    .fill_data_addr    (fill_data_addr),
    .fill_data_wdata   (fill_data_wdata),
    .fill_data_grant   (fill_data_grant),
    .evict_data_valid  (evict_data_valid),
    .evict_data_way    (evict_data_way),
    .evict_data_addr   (evict_data_addr),
    .evict_data_grant  (evict_data_grant),
    .store_set         (store_set),
    .store_tag_read    (store_tag_read),
    .store_tag_grant   (store_tag_grant),
    .store_data_valid  (store_data_valid),
    .store_data_write  (store_data_write),
    .store_data_way    (store_data_way),
    .store_data_addr   (store_data_addr),
    .store_data_wdata  (store_data_wdata),
    .store_tag_update  (store_tag_update),
    .store_tag_set     (store_tag_set),
    .store_tag_wtag    (store_tag_wtag),
    .store_read_grant  (store_read_grant),
    .store_write_grant (store_write_grant),
    .busy              (busy),
    .data_ce           (engine_data_ce),
    .data_we           (data_we),
    .data_addr         (engine_data_addr),
    .data_wdata        (data_wdata),
    .east_select       (east_select),
    .store_select      (store_select),
    .tag_ce            (engine_tag_ce),
    .tag_we            (tag_we),
    .tag_addr          (engine_tag_addr),
    .tag_wtag          (tag_wtag),
    .tag_wstate        (tag_wstate),
    .utag_valid        (utag_valid),
    .utag_write        (utag_write),
    .utag_set          (utag_set),
    .utag_install      (utag_install),
    .utag_way          (utag_way),
    .utag_hash         (utag_hash),
    .utag_clear        (utag_clear)
  );

  // ==========================================================================
  // STORE PIPE
  // ==========================================================================

  l1d_store_pipe u_store (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .enable           (sweep_done),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .st_addr          (st_addr),
    .st_data          (st_data),
    .st_be            (st_be),
    .st_done          (st_done),
    .first            (store_first),
    .lookup_set       (store_set),
    .first_got        (store_first_got),
    .tag_read         (store_tag_read),
    .tag_grant        (store_tag_grant),
    .rtag             (rtag),
    .rstate           (rstate),
    .perr             (perr),
    .data_valid       (store_data_valid),
    .data_write       (store_data_write),
    .data_way         (store_data_way),
    .data_addr        (store_data_addr),
    .data_wdata       (store_data_wdata),
    .tag_update       (store_tag_update),
    .tag_set          (store_tag_set),
    .tag_wtag         (store_tag_wtag),
    .read_grant       (store_read_grant),
    .write_grant      (store_write_grant),
    .read_data        (store_read_data),
    .hold             (store_hold),
    .probe_claim      (probe_store_claim),
    .probe_claim_set  (probe_set),
    .fill_claim       (fill_store_claim),
    .fill_claim_set   (fill_store_claim_set),
    .miss_line        (store_miss_line),
    .miss_line_match  (store_line_match),
    .miss_alloc       (store_alloc),
    .miss_alloc_grant (store_alloc_grant),
    .miss_alloc_id    (store_alloc_id),
    .fill_done        (fill_entry_done),
    .merge_valid      (store_merge_valid),
    .merge_id         (store_merge_id),
    .merge_chunk      (store_merge_chunk),
    .merge_data       (store_merge_data),
    .merge_be         (store_merge_be)
  );

  // ==========================================================================
  // FILL BUFFER, EVICTION BUFFER AND PROBE
  // ==========================================================================

  l1d_fill_buffer u_fill (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .enable             (sweep_done),
    .load0_miss         (r0_miss),
    .load0_line         (r0_line),
    .load0_hash         (r0_hash),
    .load0_replay       (fill0_replay),
    .load0_id           (fill0_id),
    .load1_miss         (r1_miss),
    .load1_line         (r1_line),
    .load1_hash         (r1_hash),
    .load1_replay       (fill1_replay),
    .load1_id           (fill1_id),
    .store_line         (store_miss_line),
    .store_line_match   (store_line_match),
    .store_alloc        (store_alloc),
    .store_alloc_grant  (store_alloc_grant),
    .store_alloc_id     (store_alloc_id),
    .store_merge_valid  (store_merge_valid),
    .store_merge_id     (store_merge_id),
    .store_merge_chunk  (store_merge_chunk),
    .store_merge_data   (store_merge_data),
    .store_merge_be     (store_merge_be),
    .complete_valid     (complete_valid),
    .complete_id        (complete_id),
    .entry_done         (fill_entry_done),
    .ld_wake_valid      (ld_wake_valid),
    .ld_wake_fbid       (ld_wake_fbid),
    .l2_req_valid       (l2_req_valid),
    .l2_req_ready       (l2_req_ready),
    .l2_req_addr        (l2_req_addr),
    .l2_req_type        (l2_req_type),
    .l2_req_id          (l2_req_id),
    .l2_fill_valid      (l2_fill_valid),
    .l2_fill_id         (l2_fill_id),
    .l2_fill_state      (l2_fill_state),
    .l2_fill_data       (l2_fill_data),
    .l2_fill_credit     (l2_fill_credit),
    .tag_valid          (fill_tag_valid),
    .tag_read           (fill_tag_read),
    .tag_write          (fill_tag_write),
    .tag_clear          (fill_tag_clear),
    .tag_set            (fill_tag_set),
    .tag_wtag           (fill_tag_wtag),
    .tag_wstate         (fill_tag_wstate),
    .utag_valid         (fill_utag_valid),
    .utag_write         (fill_utag_write),
    .utag_install       (fill_utag_install),
    .utag_way           (fill_utag_way),
    .utag_hash          (fill_utag_hash),
    .utag_clear         (fill_utag_clear),
    .tag_grant          (fill_tag_grant),
    .utag_row           (utag_row),
    .rtag               (rtag),
    .rstate             (rstate),
    .perr               (perr),
    .data_valid         (fill_data_valid),
    .data_way           (fill_data_way),
    .data_addr          (fill_data_addr),
    .data_wdata         (fill_data_wdata),
    .data_grant         (fill_data_grant),
    .victim_set         (victim_set),
    .victim_exclude     (victim_exclude),
    .victim_way         (victim_way),
    .touch_valid        (touch2_valid),
    .touch_set          (touch2_set),
    .touch_way          (touch2_way),
    .evict_alloc        (evict_alloc),
    .evict_line         (evict_line),
    .evict_way          (evict_way),
    .evict_alloc_id     (evict_alloc_id),
    .evict_full         (evict_full),
    .evict_valid        (evict_valid),
    .evict_read_done    (evict_read_done),
    .evict_lines        (evict_lines),
    .evict_pending_ways (evict_pending_ways),
    .probe_claim        (probe_claim),
    .probe_response_active (probe_response_active),
    .probe_response_line   (probe_response_line),
    .store_hold         (store_hold),
    .lookup_active      (fill_lookup_active),
    .store_claim        (fill_store_claim),
    .store_claim_set    (fill_store_claim_set),
    .entry_line         (fill_lines),
    .entry_filling      (fill_filling),
    .mispredict         (fill_mispredict),
    .parity_event       (fill_parity_event),
    .log_uncorrectable  (fill_log_uncorrectable),
    .log_set            (fill_log_set),
    .log_way            (fill_log_way),
    .log_macro          (fill_log_macro),
    .log_syndrome       (fill_log_syndrome)
  );

  l1d_plru u_plru (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .touch0_valid   (touch0_valid),
    .touch0_set     (touch0_set),
    .touch0_way     (touch0_way),
    .touch1_valid   (touch1_valid),
    .touch1_set     (touch1_set),
    .touch1_way     (touch1_way),
    .touch2_valid   (touch2_valid),
    .touch2_set     (touch2_set),
    .touch2_way     (touch2_way),
    .victim_set     (victim_set),
    .victim_exclude (victim_exclude),
    .victim_way     (victim_way),
    .victim_none    (victim_none)
  );

  l1d_evict_buffer u_evict (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .alloc          (evict_alloc),
    .alloc_line     (evict_line),
    .alloc_way      (evict_way),
    .alloc_id       (evict_alloc_id),
    .full           (evict_full),
    .entry_valid    (evict_valid),
    .read_done      (evict_read_done),
    .entry_line     (evict_lines),
    .pending_ways   (evict_pending_ways),
    .data_valid     (evict_data_valid),
    .data_way       (evict_data_way),
    .data_addr      (evict_data_addr),
    .data_grant     (evict_data_grant),
    .east_data      (east_data),
    .l2_evict_valid (l2_evict_valid),
    .l2_evict_ready (l2_evict_ready),
    .l2_evict_addr  (l2_evict_addr),
    .l2_evict_data  (l2_evict_data),
    .l2_evict_last  (l2_evict_last)
  );

  l1d_probe u_probe (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .enable             (sweep_done),
    .l2_probe_valid     (l2_probe_valid),
    .l2_probe_ready     (l2_probe_ready),
    .l2_probe_addr      (l2_probe_addr),
    .l2_probe_type      (l2_probe_type),
    .l2_prsp_valid      (l2_prsp_valid),
    .l2_prsp_ready      (l2_prsp_ready),
    .l2_prsp_hit        (l2_prsp_hit),
    .l2_prsp_dirty      (l2_prsp_dirty),
    .l2_prsp_data       (l2_prsp_data),
    .l2_prsp_last       (l2_prsp_last),
    .evict_valid        (evict_valid),
    .evict_lines        (evict_lines),
    .fill_filling       (fill_filling),
    .fill_lines         (fill_lines),
    .store_hold         (store_hold),
    .fill_lookup_active (fill_lookup_active),
    .store_claim        (probe_store_claim),
    .response_active    (probe_response_active),
    .response_line      (probe_response_line),
    .claim              (probe_claim),
    .set                (probe_set),
    .tag_valid          (probe_tag_valid),
    .tag_read           (probe_tag_read),
    .tag_write          (probe_tag_write),
    .tag_clear          (probe_tag_clear),
    .tag_wtag           (probe_tag_wtag),
    .tag_wstate         (probe_tag_wstate),
    .utag_valid         (probe_utag_valid),
    .utag_clear         (probe_utag_clear),
    .rtag               (rtag),
    .rstate             (rstate),
    .perr               (perr),
    .data_valid         (probe_data_valid),
    .data_way           (probe_data_way),
    .data_addr          (probe_data_addr),
    .east_data          (east_data),
    .parity_event       (probe_parity_event),
    .log_uncorrectable  (probe_log_uncorrectable),
    .log_set            (probe_log_set),
    .log_way            (probe_log_way),
    .log_macro          (probe_log_macro),
    .log_syndrome       (probe_log_syndrome)
  );

  // ==========================================================================
  // MICRO-DTLB REFILL AND INVALIDATE
  // ==========================================================================

  assign tlb_fill_taken = tlb_fill_valid & tlb_fill_ready;
  assign tlb_miss0 = u0_valid & ~dtlb0_hit;
  assign tlb_miss1 = u1_valid & ~dtlb1_hit;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tlb_fill_ready <= 1'b0;
      tlb_fill_q <= 1'b0;
      tlb_outstanding <= 1'b0;
      tlb_discard <= 1'b0;
      tlb_req_valid <= 1'b0;
      tlb_inv_pending <= 1'b0;
      tlb_inv_ready <= 1'b0;
    end else begin
      tlb_fill_ready <= sweep_done;
      tlb_fill_q <= tlb_fill_taken & ~tlb_discard & ~(tlb_inv_ready & (tlb_outstanding | tlb_req_valid));

      // One refill at a time, from the request until its fill is taken
      if (tlb_req_valid && tlb_req_ready) begin
        tlb_req_valid <= 1'b0;
      end else if (!tlb_req_valid && !tlb_outstanding && (tlb_miss0 || tlb_miss1)) begin
        tlb_req_valid <= 1'b1;
      end
      if (tlb_req_valid && tlb_req_ready) begin
        tlb_outstanding <= 1'b1;
      end else if (tlb_fill_taken) begin
        tlb_outstanding <= 1'b0;
      end

      // A refill asked for before an invalidate is dropped when it arrives.
      if (tlb_inv_ready && (tlb_outstanding || tlb_req_valid) && !tlb_fill_taken) begin
        tlb_discard <= 1'b1;
      end else if (tlb_fill_taken) begin
        tlb_discard <= 1'b0;
      end

      // The acknowledge waits until no load is accepted and none is in U, M or R.
      tlb_inv_pending <= tlb_inv_valid & ~tlb_inv_ready;
      tlb_inv_ready <= tlb_inv_pending & ~tlb_inv_ready & ~ld0_req_ready & ~ld1_req_ready & ~ld0_busy & ~ld1_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!tlb_req_valid && !tlb_outstanding) begin
      tlb_req_vpn <= tlb_miss0 ? u0_vpn : u1_vpn;
    end
    if (tlb_fill_taken) begin
      dtlb_fill_vpn <= tlb_fill_vpn;
      dtlb_fill_ppn <= tlb_fill_ppn;
    end
  end

  assign dtlb_fill_write = tlb_fill_q;
  assign load_enable = sweep_done & ~tlb_inv_pending;

  // ==========================================================================
  // COUNTER EVENTS AND ERROR LOG
  // ==========================================================================
  // Both ports can count a mispredict in one cycle, so a second event waits in a small
  // saturating count of events still owed to the counter.

  logic [5:0] mispredict_owed;
  logic       mispredict_send;
  logic       mispredict0_inc;
  logic       mispredict1_inc;
  logic       parity_inc;
  logic       log_uncorrectable;
  logic [5:0] log_set;
  logic [2:0] log_way;
  logic       log_macro;
  logic [1:0] log_syndrome;

  assign mispredict_send = (mispredict_owed != 6'd0) | ld0_mispredict | ld1_mispredict;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mispredict_owed <= '0;
      mispredict0_inc <= 1'b0;
    end else begin
      if (ld0_mispredict && ld1_mispredict && (mispredict_owed != 6'd63)) begin
        mispredict_owed <= mispredict_owed + 6'd1;
      end else if (!ld0_mispredict && !ld1_mispredict && (mispredict_owed != 6'd0)) begin
        mispredict_owed <= mispredict_owed - 6'd1;
      end
      mispredict0_inc <= mispredict_send;
    end
  end

  assign mispredict1_inc = fill_mispredict;
  assign parity_inc = fill_parity_event | probe_parity_event;
  assign log_uncorrectable = fill_parity_event ? fill_log_uncorrectable : probe_log_uncorrectable;
  assign log_set = fill_parity_event ? fill_log_set : probe_log_set;
  assign log_way = fill_parity_event ? fill_log_way : probe_log_way;
  assign log_macro = fill_parity_event ? fill_log_macro : probe_log_macro;
  assign log_syndrome = fill_parity_event ? fill_log_syndrome : probe_log_syndrome;

  l1d_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rp_clk            (rp_clk),
    .rp_rst_n          (port_rst_n),
    .core_ready        (sweep_done),
    .mispredict0_inc   (mispredict0_inc),
    .mispredict1_inc   (mispredict1_inc),
    .parity_inc        (parity_inc),
    .log_valid         (parity_inc),
    .log_uncorrectable (log_uncorrectable),
    .log_set           (log_set),
    .log_way           (log_way),
    .log_macro         (log_macro),
    .log_syndrome      (log_syndrome),
    .rp_req            (rp_req),
    .rp_ack            (rp_ack),
    .rp_write          (rp_write),
    .rp_addr           (rp_addr),
    .rp_wdata          (rp_wdata),
    .rp_rdata          (rp_rdata)
  );

  // ==========================================================================
  // TEST
  // ==========================================================================
  // Scan chains are stitched in the layout, so the RTL drives the chain outputs low.

  assign scan_out = '0;

endmodule
