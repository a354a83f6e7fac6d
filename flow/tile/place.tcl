# Repair and detailed placement

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl

load_stage 3_2_place_scan
read_constraints $::env(SDC_FILE)
set_layers
estimate_parasitics -placement

# Port buffers and electrical repair
# The scan enable is held by case analysis in every mode, which keeps the
# buffering off its net. It is freed here so that its thousands of loads
# get a buffer tree.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair on ideal clocks
estimate_parasitics -placement
repair_timing -setup

detailed_placement
improve_placement
global_connect
check_placement -verbose

check_constrained
check_supplies {VDD VSS}
save_stage 3_place

# Figures
estimate_parasitics -placement
source $flow/common/report.tcl
report_figures $results/reports/3_place.txt $::env(LOOP_REGISTER)
