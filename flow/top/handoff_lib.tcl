# Timing model of the top for one corner, on the hand-off's parasitics

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

load_stage final
set corner [lindex $corners 0]

# The model is written from the hand-off's functional constraints without
# their driving cells, which write_timing_model would count into every arc.
set channel [open $::env(HANDOFF_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $channel] {}]
close $channel
set sdc $results/handoff_model_$corner.sdc
set channel [open $sdc w]
puts $channel $constraints
close $channel

# The parasitics are read again after the constraints, so that the output
# loads are timed on them.
set_layers
read_spef -corner $corner $::env(HANDOFF_SPEF)
read_constraints $sdc
read_spef -corner $corner $::env(HANDOFF_SPEF)
file delete $sdc

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)
