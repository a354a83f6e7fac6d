# Top pins in two rows of four: the descriptor link over the column, ring and scan west of it,
# each column's DAC lanes under it in lane order, and the clock under the column

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_width [expr {[$die xMax] / double($dbu)}]
set layer $::env(IO_PLACER_V)
set track_offset 0.012
set track_pitch 0.048
set pin_size {0.024 0.168}

proc on_track {x} {
  global track_offset track_pitch
  return [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
}

proc micron_box {inst} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Ports along one edge at a fixed spacing, centred on a position
proc place_edge_row {ports centre spacing y} {
  global layer pin_size
  set left [expr {$centre - [llength $ports] * $spacing / 2.0}]
  set index 0
  set placed {}
  foreach port $ports {
    set x [on_track [expr {$left + ($index + 0.5) * $spacing}]]
    if {[llength $placed] && $x - [lindex $placed end] < $spacing - 0.024} {
      set x [expr {[lindex $placed end] + $::track_pitch * ceil(($spacing - 0.024) / $::track_pitch)}]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
    lappend placed $x
    incr index
  }
  return [list [lindex $placed 0] [lindex $placed end]]
}

# Columns of tiles and the central column between the second and third
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eps_tile"} {
    lappend tiles [list {*}[micron_box $inst] $inst]
  }
}
set column_x [lsort -real -unique [lmap tile $tiles {lindex $tile 0}]]
if {[llength $column_x] != 4} {
  error "tiles stand in [llength $column_x] columns, not 4"
}
set tile_width [expr {[lindex $tiles 0 2] - [lindex $tiles 0 0]}]
set central_left [expr {[lindex $column_x 1] + $tile_width}]
set central_right [lindex $column_x 2]
set central_centre [expr {($central_left + $central_right) / 2.0}]
set north_y [expr {$die_top - [lindex $pin_size 1] / 2}]

# Descriptor link and reset over the column
# The bits in bus order, the handshake and reset in the middle, spread over
# the column's width on whole tracks and at no less than DESC_PIN_SPACING.
set desc_ports [concat [bus_bits desc_data 64] {desc_valid desc_ready rst_n} [lrange [bus_bits desc_data 128] 64 end]]
set desc_spacing [expr {max($::env(DESC_PIN_SPACING), ($central_right - $central_left - 1.0) / [llength $desc_ports])}]
set desc_spacing [expr {$track_pitch * ceil($desc_spacing / $track_pitch - 1e-9)}]
lassign [place_edge_row $desc_ports $central_centre $desc_spacing $north_y] desc_left desc_right
puts [format "pins: %d descriptor pins from %.3f to %.3f um, %.3f um apart" [llength $desc_ports] \
  $desc_left $desc_right $desc_spacing]

# Scan and ring west of the descriptor link, over the north strip beside the
# ring node's region
set scan_ports [concat scan_en [bus_bits scan_in 5] [bus_bits scan_out 5]]
set ring_ports [concat ring_clk ring_rst_n ring_in_frame [bus_bits ring_in_data 8] [bus_bits ring_out_data 8] ring_out_frame]
set west_ports [concat $scan_ports $ring_ports]
set ring_spacing $::env(RING_PIN_SPACING)
set west_centre [expr {$desc_left - 1.0 - [llength $west_ports] * $ring_spacing / 2.0}]
lassign [place_edge_row $west_ports $west_centre $ring_spacing $north_y] west_left west_right
puts [format "pins: %d scan and ring pins from %.3f to %.3f um, %.3f um apart" [llength $west_ports] \
  $west_left $west_right $ring_spacing]

# DAC bus
# Column c carries lanes 4c to 4c + 3, tile 2c's then tile 2c + 1's, spread
# in bus order over the column's width.
set dac_of_column [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^dac_data\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set source {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "eps_tile"} {
      set source $iterm
    }
  }
  if {$source eq {}} {
    error "[$bterm getName] is not driven by a tile pin"
  }
  set tile_x [lindex [micron_box [$source getInst]] 0]
  dict lappend dac_of_column [lsearch -real $column_x $tile_x] [list $bit [$bterm getName]]
}
for {set column 0} {$column < 4} {incr column} {
  set ports [lmap entry [lsort -integer -index 0 [dict get $dac_of_column $column]] {lindex $entry 1}]
  set spacing [expr {$tile_width / double([llength $ports])}]
  set centre [expr {[lindex $column_x $column] + $tile_width / 2.0}]
  lassign [place_edge_row $ports $centre $spacing [expr {[lindex $pin_size 1] / 2}]] left right
  puts [format "pins: column %d, %d DAC pins from %.3f to %.3f um" $column [llength $ports] $left $right]
}

# Sample clock at the middle of the south edge, under the column
place_pin -pin_name clk -layer $layer -location [list [on_track [expr {$die_width / 2.0}]] [expr {[lindex $pin_size 1] / 2}]] \
  -pin_size $pin_size -force_to_die_boundary

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] eq "SIGNAL"} {
    error "port [$bterm getName] has no place"
  }
}

save_stage 2_2_pins
