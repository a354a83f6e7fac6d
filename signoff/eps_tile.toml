include = "signoff/eps_tile.limits.toml"
design = "designs/eps_tile.json"

[files]
synth = "build/eps_tile/synth.v"
def = "build/eps_tile/final.def"
gds = "build/eps_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eps_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eps_tile_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after the floorplan"
