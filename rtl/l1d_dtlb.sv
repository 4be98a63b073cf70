// Fully associative micro-DTLB with two lookup ports and round-robin refill.
module l1d_dtlb #(
  parameter int DTLB_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [35:0] lookup0_vpn,
  output logic        lookup0_hit,
  output logic [35:0] lookup0_ppn,
  input  logic [35:0] lookup1_vpn,
  output logic        lookup1_hit,
  output logic [35:0] lookup1_ppn,
  input  logic        fill_valid,
  input  logic [35:0] fill_vpn,
  input  logic [35:0] fill_ppn,
  input  logic        invalidate
);

  localparam int INDEX_BITS = (DTLB_ENTRIES > 1) ? $clog2(DTLB_ENTRIES) : 1;

  logic [DTLB_ENTRIES-1:0] entry_valid;
  logic [35:0]             entry_vpn [DTLB_ENTRIES];
  logic [35:0]             entry_ppn [DTLB_ENTRIES];
  logic [INDEX_BITS-1:0]   replace_index;

  // LOOKUP
  logic [DTLB_ENTRIES-1:0] match0;
  logic [DTLB_ENTRIES-1:0] match1;

  always_comb begin
    lookup0_ppn = '0;
    lookup1_ppn = '0;
    for (int i = 0; i < DTLB_ENTRIES; i++) begin
      match0[i] = entry_valid[i] && (entry_vpn[i] == lookup0_vpn);
      match1[i] = entry_valid[i] && (entry_vpn[i] == lookup1_vpn);
      lookup0_ppn = lookup0_ppn | ({36{match0[i]}} & entry_ppn[i]);
      lookup1_ppn = lookup1_ppn | ({36{match1[i]}} & entry_ppn[i]);
    end
  end

  assign lookup0_hit = |match0;
  assign lookup1_hit = |match1;

  // REFILL SELECT
  logic [DTLB_ENTRIES-1:0] fill_match;
  logic [DTLB_ENTRIES-1:0] fill_write;
  logic                    fill_present;

  always_comb begin
    for (int i = 0; i < DTLB_ENTRIES; i++) begin
      fill_match[i] = entry_valid[i] && (entry_vpn[i] == fill_vpn);
    end
  end

  assign fill_present = |fill_match;

  always_comb begin
    for (int i = 0; i < DTLB_ENTRIES; i++) begin
      if (fill_present) begin
        fill_write[i] = fill_valid && fill_match[i];
      end else begin
        fill_write[i] = fill_valid && (replace_index == INDEX_BITS'(i));
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < DTLB_ENTRIES; i++) begin
      if (fill_write[i]) begin
        entry_vpn[i] <= fill_vpn;
        entry_ppn[i] <= fill_ppn;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid | fill_write;
    end
  end

  // ROUND ROBIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace_index <= '0;
    end else if (fill_valid && !fill_present && !invalidate) begin
      if (replace_index == INDEX_BITS'(DTLB_ENTRIES - 1)) begin
        replace_index <= '0;
      end else begin
        replace_index <= replace_index + 1'b1;
      end
    end
  end

endmodule
