# Post-route ECO: repair of what misses on the extracted routes, in both modes

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/eco.tcl
source $flow/tile/parasitics.tcl

load_stage 5_2_route
set_layers
eco_repair_stage 5_2_route 5_3_eco
