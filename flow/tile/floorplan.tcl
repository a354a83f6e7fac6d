# Tile floorplan: die, rows, tracks, taps and pins

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl

load_netlist $::env(SYNTH_NETLIST)
read_constraints $::env(SDC_FILE)

# Cell area
# Each plain flip-flop counts at its scan twin's size, because the swap
# follows the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach {plain scan} $::env(SCAN_CELL_MAP) {
    set name [$master getName]
    if {[string match $plain* $name]} {
      set master [[ord::get_db] findMaster $scan[string range $name [string length $plain] end]]
    }
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Die
# The height is fixed by the top's floorplan, the width follows from the
# utilization. Die sides are multiples of the step on which the top places
# the tile, so that pins and rails stay on the top's tracks.
set margin $::env(CORE_MARGIN)
set height $::env(DIE_HEIGHT)
set step_x $::env(DIE_STEP_X)
set core_width [expr {$area / ($::env(CORE_UTILIZATION) / 100.0) / ($height - 2 * $margin)}]
set width [expr {ceil(($core_width + 2 * $margin) / $step_x) * $step_x}]
set width [format %.3f $width]
puts [format "floorplan: cell area %.1f um2, die %.3f x %.3f um" $area $width $height]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

# Tracks
source $::env(MAKE_TRACKS)

# Taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

# Pins on the north and south edges, on the vertical pin layer, clear of
# the M5 straps of the grid to come
source $flow/tile/straps.tcl
set blocked {}
for {set x [expr {$margin + $strap_offset}]} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  lappend blocked [expr {$x - $strap_width / 2 - 0.1}] [expr {$x + 1.5 * $strap_width + $strap_spacing + 0.1}]
}

set layer $::env(IO_PLACER_V)
proc place_edge_pin {name x edge} {
  foreach {low high} $::blocked {
    if {$x > $low && $x < $high} {
      set x [expr {$high + 0.05}]
    }
  }
  set y [expr {$edge eq "north" ? $::height : 0}]
  place_pin -pin_name $name -layer $::layer -location [list $x $y] -force_to_die_boundary
}

# DAC lanes, lane by lane along the south edge, bit 0 of lane 2t at the
# west end, with the clock in the middle slot of 29
set slot [expr {$width / 29.0}]
for {set bit 0} {$bit < 28} {incr bit} {
  set position [expr {$bit < 14 ? $bit : $bit + 1}]
  place_edge_pin "dac_lanes\[$bit\]" [expr {($position + 0.5) * $slot}] south
}
place_edge_pin clk [expr {$width / 2}] south

# Scan ports, chain k entering and leaving above its own quarter of the die
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set quarter [expr {$width / $chains}]
  place_edge_pin "scan_in\[$chain\]" [expr {($chain + 0.25) * $quarter}] north
  place_edge_pin "scan_out\[$chain\]" [expr {($chain + 0.75) * $quarter}] north
}

# Broadcast inputs, tile index, reset and scan enable along the north edge
set north {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![regexp {^(clk|dac_lanes|scan_in|scan_out)} $name]} {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $north -region top:*
set excluded {}
foreach {low high} $blocked {
  lappend excluded -exclude top:[format %.3f-%.3f $low $high] -exclude bottom:[format %.3f-%.3f $low $high]
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $layer -corner_avoidance $margin {*}$excluded

check_macros $::env(MACRO_ORIENTATIONS)
save_stage 2_1_floorplan
