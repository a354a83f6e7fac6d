# Abstract views of the tile for the top: LEF and one timing model a corner

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/tile/parasitics.tcl

load_stage $::env(VIEW_STAGE)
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
set_layers
read_stage_spef $::env(VIEW_STAGE)
set ::clock_tree_built 1
read_constraints $views/$design.sdc
read_stage_spef $::env(VIEW_STAGE)

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
