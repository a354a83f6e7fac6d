# Release 2.1: the grade's top with the dropped shape change fixed by a
# metal-only ECO of its routed database
include = "signoff/eps_top_1100.limits.toml"
design = "eco/dropped_change/design.json"

[files]
synth = "build/drop_eco/synth.v"
def = "build/drop_eco/final.def"
gds = "build/drop_eco/final.gds"

# Power over the testbench's sustained window, at the grade's period, as the
# tile's own run takes it
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Supply feed points: along each M9 strap under a bump pad, every 4 um, as
# the grid's stage finds them (pads 16 um wide at a 50 um pitch, VDD and VSS
# alternating)
sources.VDD = [
  # pad at 30.744, 17.120
  ["M9", 34.632, 11.120], ["M9", 34.632, 15.120], ["M9", 34.632, 19.120], ["M9", 34.632, 23.120],
  ["M9", 28.382, 11.120], ["M9", 28.382, 15.120], ["M9", 28.382, 19.120], ["M9", 28.382, 23.120],
  # pad at 130.744, 17.120
  ["M9", 134.632, 11.120], ["M9", 134.632, 15.120], ["M9", 134.632, 19.120], ["M9", 134.632, 23.120],
  ["M9", 128.382, 11.120], ["M9", 128.382, 15.120], ["M9", 128.382, 19.120], ["M9", 128.382, 23.120],
  # pad at 230.744, 17.120
  ["M9", 234.632, 11.120], ["M9", 234.632, 15.120], ["M9", 234.632, 19.120], ["M9", 234.632, 23.120],
  ["M9", 228.382, 11.120], ["M9", 228.382, 15.120], ["M9", 228.382, 19.120], ["M9", 228.382, 23.120],
  # pad at 330.744, 17.120
  ["M9", 334.632, 11.120], ["M9", 334.632, 15.120], ["M9", 334.632, 19.120], ["M9", 334.632, 23.120],
  ["M9", 328.382, 11.120], ["M9", 328.382, 15.120], ["M9", 328.382, 19.120], ["M9", 328.382, 23.120],
  # pad at 430.744, 17.120
  ["M9", 434.632, 11.120], ["M9", 434.632, 15.120], ["M9", 434.632, 19.120], ["M9", 434.632, 23.120],
  ["M9", 428.382, 11.120], ["M9", 428.382, 15.120], ["M9", 428.382, 19.120], ["M9", 428.382, 23.120],
  # pad at 80.744, 67.120
  ["M9", 84.632, 61.120], ["M9", 84.632, 65.120], ["M9", 84.632, 69.120], ["M9", 84.632, 73.120],
  ["M9", 78.382, 61.120], ["M9", 78.382, 65.120], ["M9", 78.382, 69.120], ["M9", 78.382, 73.120],
  # pad at 180.744, 67.120
  ["M9", 184.632, 61.120], ["M9", 184.632, 65.120], ["M9", 184.632, 69.120], ["M9", 184.632, 73.120],
  ["M9", 178.382, 61.120], ["M9", 178.382, 65.120], ["M9", 178.382, 69.120], ["M9", 178.382, 73.120],
  # pad at 280.744, 67.120
  ["M9", 284.632, 61.120], ["M9", 284.632, 65.120], ["M9", 284.632, 69.120], ["M9", 284.632, 73.120],
  ["M9", 278.382, 61.120], ["M9", 278.382, 65.120], ["M9", 278.382, 69.120], ["M9", 278.382, 73.120],
  # pad at 380.744, 67.120
  ["M9", 384.632, 61.120], ["M9", 384.632, 65.120], ["M9", 384.632, 69.120], ["M9", 384.632, 73.120],
  ["M9", 378.382, 61.120], ["M9", 378.382, 65.120], ["M9", 378.382, 69.120], ["M9", 378.382, 73.120],
  # pad at 480.744, 67.120
  ["M9", 484.632, 61.120], ["M9", 484.632, 65.120], ["M9", 484.632, 69.120], ["M9", 484.632, 73.120],
  ["M9", 478.382, 61.120], ["M9", 478.382, 65.120], ["M9", 478.382, 69.120], ["M9", 478.382, 73.120],
]
sources.VSS = [
  # pad at 80.744, 17.120
  ["M9", 87.757, 11.120], ["M9", 87.757, 15.120], ["M9", 87.757, 19.120], ["M9", 87.757, 23.120],
  ["M9", 81.507, 11.120], ["M9", 81.507, 15.120], ["M9", 81.507, 19.120], ["M9", 81.507, 23.120],
  ["M9", 75.257, 11.120], ["M9", 75.257, 15.120], ["M9", 75.257, 19.120], ["M9", 75.257, 23.120],
  # pad at 180.744, 17.120
  ["M9", 187.757, 11.120], ["M9", 187.757, 15.120], ["M9", 187.757, 19.120], ["M9", 187.757, 23.120],
  ["M9", 181.507, 11.120], ["M9", 181.507, 15.120], ["M9", 181.507, 19.120], ["M9", 181.507, 23.120],
  ["M9", 175.257, 11.120], ["M9", 175.257, 15.120], ["M9", 175.257, 19.120], ["M9", 175.257, 23.120],
  # pad at 280.744, 17.120
  ["M9", 287.757, 11.120], ["M9", 287.757, 15.120], ["M9", 287.757, 19.120], ["M9", 287.757, 23.120],
  ["M9", 281.507, 11.120], ["M9", 281.507, 15.120], ["M9", 281.507, 19.120], ["M9", 281.507, 23.120],
  ["M9", 275.257, 11.120], ["M9", 275.257, 15.120], ["M9", 275.257, 19.120], ["M9", 275.257, 23.120],
  # pad at 380.744, 17.120
  ["M9", 387.757, 11.120], ["M9", 387.757, 15.120], ["M9", 387.757, 19.120], ["M9", 387.757, 23.120],
  ["M9", 381.507, 11.120], ["M9", 381.507, 15.120], ["M9", 381.507, 19.120], ["M9", 381.507, 23.120],
  ["M9", 375.257, 11.120], ["M9", 375.257, 15.120], ["M9", 375.257, 19.120], ["M9", 375.257, 23.120],
  # pad at 480.744, 17.120
  ["M9", 487.757, 11.120], ["M9", 487.757, 15.120], ["M9", 487.757, 19.120], ["M9", 487.757, 23.120],
  ["M9", 481.507, 11.120], ["M9", 481.507, 15.120], ["M9", 481.507, 19.120], ["M9", 481.507, 23.120],
  ["M9", 475.257, 11.120], ["M9", 475.257, 15.120], ["M9", 475.257, 19.120], ["M9", 475.257, 23.120],
  # pad at 30.744, 67.120
  ["M9", 37.757, 61.120], ["M9", 37.757, 65.120], ["M9", 37.757, 69.120], ["M9", 37.757, 73.120],
  ["M9", 31.507, 61.120], ["M9", 31.507, 65.120], ["M9", 31.507, 69.120], ["M9", 31.507, 73.120],
  ["M9", 25.257, 61.120], ["M9", 25.257, 65.120], ["M9", 25.257, 69.120], ["M9", 25.257, 73.120],
  # pad at 130.744, 67.120
  ["M9", 137.757, 61.120], ["M9", 137.757, 65.120], ["M9", 137.757, 69.120], ["M9", 137.757, 73.120],
  ["M9", 131.507, 61.120], ["M9", 131.507, 65.120], ["M9", 131.507, 69.120], ["M9", 131.507, 73.120],
  ["M9", 125.257, 61.120], ["M9", 125.257, 65.120], ["M9", 125.257, 69.120], ["M9", 125.257, 73.120],
  # pad at 230.744, 67.120
  ["M9", 237.757, 61.120], ["M9", 237.757, 65.120], ["M9", 237.757, 69.120], ["M9", 237.757, 73.120],
  ["M9", 231.507, 61.120], ["M9", 231.507, 65.120], ["M9", 231.507, 69.120], ["M9", 231.507, 73.120],
  ["M9", 225.257, 61.120], ["M9", 225.257, 65.120], ["M9", 225.257, 69.120], ["M9", 225.257, 73.120],
  # pad at 330.744, 67.120
  ["M9", 337.757, 61.120], ["M9", 337.757, 65.120], ["M9", 337.757, 69.120], ["M9", 337.757, 73.120],
  ["M9", 331.507, 61.120], ["M9", 331.507, 65.120], ["M9", 331.507, 69.120], ["M9", 331.507, 73.120],
  ["M9", 325.257, 61.120], ["M9", 325.257, 65.120], ["M9", 325.257, 69.120], ["M9", 325.257, 73.120],
  # pad at 430.744, 67.120
  ["M9", 437.757, 61.120], ["M9", 437.757, 65.120], ["M9", 437.757, 69.120], ["M9", 437.757, 73.120],
  ["M9", 431.507, 61.120], ["M9", 431.507, 65.120], ["M9", 431.507, 69.120], ["M9", 431.507, 73.120],
  ["M9", 425.257, 61.120], ["M9", 425.257, 65.120], ["M9", 425.257, 69.120], ["M9", 425.257, 73.120],
]

