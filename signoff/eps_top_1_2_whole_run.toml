# Release 1.2: the power of the top over the testbench's whole workload run,
# for signoff run --only power. Included files add up and none can drop the
# window of eps_top_1_2, so the power check's inputs are repeated here.
include = "signoff/eps_top.limits.toml"
design = "eco/ring_handshake/design.json"

# The tile's whole-run figure comes from a power run alone, which this check
# does not take for a tile's power, so the tiles count at nothing here;
# make handoff-1-2 adds eight times that figure.
[vars]
tile = "build/eps_tile_1_2"
tile_config = "eps_tile_1_2_whole_run"

[files]
synth = "build/eco_ring/synth.v"
def = "build/eco_ring/final.def"
gds = "build/eps_top_1_2/final.gds"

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
lef = "$tile/views/eps_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/views/eps_tile_SS.lib", fast = "$tile/views/eps_tile_FF.lib", typical = "$tile/views/eps_tile_TT.lib" }
report = "build/signoff/$tile_config/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after the floorplan"
