// Eviction buffer: reads dirty victims out of the data macros and sends them east in four beats.
module l1d_evict_buffer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // ALLOCATION
  input  logic                  alloc,
  input  logic [41:0]           alloc_line,
  input  logic [2:0]            alloc_way,
  output logic [1:0]            alloc_id,
  output logic                  full,

  // STATE FOR THE FILL BUFFER AND THE PROBE
  output logic [3:0]            entry_valid,
  output logic [3:0]            read_done,
  output logic [3:0][41:0]      entry_line,
  output logic [7:0]            pending_ways,

  // DATA READS
  output logic                  data_valid,
  output logic [2:0]            data_way,
  output logic [7:0]            data_addr,
  input  logic                  data_grant,
  input  logic [127:0]          east_data,

  // L2
  output logic                  l2_evict_valid,
  input  logic                  l2_evict_ready,
  output logic [41:0]           l2_evict_addr,
  output logic [127:0]          l2_evict_data,
  output logic                  l2_evict_last
);

  // ==========================================================================
  // ENTRIES
  // ==========================================================================
  // Entries are read and sent in allocation order.

  logic [2:0]      head;
  logic [2:0]      send_ptr;
  logic [2:0]      read_ptr;
  logic [2:0]      tail;
  logic [2:0]      count;
  logic [3:0][2:0] way;
  logic [3:0][2:0] requested;
  logic [3:0][2:0] captured;

  assign count = tail - head;
  assign full = count == 3'd4;
  assign alloc_id = tail[1:0];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_valid[e] = {1'b0, 2'(2'(e) - head[1:0])} < count;
      read_done[e] = requested[e] == 3'd4;
    end
  end

  always_comb begin
    pending_ways = '0;
    for (int e = 0; e < 4; e++) begin
      if (entry_valid[e] && (requested[e] != 3'd4)) begin
        pending_ways[way[e]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // READS
  // ==========================================================================

  logic [1:0] read_id;
  logic       read_pins;
  logic [1:0] read_pins_id;
  logic [1:0] read_pins_chunk;
  logic       read_back;
  logic [1:0] read_back_id;
  logic [1:0] read_back_chunk;

  assign read_id = read_ptr[1:0];
  assign data_valid = (read_ptr != tail) & (requested[read_id] != 3'd4);
  assign data_way = way[read_id];
  assign data_addr = {entry_line[read_id][5:0], requested[read_id][1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pins <= 1'b0;
      read_back <= 1'b0;
    end else begin
      read_pins <= data_valid & data_grant;
      read_back <= read_pins;
    end
  end

  always_ff @(posedge clk) begin
    read_pins_id <= read_id;
    read_pins_chunk <= requested[read_id][1:0];
    read_back_id <= read_pins_id;
    read_back_chunk <= read_pins_chunk;
  end

  // Line data, one gated register per entry and chunk
  logic [127:0] line_data [4][4];

  for (genvar e = 0; e < 4; e++) begin : g_entry
    for (genvar c = 0; c < 4; c++) begin : g_chunk
      logic         chunk_clk;
      logic [127:0] chunk_data;

      l1d_clock_gate u_gate (
        .clk     (clk),
        .en      ((read_back & (read_back_id == 2'(e)) & (read_back_chunk == 2'(c))) | ~rst_n),
        .test_en (test_mode),
        .gclk    (chunk_clk)
      );

      always_ff @(posedge chunk_clk) begin
        chunk_data <= east_data;
      end

      assign line_data[e][c] = chunk_data;
    end
  end

  // ==========================================================================
  // SEND
  // ==========================================================================

  logic [1:0] send_chunk;
  logic       send_load;
  logic       send_last;
  logic       head_ready;

  assign head_ready = (send_ptr != tail) & (captured[send_ptr[1:0]] > {1'b0, send_chunk});
  assign send_load = head_ready & (~l2_evict_valid | l2_evict_ready);
  assign send_last = l2_evict_valid & l2_evict_ready & l2_evict_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_evict_valid <= 1'b0;
      send_chunk <= '0;
    end else begin
      if (~l2_evict_valid | l2_evict_ready) begin
        l2_evict_valid <= head_ready;
      end
      if (send_load) begin
        send_chunk <= send_chunk + 2'd1;
      end
    end
  end

  logic send_clk;

  l1d_clock_gate u_send_gate (
    .clk     (clk),
    .en      (send_load | ~rst_n),
    .test_en (test_mode),
    .gclk    (send_clk)
  );

  always_ff @(posedge send_clk) begin
    l2_evict_addr <= entry_line[send_ptr[1:0]];
    l2_evict_data <= line_data[send_ptr[1:0]][send_chunk];
    if (!rst_n) begin
      l2_evict_last <= 1'b0;
    end else begin
      l2_evict_last <= send_chunk == 2'd3;
    end
  end

  // ==========================================================================
  // POINTERS
  // ==========================================================================
  // The head entry is released when L2 takes its last beat. The next entry may already be
  // loading its first beat then, so sending runs a pointer of its own.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      send_ptr <= '0;
      read_ptr <= '0;
      tail <= '0;
    end else begin
      if (alloc) begin
        tail <= tail + 3'd1;
      end
      if (data_valid && data_grant && (requested[read_id] == 3'd3)) begin
        read_ptr <= read_ptr + 3'd1;
      end
      if (send_load && (send_chunk == 2'd3)) begin
        send_ptr <= send_ptr + 3'd1;
      end
      if (send_last) begin
        head <= head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested <= '0;
      captured <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (alloc && (tail[1:0] == 2'(e))) begin
          requested[e] <= '0;
          captured[e] <= '0;
        end else begin
          if (data_valid && data_grant && (read_id == 2'(e))) begin
            requested[e] <= requested[e] + 3'd1;
          end
          if (read_back && (read_back_id == 2'(e))) begin
            captured[e] <= captured[e] + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (alloc && (tail[1:0] == 2'(e))) begin
        entry_line[e] <= alloc_line;
        way[e] <= alloc_way;
      end
    end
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

  a_no_alloc_when_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(alloc && full));

endmodule
