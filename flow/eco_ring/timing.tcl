# Timing of both modes on the routed ECO, and repair of what misses without
# moving a start cell

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/eco.tcl
source $flow/top/figures.tcl
source $flow/eco_ring/common.tcl

load_stage 5_route
set_layers
set block [ord::get_db_block]
set start_cells [read_cells $results/1_start_cells.txt]

eco_modes $results/5_route.spef
set before [eco_figures]
set misses [eco_misses $before]
puts "timing: misses before repair: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"

# Places before repair
# The repair keeps every placed cell where it stands. The resizer may shift
# a cell to make room for a larger neighbour, so each cell that moved goes
# back, and a resized cell that then overlaps another goes back to its old
# size and is kept from the next round.
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc row_spans {places} {
  set spans {}
  dict for {name record} $places {
    set inst [$::block findInst $name]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      dict lappend spans blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $name]
    }
  }
  return $spans
}

proc overlapping {inst spans} {
  set box [$inst getBBox]
  foreach block [dict get $spans blocks] {
    lassign $block x_low y_low x_high y_high
    if {$x_low < [$box xMax] && [$box xMin] < $x_high && $y_low < [$box yMax] && [$box yMin] < $y_high} {
      return 1
    }
  }
  foreach span [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}] {
    lassign $span low high name
    if {$name ne [$inst getName] && $low < [$box xMax] && [$box xMin] < $high} {
      return 1
    }
  }
  return 0
}

proc restore_places {places} {
  set db [ord::get_db]
  lassign [start_changes $places] gone resized moved
  foreach name $moved {
    lassign [dict get $places $name] master x y orient
    set inst [$::block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  set spans [row_spans $places]
  set restored {}
  foreach name $resized {
    set inst [$::block findInst $name]
    if {[overlapping $inst $spans]} {
      $inst swapMaster [$db findMaster [lindex [dict get $places $name] 0]]
      $inst setDoNotTouch 1
      lappend restored $inst
    }
  }
  puts "timing: [llength $moved] moved cells put back, [llength $restored] of [llength $resized] resized cells restored"
  return $restored
}

set cells_before [eco_cells]
set nets_before [eco_net_terminals]
set places [cell_places]
set rounds 0
set violations 0
set kept {}
set figures $before
global_route -start_incremental
while {[llength [eco_misses $figures]] && $rounds < 3} {
  incr rounds
  eco_repair $figures
  lappend kept {*}[restore_places $places]
  set figures [eco_figures]
}
foreach inst $kept {
  $inst setDoNotTouch 0
}
lassign [eco_count_changes $cells_before] added resized removed

if {$added || $resized || $removed} {
  # New cells only are legalized, and every net whose terminals or cells
  # changed is routed again.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set rerouted 0
  dict for {name terminals} [eco_net_terminals] {
    set net [$block findNet $name]
    set redo [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terminals}]
    foreach terminal $terminals {
      set inst_name [lindex $terminal 0]
      if {[dict exists $cells_before $inst_name] &&
          [dict get $cells_before $inst_name] ne [[[$block findInst $inst_name] getMaster] getName]} {
        set redo 1
      }
    }
    if {$redo} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  global_route -end_incremental
  set drc_file $results/reports/6_timing_drc.rpt
  route_detail $drc_file
  set antenna [repair_antenna_nets $results/reports/6_timing_antenna.rpt $drc_file]
  set violations [count_violations $drc_file]
  set route "$rerouted nets routed again, $violations router violations, $antenna antenna nets"
} else {
  global_route -end_incremental
  set antenna 0
  set route "no change, wires kept"
}
global_connect
check_placement -verbose

lassign [start_changes $start_cells] gone start_resized moved
puts "timing: $added cells added, $resized resized, $removed removed; [llength $moved] start cells moved"
if {[llength $moved]} {
  error "start cells moved: [join [lrange $moved 0 19] {, }]"
}
if {$antenna} {
  error "$antenna nets over the antenna ratio after repair"
}
save_stage 6_timing

if {$added || $resized || $removed} {
  extract_stage 6_timing
} else {
  file copy -force $results/5_route.spef $results/6_timing.spef
}

# Record for the check, in the format of the top's post-route ECO
set channel [open $results/reports/6_timing_repair.txt w]
puts $channel [list from 5_route before $before violations $violations \
  lines [list "repair rounds $rounds" "cells added $added, resized $resized, removed $removed" "routing: $route"]]
close $channel
