// Tree pseudo-LRU state for 64 sets of 8 ways, with three update ports.
module l1d_plru (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       touch0_valid,
  input  logic [5:0] touch0_set,
  input  logic [2:0] touch0_way,
  input  logic       touch1_valid,
  input  logic [5:0] touch1_set,
  input  logic [2:0] touch1_way,
  input  logic       touch2_valid,
  input  logic [5:0] touch2_set,
  input  logic [2:0] touch2_way,
  input  logic [5:0] victim_set,
  input  logic [7:0] victim_exclude,
  output logic [2:0] victim_way,
  output logic       victim_none
);

  // A node bit of 1 points the victim at the upper half below that node.
  // Node 0 is the root, nodes 1 and 2 split ways 0-3 and 4-7, nodes 3 to 6 split the pairs.
  logic [6:0] tree [64];

  // Point every node on the path of a touched way away from it.
  function automatic logic [6:0] touch(input logic [6:0] bits, input logic [2:0] way);
    logic [6:0] result;
    result = bits;
    result[0] = !way[2];
    result[1 + way[2]] = !way[1];
    result[3 + way[2:1]] = !way[0];
    return result;
  endfunction

  // UPDATE
  logic [6:0] tree_next [64];
  logic [63:0] set_write;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      tree_next[s] = tree[s];
      set_write[s] = 1'b0;
      if (touch0_valid && touch0_set == 6'(s)) begin
        tree_next[s] = touch(tree_next[s], touch0_way);
        set_write[s] = 1'b1;
      end
      if (touch1_valid && touch1_set == 6'(s)) begin
        tree_next[s] = touch(tree_next[s], touch1_way);
        set_write[s] = 1'b1;
      end
      if (touch2_valid && touch2_set == 6'(s)) begin
        tree_next[s] = touch(tree_next[s], touch2_way);
        set_write[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (!rst_n) begin
        tree[s] <= '0;
      end else if (set_write[s]) begin
        tree[s] <= tree_next[s];
      end
    end
  end

  // VICTIM WALK
  // At each node the walk leaves a subtree whose ways are all excluded.
  logic [6:0] victim_bits;
  logic       upper_half;
  logic [3:0] quad_exclude;
  logic       upper_pair;
  logic [1:0] pair_exclude;
  logic       upper_way;

  assign victim_bits  = tree[victim_set];
  assign upper_half   = (&victim_exclude[3:0]) || (victim_bits[0] && !(&victim_exclude[7:4]));
  assign quad_exclude = upper_half ? victim_exclude[7:4] : victim_exclude[3:0];
  assign upper_pair   = (&quad_exclude[1:0]) || (victim_bits[1 + upper_half] && !(&quad_exclude[3:2]));
  assign pair_exclude = upper_pair ? quad_exclude[3:2] : quad_exclude[1:0];
  assign upper_way    = pair_exclude[0] || (victim_bits[3 + {upper_half, upper_pair}] && !pair_exclude[1]);
  assign victim_way   = {upper_half, upper_pair, upper_way};
  assign victim_none  = &victim_exclude;

endmodule
