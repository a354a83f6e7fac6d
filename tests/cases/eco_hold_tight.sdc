# The tile's functional constraints with the hold uncertainty raised from 8 to
# 20 ps, which plants hold misses for the ECO stage to find and repair
source constraints/eps_tile_func.sdc
set_clock_uncertainty -hold 20 [get_clocks clk]
