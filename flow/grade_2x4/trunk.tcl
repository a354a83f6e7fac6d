# Clock trunk for two rows of four tiles: up the column from the clk pin to a branch point midway
# between the south strip and the middle channel, equal runs to both, and an H along each row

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

# The row that holds a point, or the nearest row below it that spans x
proc row_at {x y} {
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[micron [$box xMin]] > $x - 2 || [micron [$box xMax]] < $x + 2 || [micron [$box yMin]] > $y} {
      continue
    }
    if {$best eq {} || [$box yMin] > [[$best getBBox] yMin]} {
      set best $row
    }
  }
  if {$best eq {}} {
    error "no row spans $x um at or below $y um"
  }
  return $best
}

# A buffer on the nearest site of a row, its output on a net of the same
# stem. Instance and net take different names, since a name shared by both
# confuses readers of the parasitics.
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
  set upper [$input getFirstDriverInst]
  dict set ::parent $inst [expr {$upper eq "NULL" ? {} : [$upper getName]}]
  return $inst
}

proc output_of {inst} {
  [$inst findITerm Y] getNet
}

proc input_place {inst} {
  centre [[$inst findITerm A] getBBox]
}

# Pin, tiles and rows of tiles
set clock_net [[$block findBTerm clk] getNet]
set root_x [lindex [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] 0]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eps_tile"} {
    lappend tiles [list {*}[centre [[$inst findITerm clk] getBBox]] $inst]
  }
}
set rows_y [lsort -real -unique [lmap tile $tiles {lindex $tile 1}]]
if {[llength $rows_y] != 2} {
  error "tile clock pins on [llength $rows_y] rows, not 2"
}
set south_tiles [lsort -real -index 0 [lsearch -all -inline -real -index 1 $tiles [lindex $rows_y 0]]]
set north_tiles [lsort -real -index 0 [lsearch -all -inline -real -index 1 $tiles [lindex $rows_y 1]]]
set south_top [micron [[[lindex $south_tiles 0 2] getBBox] yMin]]
set channel_bottom [micron [[[lindex $south_tiles 0 2] getBBox] yMax]]
set channel_top [micron [[[lindex $north_tiles 0 2] getBBox] yMin]]

# Trunk rows
# The south arm runs in row TRUNK_ROW of the south strip, the north arm in
# the middle of the middle channel.
set strip_rows {}
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[micron [$box xMin]] > $root_x || [micron [$box xMax]] < $root_x} {
    continue
  }
  if {[micron [$box yMax]] <= $south_top + 1e-6} {
    dict set strip_rows [$box yMin] $row
  } elseif {[micron [$box yMin]] >= $channel_bottom - 1e-6 && [micron [$box yMax]] <= $channel_top + 1e-6} {
    dict set channel_rows [$box yMin] $row
  }
}
set strip_rows [lmap y [lsort -integer [dict keys $strip_rows]] {dict get $strip_rows $y}]
set channel_rows [lmap y [lsort -integer [dict keys $channel_rows]] {dict get $channel_rows $y}]
if {![llength $channel_rows]} {
  error "no row of the middle channel spans the clock pin's x"
}
set south_row [lindex $strip_rows $::env(TRUNK_ROW)]
set north_row [lindex $channel_rows [expr {[llength $channel_rows] / 2}]]
set south_y [micron [[$south_row getBBox] yMin]]
set north_y [micron [[$north_row getBBox] yMin]]

# Sinks off the pin net
# Tiles go to the last level of the trunk, everything else to the column's
# tap at the branch point, where the tree builder takes over.
set central_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "eps_tile"} {
    lappend central_sinks $iterm
  }
  $iterm disconnect
}

# Root over the pin, branch point up the column
# The SRAMs stand on the column's east wall, so the branch point stands in
# the column's logic west of them, at BRANCH_X from its west edge.
set parent [dict create]
set root [trunk_buffer trunk $::env(TRUNK_ROOT_BUFFER) $root_x $south_row $clock_net]
set central_left [micron [[[lindex $south_tiles 1 2] getBBox] xMax]]
set branch_x [expr {$central_left + $::env(BRANCH_X)}]
set branch_y [expr {($south_y + $north_y) / 2.0}]
set branch [trunk_buffer branch $::env(TRUNK_BUFFER) $branch_x [row_at $branch_x $branch_y] [output_of $root]]

# Arms down to the south strip and up to the middle channel, then a buffer
# at the middle of each pair of tiles
set tile_driver [dict create]
foreach arm {south north} row [list $south_row $north_row] group [list $south_tiles $north_tiles] {
  set arm_buffer [trunk_buffer ${arm}_arm $::env(TRUNK_BUFFER) $root_x $row [output_of $branch]]
  foreach part [list [lrange $group 0 1] [lrange $group 2 3]] side {west east} {
    set x [expr {([lindex $part 0 0] + [lindex $part 1 0]) / 2.0}]
    set pair [trunk_buffer ${arm}_$side $::env(TRUNK_BUFFER) $x $row [output_of $arm_buffer]]
    foreach tile $part {
      [[lindex $tile 2] findITerm clk] connect [output_of $pair]
      dict set tile_driver [lindex $tile 2] $pair
    }
  }
}

# Column's branch
# As many buffers after the branch point as a tile's path, beside it, with
# the tap last. Its registers are brought up to the tiles' by the tree
# stage's balance buffers.
set driver $branch
for {set stage 1} {$stage < $::env(CENTRAL_STAGES)} {incr stage} {
  set driver [trunk_buffer centre_$stage $::env(TRUNK_BUFFER) $branch_x [row_at $branch_x [expr {$branch_y - 1.0 * $stage}]] \
    [output_of $driver]]
}
set tap [trunk_buffer tap $::env(TRUNK_BUFFER) $branch_x [row_at $branch_x [expr {$branch_y - 1.0 * $stage}]] [output_of $driver]]
foreach iterm $central_sinks {
  $iterm connect [output_of $tap]
}

# Legal sites
detailed_placement
foreach buffer [dict keys $parent] {
  $buffer setPlacementStatus FIRM
}

# Non-default rule on the trunk's long wires
create_ndr -name clock_trunk -width *2 -spacing *2
foreach buffer [dict keys $parent] {
  if {$buffer ne $tap} {
    assign_ndr -ndr clock_trunk -net [[output_of $buffer] getName]
  }
}

# Wire length from the root's output to a point through the buffers above it
proc trunk_length {driver place} {
  set length [distance [centre [[$driver findITerm Y] getBBox]] $place]
  while {[dict get $::parent $driver] ne {}} {
    set upper [$::block findInst [dict get $::parent $driver]]
    set length [expr {$length + [distance [centre [[$upper findITerm Y] getBBox]] [input_place $driver]]}]
    set driver $upper
  }
  return $length
}

# Lengths after legalization
set report [open $results/reports/4_1_trunk.txt w]
foreach buffer [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $parent]] {
  lassign [centre [$buffer getBBox]] x y
  set line [format "buffer %-24s %-22s %8.3f %7.3f" [$buffer getName] [[$buffer getMaster] getName] $x $y]
  puts $report $line
  puts $line
}
foreach tile [concat $south_tiles $north_tiles] {
  set inst [lindex $tile 2]
  set length [trunk_length [dict get $tile_driver $inst] [centre [[$inst findITerm clk] getBBox]]]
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
  if {$buffer ne $tap} {
    set_dont_touch [get_nets [[output_of $buffer] getName]]
  }
}

global_connect
check_placement -verbose
check_supplies {VDD VSS}
save_stage 4_1_trunk
