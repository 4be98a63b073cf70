// Simulation model of the 64x21 single-port SRAM macro.
module fakeram7_64x21 (
  output logic [20:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [20:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [20:0] mem [64];

  initial l1d_tb_pkg::tag_inject_supported = 1'b1;

  // A write cycle returns the word as it was before the write.
  // The bench can flip bits of one chosen word as it is written, to test tag parity.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in && l1d_tb_pkg::tag_inject_armed && addr_in == l1d_tb_pkg::tag_inject_row && wd_in == l1d_tb_pkg::tag_inject_match) begin
        mem[addr_in] <= wd_in ^ l1d_tb_pkg::tag_inject_flip;
        l1d_tb_pkg::tag_inject_applied = 1'b1;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
