# Release 1.2 tile, its power on the testbench's sustained window
include = "signoff/eps_tile_1_2_base.toml"

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# At most 90% of the 1.0.1 tile's 5.782 mW on the same window
[[goal]]
figure = "power_mw"
max = 5.2034