[[mode]]
name = "func"
sdc = ["constraints/eps_top_1100_func.sdc"]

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
lef = "build/eps_tile_1100/views/eps_tile.lef"
gds = "build/eps_tile_1100/final.gds"
lib = { slow = "build/eps_tile_1100/views/eps_tile_SS.lib", fast = "build/eps_tile_1100/views/eps_tile_FF.lib", typical = "build/eps_tile_1100/views/eps_tile_TT.lib" }
report = "build/signoff/eps_tile_1100/report.json"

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
reason = "four-phase request of the ring side, held until acknowledged and kept through a ring reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bank.acknowledge"]
reason = "four-phase answer of the sample side to every request, held until the request falls and kept through a sample reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bank.in_reset"]
reason = "registered sample reset, which the ring side reads only to start clearing a request while both resets overlap"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.clear_request"]
reason = "ring reset together with the synchronized sample reset, asking the sample side to let a started request be cleared"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bank.clear_grant"]
reason = "follows clear_request; the sample side refuses every access while it is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write"]
reason = "held while the request is high; the sample side copies them after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bank.response_data", "u_reg_bank.response_address_error", "u_reg_bank.response_refused"]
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

# Metal-only ECO against the final routed top of release 2.0
# The change moves pins of start cells and of spare cells between nets and
# routes those nets on M1 to M5. Every cell, fill included, stays as it is,
# and the masks above M5 are held.
[frozen]
start = "build/eps_top_1100/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 2.1 is a metal-only change of release 2.0's top, routed below M6"

# Goals of the ECO (specification, section Release 2.1: dropped shape
# changes): no cell added, removed, moved or resized, and only the nets
# whose pins changed routed again (26 in the connection stage's list).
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
max = 30
