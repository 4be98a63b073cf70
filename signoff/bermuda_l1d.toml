include = "signoff/bermuda_l1d.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/bermuda_l1d.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; test_mode only opens clock gates and bypasses reset synchronizers for scan"

# POWER

[power]
workload = "test=workload"
