# Edge pulse synthesizer top level of the 1.1 GHz grade, functional mode (ps, fF)

# Sample clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan off
# Holds every scan flip-flop on its data input and every clock gate on its
# functional enable.
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set sample [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Descriptor link and sample-domain reset
set link_inputs [get_ports {rst_n desc_valid desc_data*}]
set_input_delay {*}$sample -max 500 $link_inputs
set_input_delay {*}$sample -min 0 $link_inputs
set_output_delay {*}$sample -max 500 [get_ports desc_ready]
set_output_delay {*}$sample -min 0 [get_ports desc_ready]

# DAC bus
set_output_delay {*}$sample -max 400 [get_ports dac_data*]
set_output_delay {*}$sample -min 0 [get_ports dac_data*]

# Register ring
set ring_inputs [get_ports {ring_rst_n ring_in_data* ring_in_frame}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan chains 0 to 3 run through the tiles on clk, chain 4 on ring_clk
set sample_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$sample -max 500 $sample_scan
set_input_delay {*}$sample -min 0 $sample_scan
set sample_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$sample -max 500 $sample_scan
set_output_delay {*}$sample -min 0 $sample_scan
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# Crossings between the ring and the sample domain
# Requests go to the sample side through a two-flop synchronizer, which then
# copies the held address and data. One sample period bounds both the
# synchronizer's first stage and the held words, so the words are settled
# before the synchronized request can use them.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The two clocks are asynchronous, so no edge of ring_clk has a hold
# relation to clk. The bound above keeps the crossing timed.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Acknowledges, read data and the sample-domain reset state go back to the
# ring side through two-flop synchronizers and held registers. One sample
# period is far inside a ring period and keeps these wires short.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Asynchronous clocks have no hold relation. The bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
