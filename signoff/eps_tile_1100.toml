# Release 2.0: the tile of the 1.1 GHz grade
include = "signoff/eps_tile_1100.limits.toml"
design = "grade/eps_tile.json"

[files]
synth = "build/eps_tile_1100/synth.v"
def = "build/eps_tile_1100/final.def"
gds = "build/eps_tile_1100/final.gds"

# Power over the testbench's sustained window, at the grade's period
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/eps_tile_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eps_tile_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after the floorplan"

# Port budgets, derived from the top's in the tile's functional constraints
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.03, 0.3]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.03, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Macros of the top's RTL, simulated around the tile in the top's testbench
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
