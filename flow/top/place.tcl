# Repair and detailed placement

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl

load_stage 3_2_place_scan
read_constraints $::env(SDC_FILE)
set_layers
estimate_parasitics -placement

# Port buffers, tie cells and electrical repair
# The DAC buffers land in the south strip under their tiles, and every tied
# pin (the tiles' indices among them) gets a tie cell beside it. The scan enable
# is held by case analysis in every mode, which keeps buffering off its net,
# so it is freed here to get a buffer tree over its loads.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_tie_fanout -separation 1.0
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
check_macros {R0 MY}
check_supplies {VDD VSS}
save_stage 3_place

# Figures
estimate_parasitics -placement
source $flow/common/report.tcl
report_figures $results/reports/3_place.txt ""
