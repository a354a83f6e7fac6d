# Post-route ECO of the grade's tile
#
# The stage of release 1.x (flow/tile/eco.tcl), timed and repaired on
# OpenROAD's extraction (flow/grade/extraction.tcl says why).

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/eco.tcl
source $flow/tile/parasitics.tcl
source $flow/grade/extraction.tcl

load_stage 5_2_route
set_layers
extract_def 5_2_route 5_2_route_openroad
eco_repair_stage 5_2_route_openroad 5_3_eco
