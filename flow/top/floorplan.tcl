# Top floorplan: a row of eight tiles, four each side of the central region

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

# Area of the central region
# The top's cells and SRAMs fill it to the utilization target over the full
# die height. Each plain flip-flop counts at its scan twin's size, because
# the swap follows the floorplan.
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

# Outline
# Tiles step by a multiple of the site and M5 track pitches, so that every
# copy keeps its pins and rails on the top's grid. The channels take what is
# left to the next step, and the central region is rounded up to it.
set step_x $::env(STEP_X)
set step_y $::env(STEP_Y)
lassign [size_of eps_tile] tile_width tile_height
set tile_pitch [snap_up [expr {$tile_width + $::env(CHANNEL_MIN)}] $step_x]
set channel [expr {$tile_pitch - $tile_width}]
if {$channel > $::env(CHANNEL_MAX)} {
  error "channels of $channel um are wider than $::env(CHANNEL_MAX) um"
}
set end_margin [snap_up $::env(CHANNEL_MIN) $step_x]
set tile_y [snap_up $::env(SOUTH_STRIP) $step_y]
set die_height [snap_up [expr {$tile_y + $tile_height + $::env(NORTH_STRIP)}] $step_y]

set tile_x {}
for {set index 0} {$index < 4} {incr index} {
  lappend tile_x [expr {$end_margin + $index * $tile_pitch}]
}
set central_left [expr {[lindex $tile_x 3] + $tile_width}]
set central_right [snap_up [expr {$central_left + $central_area / $die_height}] $step_x]
for {set index 0} {$index < 4} {incr index} {
  lappend tile_x [expr {$central_right + $index * $tile_pitch}]
}
set die_width [snap_up [expr {[lindex $tile_x 7] + $tile_width + $end_margin}] $step_x]

set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(MAKE_TRACKS)

# Tiles, identical and unmirrored
foreach tile $tiles x $tile_x {
  place_macro -macro_name [[lindex $tile 1] getName] -location [list $x $tile_y] -orientation R0 -exact
}

# FIFO halves under the descriptor pins
# The SRAMs have their pins on the west edge, so the west half is mirrored
# and both face the column of FIFO logic between them.
#
# The pins are 24 nm squares on M4 at the edge. Unmirrored on the step grid,
# their centres lie right under M5 tracks, and the router then drops every
# pin's via into one track and shorts its neighbours (375 violations along
# the east half's edge). SRAMs in R0 are set half an M5 pitch east, so their
# pins lie between tracks as the mirrored half's do.
set halo $::env(SRAM_HALO)
set track_shift [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / 2.0 / $dbu}]
set fifo [instances_of fakeregfile_128x64]
lassign [size_of fakeregfile_128x64] fifo_width fifo_height
set macro_top [snap_down [expr {$die_height - $::env(NORTH_CLEARANCE)}] $step_y]
set fifo_y [expr {$macro_top - $fifo_height}]
set fifo_west [snap_up [expr {$central_left + $halo}] $step_x]
set fifo_east [snap_up [expr {$fifo_west + $fifo_width + $::env(FIFO_COLUMN)}] $step_x]
place_macro -macro_name [[lindex $fifo 0] getName] -location [list $fifo_west $fifo_y] -orientation MY -exact
place_macro -macro_name [[lindex $fifo 1] getName] -location [list [expr {$fifo_east + $track_shift}] $fifo_y] \
  -orientation R0 -exact

# Coefficient table on the east wall, beside the FIFO pair, and the two
# breakpoint tables under it, all facing the loader to their west
set coef [instances_of fakeram_256x64]
lassign [size_of fakeram_256x64] coef_width coef_height
set coef_x [snap_down [expr {$central_right - $halo - $coef_width}] $step_x]
set coef_y [expr {$macro_top - $coef_height}]
set sequencer_column [expr {$coef_x - $fifo_east - $fifo_width - 2 * $halo}]
if {$sequencer_column < $::env(SEQUENCER_COLUMN)} {
  error "the column between the FIFO pair and the coefficient table is $sequencer_column um wide"
}
place_macro -macro_name [$coef getName] -location [list [expr {$coef_x + $track_shift}] $coef_y] -orientation R0 -exact

lassign [size_of fakeram_32x46] breakpoint_width breakpoint_height
set breakpoint_x [snap_down [expr {$central_right - $halo - $breakpoint_width}] $step_x]
set breakpoint_y $coef_y
foreach inst [instances_of fakeram_32x46] {
  set breakpoint_y [snap_down [expr {$breakpoint_y - 2 * $halo - $breakpoint_height}] $step_y]
  place_macro -macro_name [$inst getName] -location [list [expr {$breakpoint_x + $track_shift}] $breakpoint_y] \
    -orientation R0 -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Ring node region
# The ring node's cells are held in the north-east corner, under the ring
# pins, so that its forwarding pipeline stays at the north edge and does
# not follow the register bank south. Global placement fills the group,
# since the scan swap renews the flip-flops.
set region [odb::dbRegion_create $block ring_node]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($fifo_east + $fifo_width + $halo) * $dbu)}] \
  [expr {round(($die_height - $::env(RING_HEIGHT)) * $dbu)}] \
  [expr {round($central_right * $dbu)}] [expr {round($die_height * $dbu)}]

# Rows
# Rows are cut around the macros, and those left in the channels between
# tiles are removed, so that the channels carry wires only.
cut_rows -halo_width_x $halo -halo_width_y $halo
set channels [list [list 0 [lindex $tile_x 0]]]
foreach west {0 1 2 4 5 6} {
  lappend channels [list [expr {[lindex $tile_x $west] + $tile_width}] [lindex $tile_x [expr {$west + 1}]]]
}
lappend channels [list [expr {[lindex $tile_x 7] + $tile_width}] $die_width]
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

puts [format "floorplan: top cells %.1f um2, SRAMs %.1f um2, central region %.1f um2 at %s%%" \
  $cell_area $sram_area $central_area $::env(CENTRAL_UTILIZATION)]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: tile %.3f x %.3f um, channel %.3f um, central region %.3f to %.3f um" \
  $tile_width $tile_height $channel $central_left $central_right]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    puts [format "floorplan: %-28s %-20s %9.3f %7.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
  }
}

check_macros {R0 MY}
save_stage 2_1_floorplan
