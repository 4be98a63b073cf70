include = "signoff/bermuda_l1d.limits.toml"
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/synth/bermuda_l1d.v"
def = "build/eco_metal/flow/final.def"
gds = "build/eco_metal/flow/final.gds"

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.sv"]

# PORTS
# Scan ports are held by case analysis in func; their budget there is the shift one.

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# MODES

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; test_mode only opens clock gates and bypasses reset synchronizers for scan"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["st_addr[0]", "st_addr[1]", "st_addr[2]", "st_addr[3]"]
reason = "st_addr[3:0] are ignored because st_be selects the bytes of the chunk (interface specification, Stores)"

[[allow]]
what = "unread_input"
names = ["l2_probe_type[1]"]
reason = "L2 sends only probe types 0 and 1, so bit 1 is never set (interface specification, L2 probe port)"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.ack_core"]
reason = "register port four-phase handshake: the request enters clk and the acknowledge returns to rp_clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_write", "u_regs.request_addr", "u_regs.request_wdata"]
to = ["u_regs.command_write", "u_regs.command_addr", "u_regs.command_wdata"]
reason = "request fields are held in rp_clk from before the request rises until the acknowledge falls, and clk loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.holding_rdata"]
to = ["u_regs.rp_rdata"]
reason = "clk loads the holding register before the acknowledge rises, and rp_clk takes it only when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage"]
reason = "core reset asserts asynchronously and is synchronized in clk by l1d_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rp_rst_n"]
to = ["u_port_reset.u_sync.stage"]
reason = "register port reset asserts asynchronously and is synchronized in rp_clk by l1d_reset_sync"

# POWER

[power]
workload = "test=workload"

# FROZEN BASE LAYERS
# The stepping is made on the routed base by rewiring spare cells, so every cell, fill included,
# stays as it is, and the priority flop is a spare flop that the tree already clocks. The layers
# listed are those whose wires and vias the change leaves alone (make metal-layers); M1 keeps its
# shapes but takes new vias on the spares' pins.

[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "a metal-only stepping of the base: its base layers, pins, outline, clock tree and the layers that the change does not touch are those of the base"

# GOALS

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "bench_conflict_share"
min = 0.45
max = 0.55

# HAND-OFF VIEWS
# Written by make views from the stepping's routed database, one session a corner.

[[rebuilt]]
committed = "views/bermuda_l1d_eco_metal.lef"
built = "build/views/bermuda_l1d_eco_metal/bermuda_l1d_eco_metal.lef"

[[rebuilt]]
committed = "views/bermuda_l1d_eco_metal_SS.lib"
built = "build/views/bermuda_l1d_eco_metal/bermuda_l1d_eco_metal_SS.lib"

[[rebuilt]]
committed = "views/bermuda_l1d_eco_metal_TT.lib"
built = "build/views/bermuda_l1d_eco_metal/bermuda_l1d_eco_metal_TT.lib"

[[rebuilt]]
committed = "views/bermuda_l1d_eco_metal_FF.lib"
built = "build/views/bermuda_l1d_eco_metal/bermuda_l1d_eco_metal_FF.lib"
