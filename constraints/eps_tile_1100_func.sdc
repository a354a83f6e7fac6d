# Sample-slice tile of the 1.1 GHz grade, functional mode (ps, fF)

# Sample clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan off
# Holds every scan flip-flop on its data input and every clock gate on its
# functional enable.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# The top drives every input from a repeater of its strips and loads every
# output with one buffer and a few microns of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Inputs come from top registers (issue, loader and reset copy):
#   clock to output at SS                        60 ps
#   buffered wire over up to 290 um             150 ps
#   5% derate on both                            10 ps
#   skew to the tile's mean clock arrival        75 ps
#   total, rounded up                           300 ps
# The earliest input, from a register beside the tile at FF, arrives no
# sooner than 30 ps.
# The DAC lanes leave through one top buffer to the dac_data ports:
#   budget of the dac_data ports                400 ps
#   buffer and wire at SS                        25 ps
#   skew to the top's mean clock arrival         75 ps
#   total                                       500 ps
# Scan ports take the same budgets, since they join neighbouring tiles.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set broadcast [get_ports {rst_n tile_index* edge_* load_* scan_in*}]
set_input_delay {*}$outside -max 300 $broadcast
set_input_delay {*}$outside -min 30 $broadcast

set lanes [get_ports {dac_lanes* scan_out*}]
set_output_delay {*}$outside -max 500 $lanes
set_output_delay {*}$outside -min 0 $lanes
