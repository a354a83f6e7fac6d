# Timing-driven global placement

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

load_stage 2_3_scan_swap
read_constraints $::env(SDC_FILE)
set_layers

global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage 3_1_place_gp
