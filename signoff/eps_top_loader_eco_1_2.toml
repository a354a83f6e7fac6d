# Release 1.3 with the tile of release 1.2: the layout of release 1.3,
# unchanged, with the tile of release 1.2 in its eight instances
include = "signoff/eps_top.limits.toml"
design = "eco/loader_catchup/design.json"

# The tile's build folder and sign-off configuration. Until the tile of
# release 1.2 is built, -D tile=build/eps_tile -D tile_config=eps_tile takes
# the tile of release 1.0.1 in its place.
[vars]
tile = "build/eps_tile_1_2"
tile_config = "eps_tile_1_2"

# The netlist and DEF of release 1.3, read in place. Only the GDS is new: the
# same DEF merged with the tile's GDS of release 1.2.
[files]
synth = "build/eco_loader/synth.v"
def = "build/eco_loader/final.def"
gds = "build/eco_loader_1_2/final.gds"

# Power over the testbench's sustained window, as the tile's own run of
# release 1.2 takes it, so that both levels count on one basis. The figure
# over the whole run comes from eps_top_1_2_whole_run.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Supply feed points: along each M9 strap under a bump pad, every 4 um, as
# the grid's stage finds them (pads 16 um wide at a 50 um pitch, VDD and VSS
# alternating)
sources.VDD = [
  # pad at 29.016, 17.120
  ["M9", 32.903, 11.120], ["M9", 32.903, 15.120], ["M9", 32.903, 19.120], ["M9", 32.903, 23.120],
  ["M9", 26.653, 11.120], ["M9", 26.653, 15.120], ["M9", 26.653, 19.120], ["M9", 26.653, 23.120],
  # pad at 129.016, 17.120
  ["M9", 132.903, 11.120], ["M9", 132.903, 15.120], ["M9", 132.903, 19.120], ["M9", 132.903, 23.120],
  ["M9", 126.653, 11.120], ["M9", 126.653, 15.120], ["M9", 126.653, 19.120], ["M9", 126.653, 23.120],
  # pad at 229.016, 17.120
  ["M9", 232.903, 11.120], ["M9", 232.903, 15.120], ["M9", 232.903, 19.120], ["M9", 232.903, 23.120],
  ["M9", 226.653, 11.120], ["M9", 226.653, 15.120], ["M9", 226.653, 19.120], ["M9", 226.653, 23.120],
  # pad at 329.016, 17.120
  ["M9", 332.903, 11.120], ["M9", 332.903, 15.120], ["M9", 332.903, 19.120], ["M9", 332.903, 23.120],
  ["M9", 326.653, 11.120], ["M9", 326.653, 15.120], ["M9", 326.653, 19.120], ["M9", 326.653, 23.120],
  # pad at 429.016, 17.120
  ["M9", 432.903, 11.120], ["M9", 432.903, 15.120], ["M9", 432.903, 19.120], ["M9", 432.903, 23.120],
  ["M9", 426.653, 11.120], ["M9", 426.653, 15.120], ["M9", 426.653, 19.120], ["M9", 426.653, 23.120],
  # pad at 79.016, 67.120
  ["M9", 82.903, 61.120], ["M9", 82.903, 65.120], ["M9", 82.903, 69.120], ["M9", 82.903, 73.120],
  ["M9", 76.653, 61.120], ["M9", 76.653, 65.120], ["M9", 76.653, 69.120], ["M9", 76.653, 73.120],
  # pad at 179.016, 67.120
  ["M9", 182.903, 61.120], ["M9", 182.903, 65.120], ["M9", 182.903, 69.120], ["M9", 182.903, 73.120],
  ["M9", 176.653, 61.120], ["M9", 176.653, 65.120], ["M9", 176.653, 69.120], ["M9", 176.653, 73.120],
  # pad at 279.016, 67.120
  ["M9", 282.903, 61.120], ["M9", 282.903, 65.120], ["M9", 282.903, 69.120], ["M9", 282.903, 73.120],
  ["M9", 276.653, 61.120], ["M9", 276.653, 65.120], ["M9", 276.653, 69.120], ["M9", 276.653, 73.120],
  # pad at 379.016, 67.120
  ["M9", 382.903, 61.120], ["M9", 382.903, 65.120], ["M9", 382.903, 69.120], ["M9", 382.903, 73.120],
  ["M9", 376.653, 61.120], ["M9", 376.653, 65.120], ["M9", 376.653, 69.120], ["M9", 376.653, 73.120],
  # pad at 479.016, 67.120
  ["M9", 482.903, 61.120], ["M9", 482.903, 65.120], ["M9", 482.903, 69.120], ["M9", 482.903, 73.120],
  ["M9", 476.653, 61.120], ["M9", 476.653, 65.120], ["M9", 476.653, 69.120], ["M9", 476.653, 73.120],
]
sources.VSS = [
  # pad at 79.016, 17.120
  ["M9", 86.028, 11.120], ["M9", 86.028, 15.120], ["M9", 86.028, 19.120], ["M9", 86.028, 23.120],
  ["M9", 79.778, 11.120], ["M9", 79.778, 15.120], ["M9", 79.778, 19.120], ["M9", 79.778, 23.120],
  ["M9", 73.528, 11.120], ["M9", 73.528, 15.120], ["M9", 73.528, 19.120], ["M9", 73.528, 23.120],
  # pad at 179.016, 17.120
  ["M9", 186.028, 11.120], ["M9", 186.028, 15.120], ["M9", 186.028, 19.120], ["M9", 186.028, 23.120],
  ["M9", 179.778, 11.120], ["M9", 179.778, 15.120], ["M9", 179.778, 19.120], ["M9", 179.778, 23.120],
  ["M9", 173.528, 11.120], ["M9", 173.528, 15.120], ["M9", 173.528, 19.120], ["M9", 173.528, 23.120],
  # pad at 279.016, 17.120
  ["M9", 286.028, 11.120], ["M9", 286.028, 15.120], ["M9", 286.028, 19.120], ["M9", 286.028, 23.120],
  ["M9", 279.778, 11.120], ["M9", 279.778, 15.120], ["M9", 279.778, 19.120], ["M9", 279.778, 23.120],
  ["M9", 273.528, 11.120], ["M9", 273.528, 15.120], ["M9", 273.528, 19.120], ["M9", 273.528, 23.120],
  # pad at 379.016, 17.120
  ["M9", 386.028, 11.120], ["M9", 386.028, 15.120], ["M9", 386.028, 19.120], ["M9", 386.028, 23.120],
  ["M9", 379.778, 11.120], ["M9", 379.778, 15.120], ["M9", 379.778, 19.120], ["M9", 379.778, 23.120],
  ["M9", 373.528, 11.120], ["M9", 373.528, 15.120], ["M9", 373.528, 19.120], ["M9", 373.528, 23.120],
  # pad at 479.016, 17.120
  ["M9", 486.028, 11.120], ["M9", 486.028, 15.120], ["M9", 486.028, 19.120], ["M9", 486.028, 23.120],
  ["M9", 479.778, 11.120], ["M9", 479.778, 15.120], ["M9", 479.778, 19.120], ["M9", 479.778, 23.120],
  ["M9", 473.528, 11.120], ["M9", 473.528, 15.120], ["M9", 473.528, 19.120], ["M9", 473.528, 23.120],
  # pad at 29.016, 67.120
  ["M9", 36.028, 61.120], ["M9", 36.028, 65.120], ["M9", 36.028, 69.120], ["M9", 36.028, 73.120],
  ["M9", 29.778, 61.120], ["M9", 29.778, 65.120], ["M9", 29.778, 69.120], ["M9", 29.778, 73.120],
  ["M9", 23.528, 61.120], ["M9", 23.528, 65.120], ["M9", 23.528, 69.120], ["M9", 23.528, 73.120],
  # pad at 129.016, 67.120
  ["M9", 136.028, 61.120], ["M9", 136.028, 65.120], ["M9", 136.028, 69.120], ["M9", 136.028, 73.120],
  ["M9", 129.778, 61.120], ["M9", 129.778, 65.120], ["M9", 129.778, 69.120], ["M9", 129.778, 73.120],
  ["M9", 123.528, 61.120], ["M9", 123.528, 65.120], ["M9", 123.528, 69.120], ["M9", 123.528, 73.120],
  # pad at 229.016, 67.120
  ["M9", 236.028, 61.120], ["M9", 236.028, 65.120], ["M9", 236.028, 69.120], ["M9", 236.028, 73.120],
  ["M9", 229.778, 61.120], ["M9", 229.778, 65.120], ["M9", 229.778, 69.120], ["M9", 229.778, 73.120],
  ["M9", 223.528, 61.120], ["M9", 223.528, 65.120], ["M9", 223.528, 69.120], ["M9", 223.528, 73.120],
  # pad at 329.016, 67.120
  ["M9", 336.028, 61.120], ["M9", 336.028, 65.120], ["M9", 336.028, 69.120], ["M9", 336.028, 73.120],
  ["M9", 329.778, 61.120], ["M9", 329.778, 65.120], ["M9", 329.778, 69.120], ["M9", 329.778, 73.120],
  ["M9", 323.528, 61.120], ["M9", 323.528, 65.120], ["M9", 323.528, 69.120], ["M9", 323.528, 73.120],
  # pad at 429.016, 67.120
  ["M9", 436.028, 61.120], ["M9", 436.028, 65.120], ["M9", 436.028, 69.120], ["M9", 436.028, 73.120],
  ["M9", 429.778, 61.120], ["M9", 429.778, 65.120], ["M9", 429.778, 69.120], ["M9", 429.778, 73.120],
  ["M9", 423.528, 61.120], ["M9", 423.528, 65.120], ["M9", 423.528, 69.120], ["M9", 423.528, 73.120],
]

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

