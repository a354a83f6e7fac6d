# Top floorplan in two rows of four tiles, with the central column between the second and third columns

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl

load_netlist $::env(SYNTH_NETLIST)
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Tile order
# Each tile's index is read from the tie cells on its tile_index pins.
set tiles {}
foreach inst [instances_of eps_tile] {
  set index 0
  foreach iterm [$inst getITerms] {
    if {![regexp {^tile_index\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set driver [[$iterm getNet] getFirstDriverInst]
    if {$driver eq "NULL" || ![string match TIE* [[$driver getMaster] getName]]} {
      error "[$inst getName]: tile_index\[$bit\] is not tied"
    }
    if {[string match TIEHI* [[$driver getMaster] getName]]} {
      incr index [expr {1 << $bit}]
    }
  }
  lappend tiles [list $index $inst]
}
set tiles [lsort -integer -index 0 $tiles]
if {[lmap tile $tiles {lindex $tile 0}] ne {0 1 2 3 4 5 6 7}} {
  error "tiles with indices [lmap tile $tiles {lindex $tile 0}], not 0 to 7"
}

# Area of the central column
# As in the grade, the top's cells and SRAMs fill it to the utilization
# target over the full die height, each plain flip-flop at its scan twin's
# size.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "eps_tile"} {
    continue
  }
  foreach {plain scan} $::env(SCAN_CELL_MAP) {
    if {[string match $plain* $name]} {
      set master [$db findMaster $scan[string range $name [string length $plain] end]]
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set central_area [expr {($cell_area + $sram_area) / ($::env(CENTRAL_UTILIZATION) / 100.0)}]

# Rows of tiles
# The middle channel is the least on the row step that gives the die
# PAD_ROWS rows of bump pads, and no less than MIDDLE_CHANNEL_MIN for its
# wires.
set step_x $::env(STEP_X)
set step_y $::env(STEP_Y)
lassign [size_of eps_tile] tile_width tile_height
set south_y [snap_up $::env(SOUTH_STRIP) $step_y]
set pad_height [expr {($::env(PAD_ROWS) - 1) * $::env(BUMP_PITCH) + $::env(BUMP_SIZE)}]
set channel_for_pads [expr {$pad_height - $south_y - 2 * $tile_height - $::env(NORTH_STRIP)}]
set middle_channel [snap_up [expr {max($::env(MIDDLE_CHANNEL_MIN), $channel_for_pads)}] $step_y]
set north_y [expr {$south_y + $tile_height + $middle_channel}]
set die_height [snap_up [expr {$north_y + $tile_height + $::env(NORTH_STRIP)}] $step_y]
if {$middle_channel > $::env(CHANNEL_MAX)} {
  error "a middle channel of $middle_channel um is wider than $::env(CHANNEL_MAX) um"
}

# Columns
# Tiles step by a multiple of the site and M5 track pitches, so that every
# copy keeps its pins and rails on the top's grid. Column c holds tile 2c in
# the south row and tile 2c + 1 in the north row.
set tile_pitch [snap_up [expr {$tile_width + $::env(CHANNEL_MIN)}] $step_x]
set channel [expr {$tile_pitch - $tile_width}]
if {$channel > $::env(CHANNEL_MAX)} {
  error "channels of $channel um are wider than $::env(CHANNEL_MAX) um"
}
set end_margin [snap_up $::env(CHANNEL_MIN) $step_x]
set column_x [list $end_margin [expr {$end_margin + $tile_pitch}]]
set central_left [expr {[lindex $column_x 1] + $tile_width}]
set central_right [snap_up [expr {$central_left + $central_area / $die_height}] $step_x]
lappend column_x $central_right [expr {$central_right + $tile_pitch}]
set die_width [snap_up [expr {[lindex $column_x 3] + $tile_width + $end_margin}] $step_x]

set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(MAKE_TRACKS)

# Tiles, identical and unmirrored
foreach tile $tiles {
  lassign $tile index inst
  set x [lindex $column_x [expr {$index / 2}]]
  set y [expr {$index % 2 ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

# SRAMs on the column's east wall
# Their pins lie on their west edges, so in R0 they face the column's logic.
# From the north: the FIFO halves stacked, the coefficient table, and the
# two breakpoint tables. SRAMs in R0 are set half an M5 pitch east, so that
# their pins lie between the M5 tracks, and their bottom edges are set on the
# M4 pitch. An SRAM that would stand over the
# die's middle where the clock trunk crosses the middle channel goes below
# the channel, so that the trunk's buffer there has rows.
set halo $::env(SRAM_HALO)
set track_shift [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / 2.0 / $dbu}]
# The pins are on M4, whose tracks the SRAMs' bottom edges must keep, or the
# router finds no access to them.
set pin_step [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set macro_top [snap_down [expr {$die_height - $::env(NORTH_CLEARANCE)}] $step_y]
set stack {}
foreach name {fakeregfile_128x64 fakeram_256x64 fakeram_32x46} {
  lappend stack {*}[lmap inst [instances_of $name] {list $inst $name}]
}
set y_top $macro_top
set sram_west {}
foreach entry $stack {
  lassign $entry inst name
  lassign [size_of $name] width height
  set x [snap_down [expr {$central_right - $halo - $width}] $step_x]
  set y [snap_down [expr {$y_top - $height}] $pin_step]
  if {$x - $halo < $die_width / 2.0 && $y - $halo < $north_y && $y_top + $halo > $south_y + $tile_height} {
    set y [snap_down [expr {$south_y + $tile_height - $halo - $height}] $pin_step]
  }
  place_macro -macro_name [$inst getName] -location [list [expr {$x + $track_shift}] $y] -orientation R0 -exact
  set y_top [snap_down [expr {$y - 2 * $halo}] [expr {$step_y / 8.0}]]
  lappend sram_west [expr {$x + $track_shift}]
}
if {$y_top < $south_y} {
  error "the SRAM stack ends at $y_top um, below the south strip"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Ring node region
# The ring node's cells are held beside the FIFO halves at the north end, in
# the lane between the FIFO's wall and the coefficient table's, so that its
# forwarding pipeline stays at the north edge. The logic west of the widest
# SRAM stays free for the spare groups.
set logic_right [expr {[tcl::mathfunc::min {*}$sram_west] - $halo}]
set lane_right [expr {[lindex $sram_west 0] - $halo}]
set region_height [snap_up [expr {$::env(RING_AREA) / ($lane_right - $logic_right)}] $step_y]
set region [odb::dbRegion_create $block ring_node]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($logic_right * $dbu)}] [expr {round(($die_height - $region_height) * $dbu)}] \
  [expr {round($lane_right * $dbu)}] [expr {round($die_height * $dbu)}]

# Spare region
# The SRAMs stand on the column's east wall, so the spare groups spread over
# the logic west of them, over the core's height.
set core [$block getCoreArea]
set region_file [open $results/spare_region.txt w]
puts $region_file [format "%.3f %.3f %.3f %.3f" $central_left [expr {[$core yMin] / double($dbu)}] \
  $logic_right [expr {[$core yMax] / double($dbu)}]]
close $region_file

# Rows
# Rows are cut around the macros, and those left in the channels between
# tiles are removed, so that the channels carry wires only. The strips and
# the middle channel keep their rows for the trunk and port buffers.
cut_rows -halo_width_x $halo -halo_width_y $halo
set channels [list [list 0 [lindex $column_x 0]] \
  [list [expr {[lindex $column_x 0] + $tile_width}] [lindex $column_x 1]] \
  [list [expr {[lindex $column_x 2] + $tile_width}] [lindex $column_x 3]] \
  [list [expr {[lindex $column_x 3] + $tile_width}] $die_width]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  foreach span $channels {
    if {$left >= [lindex $span 0] - $halo - 1e-6 && $right <= [lindex $span 1] + $halo + 1e-6} {
      odb::dbRow_destroy $row
      break
    }
  }
}

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

puts [format "floorplan: top cells %.1f um2, SRAMs %.1f um2, central column %.1f um2 at %s%%" \
  $cell_area $sram_area $central_area $::env(CENTRAL_UTILIZATION)]
puts [format "floorplan: die %.3f x %.3f um, %.1f um2, aspect %.2f" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "floorplan: tile %.3f x %.3f um, channels %.3f um, middle channel %.3f um, central column %.3f to %.3f um" \
  $tile_width $tile_height $channel $middle_channel $central_left $central_right]
puts [format "floorplan: ring node region %.3f um high" $region_height]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    puts [format "floorplan: %-28s %-20s %9.3f %7.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
  }
}

check_macros {R0}
save_stage 2_1_floorplan
