# Release 2.2: the grade's top in two rows of four tiles, on release 2.1's
# patched sources and release 2.0's tile as built
include = "signoff/eps_top_1100_2x4.limits.toml"
design = "eco/dropped_change/design.json"

[files]
synth = "build/eps_top_1100_2x4/synth.v"
def = "build/eps_top_1100_2x4/final.def"
gds = "build/eps_top_1100_2x4/final.gds"

# Power over the testbench's sustained window, at the grade's period, as the
# tile's own run takes it
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Supply feed points: along each M9 strap under a bump pad, every 4 um, as
# the grid's stage finds them (pads 16 um wide at a 50 um pitch, VDD and VSS
# alternating, five by four on this die). The outer pad rows lie 0.16 um
# inside the die, so their points stop where the straps end.
sources.VDD = [
  # pad at 28.088, 8.160
  ["M9", 31.975, 2.160], ["M9", 31.975, 6.160], ["M9", 31.975, 10.160], ["M9", 31.975, 14.160],
  ["M9", 25.725, 2.160], ["M9", 25.725, 6.160], ["M9", 25.725, 10.160], ["M9", 25.725, 14.160],
  # pad at 128.088, 8.160
  ["M9", 131.975, 2.160], ["M9", 131.975, 6.160], ["M9", 131.975, 10.160], ["M9", 131.975, 14.160],
  ["M9", 125.725, 2.160], ["M9", 125.725, 6.160], ["M9", 125.725, 10.160], ["M9", 125.725, 14.160],
  # pad at 228.088, 8.160
  ["M9", 231.975, 2.160], ["M9", 231.975, 6.160], ["M9", 231.975, 10.160], ["M9", 231.975, 14.160],
  ["M9", 225.725, 2.160], ["M9", 225.725, 6.160], ["M9", 225.725, 10.160], ["M9", 225.725, 14.160],
  # pad at 78.088, 58.160
  ["M9", 81.975, 52.160], ["M9", 81.975, 56.160], ["M9", 81.975, 60.160], ["M9", 81.975, 64.160],
  ["M9", 75.725, 52.160], ["M9", 75.725, 56.160], ["M9", 75.725, 60.160], ["M9", 75.725, 64.160],
  # pad at 178.088, 58.160
  ["M9", 181.975, 52.160], ["M9", 181.975, 56.160], ["M9", 181.975, 60.160], ["M9", 181.975, 64.160],
  ["M9", 175.725, 52.160], ["M9", 175.725, 56.160], ["M9", 175.725, 60.160], ["M9", 175.725, 64.160],
  # pad at 28.088, 108.160
  ["M9", 31.975, 102.160], ["M9", 31.975, 106.160], ["M9", 31.975, 110.160], ["M9", 31.975, 114.160],
  ["M9", 25.725, 102.160], ["M9", 25.725, 106.160], ["M9", 25.725, 110.160], ["M9", 25.725, 114.160],
  # pad at 128.088, 108.160
  ["M9", 131.975, 102.160], ["M9", 131.975, 106.160], ["M9", 131.975, 110.160], ["M9", 131.975, 114.160],
  ["M9", 125.725, 102.160], ["M9", 125.725, 106.160], ["M9", 125.725, 110.160], ["M9", 125.725, 114.160],
  # pad at 228.088, 108.160
  ["M9", 231.975, 102.160], ["M9", 231.975, 106.160], ["M9", 231.975, 110.160], ["M9", 231.975, 114.160],
  ["M9", 225.725, 102.160], ["M9", 225.725, 106.160], ["M9", 225.725, 110.160], ["M9", 225.725, 114.160],
  # pad at 78.088, 158.160
  ["M9", 81.975, 152.160], ["M9", 81.975, 156.160], ["M9", 81.975, 160.160], ["M9", 81.975, 164.160],
  ["M9", 75.725, 152.160], ["M9", 75.725, 156.160], ["M9", 75.725, 160.160], ["M9", 75.725, 164.160],
  # pad at 178.088, 158.160
  ["M9", 181.975, 152.160], ["M9", 181.975, 156.160], ["M9", 181.975, 160.160], ["M9", 181.975, 164.160],
  ["M9", 175.725, 152.160], ["M9", 175.725, 156.160], ["M9", 175.725, 160.160], ["M9", 175.725, 164.160],
]
sources.VSS = [
  # pad at 78.088, 8.160
  ["M9", 85.100, 6.160], ["M9", 85.100, 10.160], ["M9", 85.100, 14.160],
  ["M9", 78.850, 6.160], ["M9", 78.850, 10.160], ["M9", 78.850, 14.160],
  ["M9", 72.600, 6.160], ["M9", 72.600, 10.160], ["M9", 72.600, 14.160],
  # pad at 178.088, 8.160
  ["M9", 185.100, 6.160], ["M9", 185.100, 10.160], ["M9", 185.100, 14.160],
  ["M9", 178.850, 6.160], ["M9", 178.850, 10.160], ["M9", 178.850, 14.160],
  ["M9", 172.600, 6.160], ["M9", 172.600, 10.160], ["M9", 172.600, 14.160],
  # pad at 28.088, 58.160
  ["M9", 35.100, 52.160], ["M9", 35.100, 56.160], ["M9", 35.100, 60.160], ["M9", 35.100, 64.160],
  ["M9", 28.850, 52.160], ["M9", 28.850, 56.160], ["M9", 28.850, 60.160], ["M9", 28.850, 64.160],
  ["M9", 22.600, 52.160], ["M9", 22.600, 56.160], ["M9", 22.600, 60.160], ["M9", 22.600, 64.160],
  # pad at 128.088, 58.160
  ["M9", 135.100, 52.160], ["M9", 135.100, 56.160], ["M9", 135.100, 60.160], ["M9", 135.100, 64.160],
  ["M9", 128.850, 52.160], ["M9", 128.850, 56.160], ["M9", 128.850, 60.160], ["M9", 128.850, 64.160],
  ["M9", 122.600, 52.160], ["M9", 122.600, 56.160], ["M9", 122.600, 60.160], ["M9", 122.600, 64.160],
  # pad at 228.088, 58.160
  ["M9", 235.100, 52.160], ["M9", 235.100, 56.160], ["M9", 235.100, 60.160], ["M9", 235.100, 64.160],
  ["M9", 228.850, 52.160], ["M9", 228.850, 56.160], ["M9", 228.850, 60.160], ["M9", 228.850, 64.160],
  ["M9", 222.600, 52.160], ["M9", 222.600, 56.160], ["M9", 222.600, 60.160], ["M9", 222.600, 64.160],
  # pad at 78.088, 108.160
  ["M9", 85.100, 102.160], ["M9", 85.100, 106.160], ["M9", 85.100, 110.160], ["M9", 85.100, 114.160],
  ["M9", 78.850, 102.160], ["M9", 78.850, 106.160], ["M9", 78.850, 110.160], ["M9", 78.850, 114.160],
  ["M9", 72.600, 102.160], ["M9", 72.600, 106.160], ["M9", 72.600, 110.160], ["M9", 72.600, 114.160],
  # pad at 178.088, 108.160
  ["M9", 185.100, 102.160], ["M9", 185.100, 106.160], ["M9", 185.100, 110.160], ["M9", 185.100, 114.160],
  ["M9", 178.850, 102.160], ["M9", 178.850, 106.160], ["M9", 178.850, 110.160], ["M9", 178.850, 114.160],
  ["M9", 172.600, 102.160], ["M9", 172.600, 106.160], ["M9", 172.600, 110.160], ["M9", 172.600, 114.160],
  # pad at 28.088, 158.160
  ["M9", 35.100, 152.160], ["M9", 35.100, 156.160], ["M9", 35.100, 160.160],
  ["M9", 28.850, 152.160], ["M9", 28.850, 156.160], ["M9", 28.850, 160.160],
  ["M9", 22.600, 152.160], ["M9", 22.600, 156.160], ["M9", 22.600, 160.160],
  # pad at 128.088, 158.160
  ["M9", 135.100, 152.160], ["M9", 135.100, 156.160], ["M9", 135.100, 160.160],
  ["M9", 128.850, 152.160], ["M9", 128.850, 156.160], ["M9", 128.850, 160.160],
  ["M9", 122.600, 152.160], ["M9", 122.600, 156.160], ["M9", 122.600, 160.160],
  # pad at 228.088, 158.160
  ["M9", 235.100, 152.160], ["M9", 235.100, 156.160], ["M9", 235.100, 160.160],
  ["M9", 228.850, 152.160], ["M9", 228.850, 156.160], ["M9", 228.850, 160.160],
  ["M9", 222.600, 152.160], ["M9", 222.600, 156.160], ["M9", 222.600, 160.160],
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
