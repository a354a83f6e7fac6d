# Post-route ECO of the grade's top
#
# The stage of release 1.x (flow/top/eco.tcl), with one change: hold counts
# as missed below ECO_HOLD_FLOOR (ps) instead of below 0. On the grade's
# first routed top the flow's extraction read hold at FF at +1.0 ps while
# the sign-off read -0.2 ps on the same path (input port desc_data[97] to
# u_desc_fifo.desc_q[97], through the port's input budget), so a repair that
# waits for a miss in the flow's reading leaves the sign-off's. Endpoints
# under the floor are padded to the ECO's hold margin.

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/eco.tcl
source $flow/top/figures.tcl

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
eco_repair_stage 5_2_route 5_3_eco
