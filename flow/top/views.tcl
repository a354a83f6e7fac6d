# Timing models of the top, one a corner

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

load_stage final
set corner [lindex $corners 0]
set views $results/views
file mkdir $views

# The model is written from the constraints without their driving cells,
# which write_timing_model would count into every arc.
set channel [open $::env(SDC_FILE)]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $channel] {}]
close $channel
set channel [open $views/$design.sdc w]
puts $channel $constraints
close $channel

# Timing on the final extraction
# The parasitics are read before the constraints, so that the port budgets
# count from the register nearest the extracted mean, as in the final stage.
set_layers
read_spef -corner $corner $results/final.spef
set ::clock_tree_built 1
read_constraints $views/$design.sdc

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
