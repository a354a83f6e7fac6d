# The tile of release 1.0.1 (also that of release 1.1) measured on the
# bench's sustained window: the power baseline of release 1.2
include = "signoff/eps_tile.toml"
name = "eps_tile_baseline"

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
