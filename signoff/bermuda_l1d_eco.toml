include = "signoff/bermuda_l1d.limits.toml"
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/synth/bermuda_l1d.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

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

# FROZEN BASE
# The ECO starts from the routed base revision. The macros are not kept here, since a placement
# entry would forbid every cell that the ECO moves. The project's floorplan check compares each
# macro's origin and orientation with this start instead.

[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_way_select.port1_first$_DFF_P_"]
reason = "the priority flop is new and hangs on an existing leaf of the clk tree, beside the flops of that leaf"

# GOALS

[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "bench_conflict_share"
min = 0.45
max = 0.55

# HAND-OFF VIEWS
# Written by make views from the ECO's routed database, one session a corner.

[[rebuilt]]
committed = "views/bermuda_l1d_eco.lef"
built = "build/views/bermuda_l1d_eco/bermuda_l1d_eco.lef"

[[rebuilt]]
committed = "views/bermuda_l1d_eco_SS.lib"
built = "build/views/bermuda_l1d_eco/bermuda_l1d_eco_SS.lib"

[[rebuilt]]
committed = "views/bermuda_l1d_eco_TT.lib"
built = "build/views/bermuda_l1d_eco/bermuda_l1d_eco_TT.lib"

[[rebuilt]]
committed = "views/bermuda_l1d_eco_FF.lib"
built = "build/views/bermuda_l1d_eco/bermuda_l1d_eco_FF.lib"
