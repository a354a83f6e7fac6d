# Patch: the changed logic of the ring node and the register bank

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/eco_ring/common.tcl

load_stage 1_start
set block [ord::get_db_block]
set db [ord::get_db]

# Edit list commands
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc eco_cell {name master} {
  odb::dbInst_create $::block [$::db findMaster $master] $name
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
}

proc eco_port {port_name net_name} {
  set bterm [$::block findBTerm $port_name]
  $bterm disconnect
  $bterm connect [find_net $net_name]
}

# New flip-flops wait on their clock port's net until the scan stage
# takes them to a leaf of the tree.
proc eco_clock {inst_name clock} {
  [[find_inst $inst_name] findITerm CLK] connect [[$::block findBTerm $clock] getNet]
}

proc eco_remove {inst_name} {
  set inst [find_inst $inst_name]
  set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} &&
        ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

source $results/2_patch_edits.tcl

# Logic left without a load
set swept [sweep_dead_cells]
global_connect

# Summary against the start
set start_cells [read_cells $results/1_start_cells.txt]
set start_nets [read_net_terminals $results/1_start_connections.txt]

proc cell_kind {master} {
  if {[string match *DFF* $master] || [string match SDF* $master]} {
    return flip-flops
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return buffers
  }
  return logic
}

set added {flip-flops 0 logic 0 buffers 0}
foreach inst [new_cells $start_cells] {
  dict incr added [cell_kind [[$inst getMaster] getName]]
}
set removed {flip-flops 0 logic 0 buffers 0}
lassign [start_changes $start_cells] gone resized moved
foreach name $gone {
  dict incr removed [cell_kind [lindex [dict get $start_cells $name] 0]]
}

set nets_created 0
set nets_changed 0
set now_nets [net_terminals]
dict for {name terminals} $now_nets {
  if {![dict exists $start_nets $name]} {
    incr nets_created
  } elseif {[dict get $start_nets $name] ne $terminals} {
    incr nets_changed
  }
}
set nets_removed 0
foreach name [dict keys $start_nets] {
  if {![dict exists $now_nets $name]} {
    incr nets_removed
  }
}

set channel [open $results/reports/eco_patch_endpoints.txt]
set endpoints [read $channel]
close $channel

set channel [open $results/reports/eco_patch.txt w]
foreach out [list stdout $channel] {
  puts $out "ECO patch of $design from 1_start"
  puts $out [format "%-14s %6s %6s" cells added removed]
  foreach kind {logic buffers flip-flops} {
    puts $out [format "%-14s %6d %6d" $kind [dict get $added $kind] [dict get $removed $kind]]
  }
  puts $out [format "%-14s %6d %6d" total [tcl::mathop::+ {*}[dict values $added]] [llength $gone]]
  puts $out "cells resized [llength $resized], moved [llength $moved]"
  puts $out "nets created $nets_created, changed $nets_changed, removed $nets_removed"
  puts $out ""
  puts -nonewline $out $endpoints
  puts $out "removed cells"
  foreach name [lsort $gone] {
    puts $out "  $name [lindex [dict get $start_cells $name] 0]"
  }
}
close $channel

save_stage 2_patch
