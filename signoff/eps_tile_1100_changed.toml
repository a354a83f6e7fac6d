# The grade's tile with mutants drawn in eps_phase, the one tile module that
# the grade changes against release 1.1, and in the tile's own logic, since
# the sign-off cannot keep the top; every other module is simulated as
# written.
include = "signoff/eps_tile_1100.toml"

[[mutants.keep]]
module = "eps_lane"
reason = "unchanged from release 1.1"

[[mutants.keep]]
module = "eps_shape_bank"
reason = "unchanged from release 1.1"
