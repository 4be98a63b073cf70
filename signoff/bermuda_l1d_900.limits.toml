kind = "block"
kit = "asap7"
cells = 100000

# The 900 MHz speed grade of the same block: the same RTL, macros, outline and pins, with the core
# clock at 1.111 ns. Each port budget keeps its share of the period at 850 MHz, since the load-store
# unit and L2 of the faster grade run on the same clock. The macros' power for the drop is scaled
# with the frequency (6.0 and 0.8 mW at 850 MHz).

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 6.36, fakeram7_64x21 = 0.85 }

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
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
# 530 and 590 ps, 470 ps and 420 ps of 1176 ps.

[[timing.port]]
name = "ld*"
modes = ["func"]
input_pct = [0.0, 45.07]
output_pct = [0.0, 50.17]

[[timing.port]]
name = "st_*"
modes = ["func"]
input_pct = [0.0, 39.97]
output_pct = [0.0, 39.97]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_pct = [0.0, 39.97]
output_pct = [0.0, 39.97]

[[timing.port]]
name = "tlb_*"
modes = ["func"]
input_pct = [0.0, 35.72]
output_pct = [0.0, 35.72]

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

# OUTLINE
# The outline of the 850 MHz grade.

[[goal]]
figure = "die_area_um2"
min = 38900
max = 39300
