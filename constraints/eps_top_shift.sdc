# Edge pulse synthesizer top level, scan shift (ps, fF)

# Both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan on
# Holds every scan flip-flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every port takes 4 ns of the shift period, on the clock of its chain or
# interface.
source /opt/signoff/sdc.tcl
set sample [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set sample_inputs [get_ports {rst_n desc_valid desc_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$sample -max 4000 $sample_inputs
set_input_delay {*}$sample -min 0 $sample_inputs
set sample_outputs [get_ports {desc_ready dac_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$sample -max 4000 $sample_outputs
set_output_delay {*}$sample -min 0 $sample_outputs

set ring_inputs [get_ports {ring_rst_n ring_in_data* ring_in_frame scan_in[4]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data* ring_out_frame scan_out[4]}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Crossings between the ring and the sample domain
# The two clocks come from separate sources in shift too. Requests cross
# through a two-flop synchronizer before the held words are copied, so one
# sample period bounds both.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous clocks have no hold relation. The bound above stays.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Acknowledges, read data and the reset state cross back through two-flop
# synchronizers and held registers, bounded alike.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Asynchronous clocks have no hold relation. The bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
