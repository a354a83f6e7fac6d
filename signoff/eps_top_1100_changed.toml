# The grade's top with mutants drawn only in the modules that the grade
# changes against release 1.1 (eps_reg_bank, eps_ring_node, eps_top);
# every other module of the top's RTL is simulated as written. The tile's
# modules, eps_phase among them, are drawn in eps_tile_1100's own run.
include = "signoff/eps_top_1100.toml"

[[mutants.keep]]
module = "eps_clock_gate"
reason = "unchanged from release 1.1"

[[mutants.keep]]
module = "eps_desc_fifo"
reason = "unchanged from release 1.1"

[[mutants.keep]]
module = "eps_sequencer"
reason = "unchanged from release 1.1"

[[mutants.keep]]
module = "eps_shape_loader"
reason = "unchanged from release 1.1"

[[mutants.keep]]
module = "eps_shape_table"
reason = "unchanged from release 1.1"

[[mutants.keep]]
module = "eps_sync"
reason = "unchanged from release 1.1"

[[mutants.keep]]
module = "eps_tile"
reason = "unchanged from release 1.1"