# The tile of release 1.2, with its own sign-off run for the levels check
# and for its power in the top's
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

# Descriptor bits 14:0 are reserved: the specification has them written as
# zero and ignored, so nothing reads them.
[[allow]]
what = "unread_input"
names = ["desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[5]", "desc_data[6]", "desc_data[7]", "desc_data[8]", "desc_data[9]", "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]"]
reason = "reserved descriptor bits, ignored by the specification"

# Crossings between the register ring and the sample domain
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "four-phase request of the ring side, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bank.acknowledge"]
reason = "four-phase acknowledge of the sample side, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bank.busy"]
reason = "registered level of the sample side, high in every state but idle; the ring side starts a request only when it is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bank.in_reset"]
reason = "registered level of the sample side, high from a sample reset until the request is seen low after it; the ring side ends a handshake on it with RESET"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write"]
reason = "held while the request is high; the sample side copies them after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bank.response_data", "u_reg_bank.response_address_error"]
reason = "held while the acknowledge is high; the ring side takes them after its synchronized acknowledge rises"

# The specification budgets the scan ports only in the shift mode. In the
# functional mode scan_en is held low, and the chains' ports take the
# descriptor link's budget (scan_in[4] and scan_out[4], on ring_clk, keep the
# ring's 4 ns in the constraints, which this bound also covers).
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Layout of release 1.3
# Nothing of the top may change, its wiring included. The sign-off refuses a
# start equal to the final DEF, so the start is the routed stage of release
# 1.3, to which its final stage added only filler cells.
[frozen]
start = "build/eco_loader/6_timing.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the tile of release 1.2 in the top of release 1.3, whose layout is unchanged"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
