# Sample-slice tile, scan shift (ps, fF)

# Sample clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan on
# Holds every scan flip-flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every port takes the top's shift budget of 4 ns. A shift path between
# tiles is one flip-flop and a short wire, far inside the 10 ns period.
# Inputs come from the same top registers as in functional mode, and scan
# inputs from the last flip-flop of the previous tile, so none arrives
# earlier than 30 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {rst_n tile_index* edge_* load_* scan_in*}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 30 $inputs

set outputs [get_ports {dac_lanes* scan_out*}]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
