// Microtag compare, load port arbitration and macro enables of the U stage.
module l1d_way_select (
  // LOAD PORTS
  input  logic [7:0][8:0] row0,
  input  logic [7:0][8:0] row1,
  input  logic            valid0,
  input  logic            valid1,
  input  logic [7:0]      hash0,
  input  logic [7:0]      hash1,
  input  logic [7:0]      index0,            // set and chunk
  input  logic [7:0]      index1,
  output logic            match0,
  output logic            match1,
  output logic [7:0]      grant0,
  output logic [7:0]      grant1,

  // ENGINE COMMANDS, REGISTERED
  input  logic [7:0]      busy,
  input  logic [7:0]      engine_data_ce,
  input  logic [7:0][7:0] engine_data_addr,
  input  logic [7:0]      engine_tag_ce,
  input  logic [7:0][5:0] engine_tag_addr,
  input  logic            store_first,
  input  logic [5:0]      store_first_set,
  output logic [7:0]      store_first_got,

  // MACRO PINS
  output logic [7:0]      data_ce,
  output logic [7:0][7:0] data_addr,
  output logic [7:0]      tag_ce,
  output logic [7:0][5:0] tag_addr
);

  // COMPARE
  logic [7:0] hit0;
  logic [7:0] hit1;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      hit0[w] = valid0 & row0[w][8] & (row0[w][7:0] == hash0);
      hit1[w] = valid1 & row1[w][8] & (row1[w][7:0] == hash1);
    end
  end

  assign match0 = |hit0;
  assign match1 = |hit1;

  // PORT ARBITRATION
  // Port 0 keeps a way that both ports predict, even when an engine holds it.
  assign grant0 = hit0 & ~busy;
  assign grant1 = hit1 & ~busy & ~hit0;

  // MACRO ENABLES AND ADDRESSES
  // The fallback tag address depends on registers only, so it settles while the microtags are read.
  logic [7:0][5:0] other_tag_addr;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      other_tag_addr[w] = engine_tag_ce[w] ? engine_tag_addr[w] : store_first_set;
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      data_ce[w] = engine_data_ce[w] | grant0[w] | grant1[w];
      tag_ce[w] = engine_tag_ce[w] | grant0[w] | grant1[w] | store_first;
      if (grant0[w]) begin
        data_addr[w] = index0;
        tag_addr[w] = index0[7:2];
      end else if (grant1[w]) begin
        data_addr[w] = index1;
        tag_addr[w] = index1[7:2];
      end else begin
        data_addr[w] = engine_data_addr[w];
        tag_addr[w] = other_tag_addr[w];
      end
    end
  end

  // A store's first tag lookup cycle takes the tag macros that neither an engine nor a load uses.
  assign store_first_got = {8{store_first}} & ~engine_tag_ce & ~grant0 & ~grant1;

endmodule
