// Register port with its clock crossing, event counters and error log.
module l1d_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rp_clk,
  input  logic        rp_rst_n,
  input  logic        core_ready,
  input  logic        mispredict0_inc,
  input  logic        mispredict1_inc,
  input  logic        parity_inc,
  input  logic        log_valid,
  input  logic        log_uncorrectable,
  input  logic [5:0]  log_set,
  input  logic [2:0]  log_way,
  input  logic        log_macro,
  input  logic [1:0]  log_syndrome,
  input  logic        rp_req,
  output logic        rp_ack,
  input  logic        rp_write,
  input  logic [3:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic [31:0] rp_rdata
);

  // RP_CLK SIDE

  logic        ack_sync;
  logic        armed;
  logic [3:0]  quiet;
  logic        request;
  logic        request_write;
  logic [3:0]  request_addr;
  logic [31:0] request_wdata;
  logic [31:0] holding_rdata;
  logic        ack_core;

  l1d_sync u_ack_sync (
    .clk (rp_clk),
    .d   (ack_core),
    .q   (ack_sync)
  );

  // After a port reset, an acknowledge of a request lost in the reset can still be in the
  // synchronizers. New requests are held back until the acknowledge has read low for four cycles.
  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      quiet <= '0;
      armed <= 1'b0;
    end else begin
      quiet <= ack_sync ? 4'b0000 : {quiet[2:0], 1'b1};
      armed <= armed || (&quiet);
    end
  end

  // Request capture
  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= rp_req && armed;
    end
  end

  always_ff @(posedge rp_clk) begin
    if (rp_req && armed && !request) begin
      request_write <= rp_write;
      request_addr  <= rp_addr;
      request_wdata <= rp_wdata;
    end
  end

  // Acknowledge rises when the core has answered the pending request, and falls
  // once both the request and the core's acknowledge are low.
  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      rp_ack <= 1'b0;
    end else if (rp_ack) begin
      rp_ack <= request || ack_sync;
    end else begin
      rp_ack <= request && ack_sync;
    end
  end

  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      rp_rdata <= '0;
    end else if (!rp_ack && request && ack_sync) begin
      rp_rdata <= holding_rdata;
    end
  end

  // CLK SIDE

  logic        req_sync;
  logic        command_valid;
  logic        command_write;
  logic [3:0]  command_addr;
  logic [31:0] command_wdata;
  logic        command_start;

  l1d_sync u_req_sync (
    .clk (clk),
    .d   (request),
    .q   (req_sync)
  );

  assign command_start = req_sync && !ack_core && !command_valid && core_ready;

  // Command capture
  // The request fields have been held in rp_clk since the request rose.
  always_ff @(posedge clk) begin
    if (command_start) begin
      command_write <= request_write;
      command_addr  <= request_addr;
      command_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      ack_core      <= 1'b0;
    end else begin
      command_valid <= command_start;
      if (command_valid) begin
        ack_core <= 1'b1;
      end else if (!req_sync) begin
        ack_core <= 1'b0;
      end
    end
  end

  // Register writes
  logic write_mispredict0;
  logic write_mispredict1;
  logic write_parity;
  logic write_log;

  assign write_mispredict0 = command_valid && command_write && (command_addr == 4'd0);
  assign write_mispredict1 = command_valid && command_write && (command_addr == 4'd1);
  assign write_parity      = command_valid && command_write && (command_addr == 4'd2);
  assign write_log         = command_valid && command_write && (command_addr == 4'd3);

  // Counters
  logic [31:0] mispredict0_count;
  logic [31:0] mispredict1_count;
  logic [31:0] parity_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mispredict0_count <= '0;
    end else if (write_mispredict0) begin
      mispredict0_count <= command_wdata;
    end else if (mispredict0_inc && !(&mispredict0_count)) begin
      mispredict0_count <= mispredict0_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mispredict1_count <= '0;
    end else if (write_mispredict1) begin
      mispredict1_count <= command_wdata;
    end else if (mispredict1_inc && !(&mispredict1_count)) begin
      mispredict1_count <= mispredict1_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_count <= '0;
    end else if (write_parity) begin
      parity_count <= command_wdata;
    end else if (parity_inc && !(&parity_count)) begin
      parity_count <= parity_count + 1'b1;
    end
  end

  // Error log
  // An event loads only the defined fields, and only while bit 31 is clear.
  logic [31:0] log_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_word <= '0;
    end else if (write_log) begin
      log_word <= command_wdata;
    end else if (log_valid && !log_word[31]) begin
      log_word <= {1'b1, log_uncorrectable, 14'd0, log_set, log_way, log_macro, log_syndrome, 4'd0};
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (command_valid && !command_write) begin
      case (command_addr)
        4'd0:    holding_rdata <= mispredict0_count;
        4'd1:    holding_rdata <= mispredict1_count;
        4'd2:    holding_rdata <= parity_count;
        4'd3:    holding_rdata <= log_word;
        default: holding_rdata <= '0;
      endcase
    end
  end

endmodule
