# The tile's functional constraints with the setup uncertainty raised from 30
# to 200 ps, a miss that sizing cannot repair, so the ECO stage must stop
source constraints/eps_tile_func.sdc
set_clock_uncertainty -setup 200 [get_clocks clk]
