kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram7_64x21 = 0.8 }

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "rp_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS

[[timing.port]]
name = "ld*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "tlb_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT

[[goal]]
figure = "bench_load_rate"
min = 1.99

[[goal]]
figure = "bench_store_rate"
min = 0.495

[[goal]]
figure = "bench_fill_rate"
min = 0.2475

# OUTLINE AT RTL FREEZE
# The frozen netlist's cells and macros at the starting utilization of 56%, on a 1.5:1 die with
# its core margin.

[[goal]]
figure = "die_area_um2"
min = 38900
max = 39300
