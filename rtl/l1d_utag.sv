// Microtag array of 64 sets by 8 ways in flops, with two load read ports and one engine port.
module l1d_utag (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // LOAD READ PORTS
  input  logic [63:0]     read0_set,         // one-hot
  output logic [7:0][8:0] read0_row,
  input  logic [63:0]     read1_set,         // one-hot
  output logic [7:0][8:0] read1_row,

  // ENGINE PORT
  input  logic            op_valid,
  input  logic            op_write,
  input  logic [5:0]      op_set,
  input  logic            op_install,
  input  logic [2:0]      op_way,
  input  logic [7:0]      op_hash,
  input  logic [7:0]      op_clear,
  output logic [7:0][8:0] op_row
);

  // Each way holds {valid, hash[7:0]}.
  logic [7:0][8:0] rows [64];

  // LOAD READS
  always_comb begin
    read0_row = '0;
    read1_row = '0;
    for (int s = 0; s < 64; s++) begin
      read0_row = read0_row | ({72{read0_set[s]}} & rows[s]);
      read1_row = read1_row | ({72{read1_set[s]}} & rows[s]);
    end
  end

  // ENGINE READ
  assign op_row = rows[op_set];

  // ROW UPDATE
  // An installed microtag clears every other valid way of the set that holds the same hash.
  logic [7:0][8:0] next_row;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      next_row[w][7:0] = op_row[w][7:0];
      next_row[w][8] = op_row[w][8] & ~op_clear[w];
      if (op_install) begin
        if (op_way == 3'(w)) begin
          next_row[w] = {1'b1, op_hash};
        end else if (op_row[w][7:0] == op_hash) begin
          next_row[w][8] = 1'b0;
        end
      end
    end
  end

  // STORAGE
  // Every row shares the update bus and takes it only when its own clock gate opens.
  for (genvar s = 0; s < 64; s++) begin : g_row
    logic            row_enable;
    logic            row_clk;
    logic [7:0][8:0] row_q;

    assign row_enable = (op_valid & op_write & (op_set == 6'(s))) | ~rst_n;

    l1d_clock_gate u_gate (
      .clk     (clk),
      .en      (row_enable),
      .test_en (test_mode),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int w = 0; w < 8; w++) begin
        if (!rst_n) begin
          row_q[w][8] <= 1'b0;
        end else begin
          row_q[w][8] <= next_row[w][8];
        end
        row_q[w][7:0] <= next_row[w][7:0];
      end
    end

    assign rows[s] = row_q;
  end

  // CHECKS
  // The checks wait for the first reset, because the state is unknown until it has acted.
  // Nothing else reads this flop, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  function automatic logic unique_row(input logic [7:0][8:0] row);
    logic result;
    result = 1'b1;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        if (row[a][8] && row[b][8] && (row[a][7:0] == row[b][7:0])) begin
          result = 1'b0;
        end
      end
    end
    return result;
  endfunction

  a_unique_op_row : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) unique_row(op_row));
  a_unique_read0_row : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) unique_row(read0_row));
  a_unique_read1_row : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) unique_row(read1_row));

endmodule
