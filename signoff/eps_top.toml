include = "signoff/eps_top.limits.toml"
design = "design.json"

[files]
synth = "build/eps_top/synth.v"
def = "build/eps_top/final.def"
gds = "build/eps_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eps_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eps_top_shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "eps_tile"
lef = "build/eps_tile/views/eps_tile.lef"
gds = "build/eps_tile/final.gds"
lib = { slow = "build/eps_tile/views/eps_tile_SS.lib", fast = "build/eps_tile/views/eps_tile_FF.lib", typical = "build/eps_tile/views/eps_tile_TT.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after the floorplan"
