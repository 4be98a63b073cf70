// Read data gather from the eight data macros into the load result registers and engine buses.
module l1d_result_gather (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [7:0][127:0] rdata,

  // LOAD RESULTS
  input  logic              load0_capture,
  input  logic [7:0]        load0_select,
  output logic [127:0]      load0_data,
  input  logic              load1_capture,
  input  logic [7:0]        load1_select,
  output logic [127:0]      load1_data,

  // ENGINE BUSES
  input  logic [7:0]        east_select,
  output logic [127:0]      east_data,
  input  logic [7:0]        store_select,
  output logic [127:0]      store_data
);

  // SELECT
  logic [127:0] load0_gather;
  logic [127:0] load1_gather;

  always_comb begin
    load0_gather = '0;
    load1_gather = '0;
    east_data = '0;
    store_data = '0;
    for (int w = 0; w < 8; w++) begin
      load0_gather = load0_gather | ({128{load0_select[w]}} & rdata[w]);
      load1_gather = load1_gather | ({128{load1_select[w]}} & rdata[w]);
      east_data = east_data | ({128{east_select[w]}} & rdata[w]);
      store_data = store_data | ({128{store_select[w]}} & rdata[w]);
    end
  end

  // RESULT REGISTERS
  logic load0_clk;
  logic load1_clk;

  l1d_clock_gate u_load0_gate (
    .clk     (clk),
    .en      (load0_capture | ~rst_n),
    .test_en (test_mode),
    .gclk    (load0_clk)
  );

  l1d_clock_gate u_load1_gate (
    .clk     (clk),
    .en      (load1_capture | ~rst_n),
    .test_en (test_mode),
    .gclk    (load1_clk)
  );

  always_ff @(posedge load0_clk) begin
    load0_data <= load0_gather;
  end

  always_ff @(posedge load1_clk) begin
    load1_data <= load1_gather;
  end

endmodule
