// Four-state reset bench: no control output may be unknown once both resets have been applied.
`timescale 1ns/1ps

module reset_xsim_tb;

  // SETTINGS
  // +core_reset_cycles=N and +port_reset_cycles=N set how long each reset is held low (0 never
  // asserts it), +port_clock_late holds rp_clk still until its reset has been released.
  int core_reset_cycles = 16;
  int port_reset_cycles = 8;
  int check_cycles = 400;
  bit port_clock_late = 0;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic rp_clk = 0;
  logic rst_n;
  logic rp_rst_n;
  bit   port_clock_on = 1;

  always #0.588 clk = ~clk;
  always #2.5 rp_clk = port_clock_on ? ~rp_clk : rp_clk;

  // PORTS
  logic         ld_req_valid [2];
  logic         ld_req_ready [2];
  logic [47:0]  ld_req_addr [2];
  logic         ld_rsp_valid [2];
  logic [127:0] ld_rsp_data [2];
  logic         ld_rsp_hit [2];
  logic         ld_rsp_replay [2];
  logic [6:0]   ld_rsp_id [2];
  logic [1:0]   ld_rsp_fbid [2];
  logic         ld_wake_valid;
  logic [1:0]   ld_wake_fbid;
  logic         st_ready;
  logic         st_done;
  logic         l2_req_valid;
  logic [47:6]  l2_req_addr;
  logic [1:0]   l2_req_type;
  logic [1:0]   l2_req_id;
  logic         l2_fill_credit;
  logic         l2_evict_valid;
  logic [47:6]  l2_evict_addr;
  logic [127:0] l2_evict_data;
  logic         l2_evict_last;
  logic         l2_probe_ready;
  logic         l2_prsp_valid;
  logic         l2_prsp_hit;
  logic         l2_prsp_dirty;
  logic [127:0] l2_prsp_data;
  logic         l2_prsp_last;
  logic         tlb_req_valid;
  logic [35:0]  tlb_req_vpn;
  logic         tlb_fill_ready;
  logic         tlb_inv_ready;
  logic         rp_req;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic [15:0]  scan_out;

  bermuda_l1d dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rp_clk         (rp_clk),
    .rp_rst_n       (rp_rst_n),
    .ld0_req_valid  (ld_req_valid[0]),
    .ld0_req_ready  (ld_req_ready[0]),
    .ld0_req_addr   (ld_req_addr[0]),
    .ld0_req_size   (3'd3),
    .ld0_req_id     (7'd10),
    .ld0_rsp_valid  (ld_rsp_valid[0]),
    .ld0_rsp_ready  (1'b1),
    .ld0_rsp_data   (ld_rsp_data[0]),
    .ld0_rsp_hit    (ld_rsp_hit[0]),
    .ld0_rsp_replay (ld_rsp_replay[0]),
    .ld0_rsp_id     (ld_rsp_id[0]),
    .ld0_rsp_fbid   (ld_rsp_fbid[0]),
    .ld1_req_valid  (ld_req_valid[1]),
    .ld1_req_ready  (ld_req_ready[1]),
    .ld1_req_addr   (ld_req_addr[1]),
    .ld1_req_size   (3'd3),
    .ld1_req_id     (7'd11),
    .ld1_rsp_valid  (ld_rsp_valid[1]),
    .ld1_rsp_ready  (1'b1),
    .ld1_rsp_data   (ld_rsp_data[1]),
    .ld1_rsp_hit    (ld_rsp_hit[1]),
    .ld1_rsp_replay (ld_rsp_replay[1]),
    .ld1_rsp_id     (ld_rsp_id[1]),
    .ld1_rsp_fbid   (ld_rsp_fbid[1]),
    .ld_wake_valid  (ld_wake_valid),
    .ld_wake_fbid   (ld_wake_fbid),
    .st_valid       (1'b0),
    .st_ready       (st_ready),
    .st_addr        (48'd0),
    .st_data        (128'd0),
    .st_be          (16'd0),
    .st_done        (st_done),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (1'b1),
    .l2_req_addr    (l2_req_addr),
    .l2_req_type    (l2_req_type),
    .l2_req_id      (l2_req_id),
    .l2_fill_valid  (1'b0),
    .l2_fill_id     (2'd0),
    .l2_fill_state  (2'd0),
    .l2_fill_data   (128'd0),
    .l2_fill_credit (l2_fill_credit),
    .l2_evict_valid (l2_evict_valid),
    .l2_evict_ready (1'b1),
    .l2_evict_addr  (l2_evict_addr),
    .l2_evict_data  (l2_evict_data),
    .l2_evict_last  (l2_evict_last),
    .l2_probe_valid (1'b0),
    .l2_probe_ready (l2_probe_ready),
    .l2_probe_addr  (42'd0),
    .l2_probe_type  (2'd0),
    .l2_prsp_valid  (l2_prsp_valid),
    .l2_prsp_ready  (1'b1),
    .l2_prsp_hit    (l2_prsp_hit),
    .l2_prsp_dirty  (l2_prsp_dirty),
    .l2_prsp_data   (l2_prsp_data),
    .l2_prsp_last   (l2_prsp_last),
    .tlb_req_valid  (tlb_req_valid),
    .tlb_req_ready  (1'b1),
    .tlb_req_vpn    (tlb_req_vpn),
    .tlb_fill_valid (1'b0),
    .tlb_fill_ready (tlb_fill_ready),
    .tlb_fill_vpn   (36'd0),
    .tlb_fill_ppn   (36'd0),
    .tlb_inv_valid  (1'b0),
    .tlb_inv_ready  (tlb_inv_ready),
    .rp_req         (rp_req),
    .rp_ack         (rp_ack),
    .rp_write       (1'b0),
    .rp_addr        (4'd0),
    .rp_wdata       (32'd0),
    .rp_rdata       (rp_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // CHECKS
  // Each output is reported once, at the first cycle in which it is unknown.
  bit    checking = 0;
  int    cycle = 0;
  int    unknown_outputs = 0;
  string reported [$];

  function automatic void check(string name, logic [127:0] value, bit qualified = 1);
    if (!qualified || !$isunknown(value)) return;
    foreach (reported[i]) begin
      if (reported[i] == name) return;
    end
    reported.push_back(name);
    unknown_outputs++;
    $error("%s is unknown in clk cycle %0d after reset", name, cycle);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      for (int port = 0; port < 2; port++) begin
        check($sformatf("ld%0d_req_ready", port), ld_req_ready[port]);
        check($sformatf("ld%0d_rsp_valid", port), ld_rsp_valid[port]);
        check($sformatf("ld%0d_rsp_hit", port), ld_rsp_hit[port], ld_rsp_valid[port] === 1);
        check($sformatf("ld%0d_rsp_replay", port), ld_rsp_replay[port], ld_rsp_valid[port] === 1);
        check($sformatf("ld%0d_rsp_id", port), ld_rsp_id[port], ld_rsp_valid[port] === 1);
        check($sformatf("ld%0d_rsp_fbid", port), ld_rsp_fbid[port],
              ld_rsp_valid[port] === 1 && ld_rsp_hit[port] === 0 && ld_rsp_replay[port] === 0);
      end
      check("ld_wake_valid", ld_wake_valid);
      check("ld_wake_fbid", ld_wake_fbid, ld_wake_valid === 1);
      check("st_ready", st_ready);
      check("st_done", st_done);
      check("l2_req_valid", l2_req_valid);
      check("l2_req_type", l2_req_type, l2_req_valid === 1);
      check("l2_req_id", l2_req_id, l2_req_valid === 1);
      check("l2_fill_credit", l2_fill_credit);
      check("l2_evict_valid", l2_evict_valid);
      check("l2_evict_last", l2_evict_last, l2_evict_valid === 1);
      check("l2_probe_ready", l2_probe_ready);
      check("l2_prsp_valid", l2_prsp_valid);
      check("l2_prsp_hit", l2_prsp_hit, l2_prsp_valid === 1);
      check("l2_prsp_dirty", l2_prsp_dirty, l2_prsp_valid === 1);
      check("l2_prsp_last", l2_prsp_last, l2_prsp_valid === 1);
      check("tlb_req_valid", tlb_req_valid);
      check("tlb_fill_ready", tlb_fill_ready);
      check("tlb_inv_ready", tlb_inv_ready);
    end
  end

  always @(negedge rp_clk) begin
    if (checking) begin
      check("rp_ack", rp_ack);
      check("rp_rdata", rp_rdata, rp_ack === 1);
    end
  end

  // LOADS
  // Each port holds one load from the release of reset, so that it is accepted in the first
  // cycle in which its ready rises and its verdict is seen.
  int accepted [2] = '{0, 0};
  int answered [2] = '{0, 0};
  int ready_cycle = 0;
  string verdicts = "";

  always @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (ld_req_valid[port] === 1 && ld_req_ready[port] === 1) begin
        ld_req_valid[port] <= 0;
        accepted[port]++;
        if (ready_cycle == 0) ready_cycle = cycle;
      end
      if (ld_rsp_valid[port] === 1) begin
        answered[port]++;
        verdicts = {verdicts, $sformatf(" ld%0d hit %b replay %b", port, ld_rsp_hit[port], ld_rsp_replay[port])};
      end
    end
  end

  // REGISTER PORT
  // One read of the first counter once the core has swept its tags.
  int register_reads = 0;

  task automatic register_read();
    @(posedge rp_clk);
    rp_req <= 1;
    wait (rp_ack === 1);
    @(posedge rp_clk);
    rp_req <= 0;
    wait (rp_ack === 0);
    register_reads++;
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("port_reset_cycles=%d", port_reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    port_clock_late = $test$plusargs("port_clock_late");

    ld_req_valid = '{0, 0};
    ld_req_addr[0] = 48'h0000_1234_5040;
    ld_req_addr[1] = 48'h0000_0abc_d080;
    rp_req = 0;
    rst_n = core_reset_cycles > 0 ? 0 : 1;
    rp_rst_n = port_reset_cycles > 0 ? 0 : 1;
    port_clock_on = !port_clock_late;

    fork
      repeat (core_reset_cycles) @(posedge clk);
      if (port_clock_on) repeat (port_reset_cycles) @(posedge rp_clk);
    join
    @(negedge clk);
    rst_n = 1;
    if (port_clock_on) @(negedge rp_clk);
    rp_rst_n = 1;
    port_clock_on = 1;
    $display("reset_xsim: resets released at %0.1f ns", $realtime);

    checking = 1;
    @(negedge clk);
    ld_req_valid = '{1, 1};
    fork
      repeat (check_cycles) @(negedge clk);
      begin
        repeat (100) @(posedge clk);
        register_read();
      end
    join_any
    wait (cycle >= check_cycles);

    if (accepted[0] == 0 || accepted[1] == 0 || answered[0] == 0 || answered[1] == 0) begin
      $error("loads accepted %0d and %0d, answered %0d and %0d; one per port was expected",
             accepted[0], accepted[1], answered[0], answered[1]);
      unknown_outputs++;
    end
    if (register_reads == 0) begin
      $error("the register read was not acknowledged");
      unknown_outputs++;
    end

    if (unknown_outputs == 0) begin
      $display("RESET XSIM PASS: %0d cycles checked, ready in cycle %0d,%s, register read done",
               check_cycles, ready_cycle, verdicts);
    end else begin
      $display("RESET XSIM FAIL: %0d problems", unknown_outputs);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20us;
    $error("watchdog: the run did not finish");
    $display("RESET XSIM FAIL: watchdog");
    $finish;
  end

endmodule
