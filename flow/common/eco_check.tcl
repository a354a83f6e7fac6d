# Post-route ECO: both modes timed afresh on the saved stage and its extraction

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/eco.tcl

load_stage 5_3_eco
set_layers
eco_check_stage 5_3_eco
