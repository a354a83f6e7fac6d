# Post-route ECO of the grade's top
#
# The stage of release 1.x (flow/top/eco.tcl), timed and repaired on
# OpenROAD's extraction (flow/grade/extraction.tcl says why), and with hold
# counted as missed below ECO_HOLD_FLOOR (ps) instead of below 0. The floor
# covers what remains between the flow's timing and the sign-off's on the
# same extraction. Endpoints under the floor are padded to the ECO's hold
# margin.

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/eco.tcl
source $flow/top/figures.tcl
source $flow/grade/extraction.tcl

# Hold figures lowered by the floor, so that the released procedures see a
# miss wherever hold is under it
proc eco_hold_below_floor {figures} {
  set floor [expr {$::env(ECO_HOLD_FLOOR) / 1000.0}]
  dict for {name value} $figures {
    if {[string match "* hold" $name]} {
      dict set figures $name [expr {$value - $floor}]
    }
  }
  return $figures
}

rename eco_misses eco_misses_released
proc eco_misses {figures} {
  eco_misses_released [eco_hold_below_floor $figures]
}

rename eco_repair eco_repair_released
proc eco_repair {figures} {
  eco_repair_released [eco_hold_below_floor $figures]
}

load_stage 5_2_route
set_layers
extract_def 5_2_route 5_2_route_openroad
eco_repair_stage 5_2_route_openroad 5_3_eco
