# The top of release 1.3 with mutants drawn only in the modules that its
# patch changes (eps_sequencer, eps_shape_loader, eps_top); every other
# module of the top's RTL is simulated as written. The synchronizers lie
# inside the kept ring node and register bank.
include = "signoff/eps_top_loader_eco.toml"

[[mutants.keep]]
module = "eps_clock_gate"
reason = "unchanged from release 1.1"

[[mutants.keep]]
module = "eps_desc_fifo"
reason = "unchanged from release 1.1"

[[mutants.keep]]
module = "eps_reg_bank"
reason = "unchanged from release 1.1"

[[mutants.keep]]
module = "eps_ring_node"
reason = "unchanged from release 1.1"

[[mutants.keep]]
module = "eps_shape_table"
reason = "unchanged from release 1.1"

[[mutants.keep]]
module = "eps_tile"
reason = "unchanged from release 1.1"
