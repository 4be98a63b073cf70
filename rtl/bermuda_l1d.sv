// Way-predicted 32 KB 8-way L1 data cache, top level.
module bermuda_l1d #(
  parameter int DTLB_ENTRIES = 16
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

endmodule
