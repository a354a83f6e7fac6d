# Power recovery: both modes timed afresh on the saved stage

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/eco.tcl
source $flow/tile12/boundary.tcl

load_stage $::env(RECOVER_TO)
read_slow_flavour
set_layers
eco_check_stage $::env(RECOVER_TO)
