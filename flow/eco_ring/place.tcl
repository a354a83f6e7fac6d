# Placement of the new cells beside their logic, every start cell locked

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/eco_ring/common.tcl

load_stage 3_scan
set block [ord::get_db_block]
set start_cells [read_cells $results/1_start_cells.txt]

set new [new_cells $start_cells]
place_at_centroids $new
foreach inst $new {
  dict set centroid [$inst getName] [$inst getLocation]
}

# Only new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Displacement of the new cells from their centroids, and start cells moved
set dbu [$block getDbUnitsPerMicron]
set largest 0
foreach inst $new {
  lassign [$inst getLocation] x y
  lassign [dict get $centroid [$inst getName]] centroid_x centroid_y
  set shift [expr {(abs($x - $centroid_x) + abs($y - $centroid_y)) / double($dbu)}]
  set largest [expr {max($largest, $shift)}]
  puts [format "place: %-50s %-24s at %8.3f %8.3f, %5.1f um from its centroid" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $shift]
}
lassign [start_changes $start_cells] removed resized moved
puts [format "place: %d new cells placed, at most %.1f um from their centroids, %d start cells moved" \
  [llength $new] $largest [llength $moved]]
if {[llength $moved]} {
  error "start cells moved: [join [lrange $moved 0 19] {, }]"
}

# Clock leaves and scan enables again, from where the new flip-flops now stand
foreach inst $new {
  if {[is_flop $inst]} {
    join_nearest_leaf $inst $start_cells
  }
  if {[string match $::env(SCAN_CELL_PREFIX)* [[$inst getMaster] getName]]} {
    join_nearest_scan_enable $inst $start_cells
  }
}

global_connect
save_stage 4_place
