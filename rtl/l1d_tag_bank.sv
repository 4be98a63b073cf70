// One way of the physical tag array, two 64x21 SRAM macros with parity.
module l1d_tag_bank (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [35:0] wtag,
  input  logic [1:0]  wstate,
  output logic [35:0] rtag,
  output logic [1:0]  rstate,
  output logic [3:0]  perr
);

  // Bit 0 covers the even-numbered data bits of a word, bit 1 the odd-numbered ones.
  function automatic logic [1:0] parity_of(input logic [18:0] data);
    logic [1:0] parity;
    parity = 2'b00;
    for (int i = 0; i < 19; i++) begin
      parity[i % 2] = parity[i % 2] ^ data[i];
    end
    return parity;
  endfunction

  // WRITE WORDS
  logic [18:0] low_wdata;
  logic [18:0] high_wdata;
  logic [20:0] low_wword;
  logic [20:0] high_wword;

  assign low_wdata  = wtag[18:0];
  assign high_wdata = {wstate, wtag[35:19]};
  assign low_wword  = {parity_of(low_wdata), low_wdata};
  assign high_wword = {parity_of(high_wdata), high_wdata};

  // MACROS
  logic [20:0] low_rword;
  logic [20:0] high_rword;

  fakeram7_64x21 u_low (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (low_wword),
    .rd_out  (low_rword)
  );

  fakeram7_64x21 u_high (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (high_wword),
    .rd_out  (high_rword)
  );

  // READ AND CHECK
  assign rtag    = {high_rword[16:0], low_rword[18:0]};
  assign rstate  = high_rword[18:17];
  assign perr[1:0] = parity_of(low_rword[18:0]) ^ low_rword[20:19];
  assign perr[3:2] = parity_of(high_rword[18:0]) ^ high_rword[20:19];

endmodule
