package l1d_tb_pkg;

  // GEOMETRY AND TIMING
  localparam int SETS             = 64;
  localparam int WAYS             = 8;
  localparam int FILL_ENTRIES     = 4;
  localparam int RESPONSE_LATENCY = 4;   // acceptance to response, without contention
  localparam int RESPONSE_QUEUE   = 5;   // entries per port, counting the output register
  localparam int SWEEP_CYCLES     = 64;
  localparam int SWEEP_MARGIN     = 8;   // ports are ready within 72 cycles of the reset's end

  // Port 0 wins every same-way conflict in the base revision. The revision with the
  // priority flop alternates the winner, and its bench patch sets this bit.
  localparam bit WINNER_ALTERNATES = 1'b0;

  // MESI STATES
  localparam logic [1:0] STATE_I = 2'd0;
  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_E = 2'd2;
  localparam logic [1:0] STATE_M = 2'd3;

  // L2 REQUEST AND PROBE TYPES
  localparam logic [1:0] REQUEST_GETS    = 2'd0;
  localparam logic [1:0] REQUEST_GETM    = 2'd1;
  localparam logic [1:0] REQUEST_UPGRADE = 2'd2;
  localparam logic [1:0] PROBE_INVALIDATE = 2'd0;
  localparam logic [1:0] PROBE_DOWNGRADE  = 2'd1;

  // REGISTER MAP
  localparam logic [3:0] REGISTER_MISPREDICT0 = 4'd0;
  localparam logic [3:0] REGISTER_MISPREDICT1 = 4'd1;
  localparam logic [3:0] REGISTER_PARITY      = 4'd2;
  localparam logic [3:0] REGISTER_ERROR_LOG   = 4'd3;

  typedef logic [41:0]  line_t;       // physical address bits 47:6
  typedef logic [511:0] line_data_t;
  typedef logic [35:0]  page_t;

  // ADDRESS HELPERS
  function automatic logic [7:0] microtag(logic [47:0] address);
    return address[19:12] ^ address[27:20];
  endfunction

  function automatic logic [7:0] page_microtag(page_t vpn);
    return vpn[7:0] ^ vpn[15:8];
  endfunction

  function automatic logic [47:0] compose(page_t page, logic [5:0] set, logic [1:0] chunk,
                                          logic [3:0] offset);
    return {page, set, chunk, offset};
  endfunction

  function automatic int byte_count(logic [2:0] size);
    return (size >= 3'd4) ? 16 : (1 << size);
  endfunction

  // RANDOM NUMBERS
  // A private generator, so that every simulator draws the same sequence for a seed.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 64'h1;
    repeat (4) void'(random_word());
  endfunction

  function automatic logic [31:0] random_word();
    longint unsigned x;
    x = random_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    random_state = x;
    x = x * 64'h2545_F491_4F6C_DD1D;
    return x[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) return 0;
    return random_word() % limit;
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_chunk();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // TAG ERROR INJECTION
  // While tag_inject_armed is set, the 64x21 macro model inverts tag_inject_flip in every word
  // written to row tag_inject_row that equals tag_inject_match, and sets tag_inject_applied.
  // Matching on the word picks one macro of one way without naming an instance. A model that
  // does this sets tag_inject_supported at time zero.
  bit        tag_inject_supported = 1'b0;
  bit        tag_inject_armed   = 1'b0;
  bit [5:0]  tag_inject_row     = '0;
  bit [20:0] tag_inject_match   = '0;
  bit [20:0] tag_inject_flip    = '0;
  bit        tag_inject_applied = 1'b0;

  function automatic logic [20:0] tag_word(logic [18:0] data);
    logic even;
    logic odd;
    even = 1'b0;
    odd  = 1'b0;
    for (int i = 0; i < 19; i++) begin
      if (i % 2 == 0) even ^= data[i];
      else            odd  ^= data[i];
    end
    return {odd, even, data};
  endfunction

  // PSEUDO-LRU
  // Seven node bits per set. Node 0 splits the ways in halves, nodes 1 and 2 the halves in
  // pairs, nodes 3 to 6 the pairs. A bit of 1 points at the higher ways.
  function automatic logic [6:0] plru_touch(logic [6:0] bits, int way);
    int first;
    int span;
    int node;
    first = 0;
    span = WAYS;
    node = 0;
    for (int level = 0; level < 3; level++) begin
      bit upper;
      upper = way >= first + span / 2;
      bits[node] = !upper;
      if (upper) first += span / 2;
      span /= 2;
      node = (level == 0) ? 1 + first / 4 : 3 + first / 2;
    end
    return bits;
  endfunction

  function automatic int plru_victim(logic [6:0] bits, logic [7:0] excluded);
    int first;
    int span;
    int node;
    first = 0;
    span = WAYS;
    node = 0;
    for (int level = 0; level < 3; level++) begin
      bit upper;
      bit lower_closed;
      bit upper_closed;
      lower_closed = 1'b1;
      upper_closed = 1'b1;
      for (int w = first; w < first + span / 2; w++) lower_closed &= excluded[w];
      for (int w = first + span / 2; w < first + span; w++) upper_closed &= excluded[w];
      upper = bits[node];
      if (upper && upper_closed) upper = 1'b0;
      else if (!upper && lower_closed) upper = 1'b1;
      if (upper) first += span / 2;
      span /= 2;
      node = (level == 0) ? 1 + first / 4 : 3 + first / 2;
    end
    return first;
  endfunction

endpackage
