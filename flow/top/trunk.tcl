# Clock trunk: a one-dimensional H-tree in the south strip from the clk pin
# to the eight tile clock pins and the central region's tap

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl

load_stage 3_place
read_constraints $::env(SDC_FILE)
set_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
  expr {$value / double($::dbu)}
}

proc centre {box} {
  list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# A buffer on the nearest site of a strip row, its output on a net of the
# same stem. Instance and net take different names, since a name shared by
# both confuses readers of the parasitics.
proc trunk_buffer {stem master x row input} {
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] clkbuf_$stem]
  set x_site [expr {$origin + round(($x * $::dbu - $origin) / $site - 0.5 * [[$inst getMaster] getWidth] / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x_site [lindex [$row getOrigin] 1]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block clknet_$stem]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc output_of {inst} {
  [$inst findITerm Y] getNet
}

proc input_place {inst} {
  centre [[$inst findITerm A] getBBox]
}

# Pin and tiles
set clock_net [[$block findBTerm clk] getNet]
set root_x [lindex [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] 0]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eps_tile"} {
    lappend tiles [list [lindex [centre [[$inst findITerm clk] getBBox]] 0] $inst]
  }
}
set tiles [lsort -real -index 0 $tiles]

# Strip rows
# The trunk runs in one row of the south strip, and the central tap stands
# in the strip's top row, under the central region.
set strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= [[[lindex $tiles 0 1] getBBox] yMin]} {
    dict set strip_rows [[$row getBBox] yMin] $row
  }
}
set strip_rows [lmap y [lsort -integer [dict keys $strip_rows]] {dict get $strip_rows $y}]
set trunk_row [lindex $strip_rows $::env(TRUNK_ROW)]
set tap_row [lindex $strip_rows end]

# Sinks off the pin net
# Tiles go to the last level of the trunk, everything else to the central
# tap, where the tree builder takes over.
set central_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "eps_tile"} {
    lappend central_sinks $iterm
  }
  $iterm disconnect
}

# Root over the pin, then one buffer at the middle of each half and of each
# pair of tiles
set root [trunk_buffer trunk $::env(TRUNK_ROOT_BUFFER) $root_x $trunk_row $clock_net]
set parent [dict create $root {}]
set level [list $root $tiles]
set depth 0
while {[llength [lindex $level 1]] > 2} {
  incr depth
  set next {}
  set index 0
  foreach {driver group} $level {
    set half [expr {[llength $group] / 2}]
    foreach part [list [lrange $group 0 $half-1] [lrange $group $half end]] {
      set x [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
      set buffer [trunk_buffer trunk_${depth}_$index $::env(TRUNK_BUFFER) $x $trunk_row [output_of $driver]]
      dict set parent $buffer $driver
      lappend next $buffer $part
      incr index
    }
  }
  set level $next
}
foreach {driver group} $level {
  foreach tile $group {
    [[lindex $tile 1] findITerm clk] connect [output_of $driver]
    dict set tile_driver [lindex $tile 1] $driver
  }
}

# Wire length from the root's output to a pin through the buffers above it
proc trunk_length {driver pin_place} {
  set length [distance [centre [[$driver findITerm Y] getBBox]] $pin_place]
  while {[dict get $::parent $driver] ne {}} {
    set upper [dict get $::parent $driver]
    set length [expr {$length + [distance [centre [[$upper findITerm Y] getBBox]] [input_place $driver]]}]
    set driver $upper
  }
  return $length
}

set tile_length [trunk_length [lindex $level 0] [centre [[[lindex $tiles 0 1] findITerm clk] getBBox]]]

# Central branch
# The tap stands over the pin, so the branch runs out west along the strip
# and back, through as many buffers as a tile's path, for the same wire
# length. Its first buffer stands beside the root, so that the root's two
# arms stay alike, the second at the turn and any others on the way back.
set tap_y [micron [[$tap_row getBBox] yMin]]
set trunk_y [micron [[$trunk_row getBBox] yMin]]
set beside [expr {$root_x + [micron [[$root getMaster] getWidth]]}]
set fold [expr {($tile_length - ($beside - $root_x) - abs($tap_y - $trunk_y)) / 2.0}]
set driver $root
for {set stage 1} {$stage <= $depth} {incr stage} {
  if {$stage == 1} {
    set x $beside
  } else {
    set x [expr {$root_x - $fold + $fold * ($stage - 2) / double($depth - 1)}]
  }
  set buffer [trunk_buffer trunk_centre_$stage $::env(TRUNK_BUFFER) $x $trunk_row [output_of $driver]]
  dict set parent $buffer $driver
  set driver $buffer
}
set tap [trunk_buffer tap $::env(TRUNK_BUFFER) $root_x $tap_row [output_of $driver]]
foreach iterm $central_sinks {
  $iterm connect [output_of $tap]
}

# Legal sites
# The DAC port buffers share the strip, so the trunk's buffers are
# legalized with them and then fixed.
detailed_placement
foreach buffer [dict keys $parent] {
  $buffer setPlacementStatus FIRM
}
$tap setPlacementStatus FIRM

# Non-default rule on the trunk's long wires
# Double width halves the resistance of the 60 to 140 um runs between the
# trunk's buffers, and double spacing keeps neighbours off them.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach buffer [dict keys $parent] {
  assign_ndr -ndr clock_trunk -net [[output_of $buffer] getName]
}

# Lengths after legalization
set report [open $results/reports/4_1_trunk.txt w]
foreach buffer [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat [dict keys $parent] $tap]] {
  lassign [centre [$buffer getBBox]] x y
  set line [format "buffer %-24s %-22s %8.3f %6.3f" [$buffer getName] [[$buffer getMaster] getName] $x $y]
  puts $report $line
  puts $line
}
foreach tile $tiles {
  set inst [lindex $tile 1]
  set pin [[$inst findITerm clk] getBBox]
  set length [trunk_length [dict get $tile_driver $inst] [centre $pin]]
  set line [format "length %-24s %8.3f um" [$inst getName] $length]
  puts $report $line
  puts $line
}
set line [format "length %-24s %8.3f um" central_tap [trunk_length $driver [input_place $tap]]]
puts $report $line
puts $line
close $report

# The trunk stays as built through every later step
foreach buffer [dict keys $parent] {
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[output_of $buffer] getName]]
}
set_dont_touch [get_cells [$tap getName]]

global_connect
check_placement -verbose
check_supplies {VDD VSS}
save_stage 4_1_trunk
