# Top pins: descriptor link, ring and scan north of the central region, DAC bus and clock south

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

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Spread ports evenly along the north edge between two x positions
proc place_north_row {ports left right} {
  global layer pin_size die_top track_pitch
  set count [llength $ports]
  set step [expr {($right - $left) / double($count)}]
  if {$step < 3 * $track_pitch} {
    error "[llength $ports] north pins do not fit between $left and $right um"
  }
  set index 0
  foreach port $ports {
    set x [on_track [expr {$left + ($index + 0.5) * $step}]]
    place_pin -pin_name $port -layer $layer -location [list $x [expr {$die_top - [lindex $pin_size 1] / 2}]] \
      -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# The FIFO half that a port bit reaches first through a few cells, or none
proc fifo_fed_by {port_name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set seen {}
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
          return $inst
        }
        if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return {}
}

# Central region from the tiles either side of it
set tile_boxes [lsort -real -index 0 [lmap inst [instances_of eps_tile] {micron_box $inst}]]
set central_left [lindex $tile_boxes 3 2]
set central_right [lindex $tile_boxes 4 0]

# Descriptor link and reset over the FIFO halves
# Each bit stands over the half that stores it. Bits that reach neither, and
# the handshake and reset, go in the middle.
set fifo [lsort -real -index 1 [lmap inst [instances_of fakeregfile_128x64] {list $inst [lindex [micron_box $inst] 0]}]]
set fifo_west [lindex $fifo 0 0]
set fifo_east [lindex $fifo 1 0]
set desc_west {}
set desc_east {}
set desc_free {}
foreach port [bus_bits desc_data 128] {
  set half [fifo_fed_by $port]
  if {$half eq $fifo_west} {
    lappend desc_west $port
  } elseif {$half eq $fifo_east} {
    lappend desc_east $port
  } else {
    lappend desc_free $port
  }
}
puts "pins: [llength $desc_west] descriptor bits over the west FIFO half,\
  [llength $desc_east] over the east half, [llength $desc_free] unstored"
set fifo_left [lindex [micron_box $fifo_west] 0]
set fifo_right [lindex [micron_box $fifo_east] 2]
place_north_row [concat $desc_west $desc_free {desc_valid desc_ready rst_n} $desc_east] $fifo_left $fifo_right

# Scan and ring over the sequencer and the coefficient table
set scan_ports [concat scan_en [bus_bits scan_in 5] [bus_bits scan_out 5]]
set ring_ports [concat ring_clk ring_rst_n ring_in_frame [bus_bits ring_in_data 8] [bus_bits ring_out_data 8] ring_out_frame]
place_north_row [concat $scan_ports $ring_ports] [expr {$fifo_right + 1.0}] [expr {$central_right - 1.0}]

# DAC bus: each bit straight below the tile pin that drives it
foreach bterm [$block getBTerms] {
  if {![regexp {^dac_data\[\d+\]$} [$bterm getName]]} {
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
  set box [$source getBBox]
  set x [on_track [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x [expr {[lindex $pin_size 1] / 2}]] \
    -pin_size $pin_size -force_to_die_boundary
}

# Sample clock at the middle of the south edge
place_pin -pin_name clk -layer $layer -location [list [on_track [expr {$die_width / 2.0}]] [expr {[lindex $pin_size 1] / 2}]] \
  -pin_size $pin_size -force_to_die_boundary

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] eq "SIGNAL"} {
    error "port [$bterm getName] has no place"
  }
}

save_stage 2_2_pins
