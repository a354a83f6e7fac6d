# Power recovery on the routed tile: threshold swaps by slack

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/eco.tcl
source $flow/tile/parasitics.tcl
source $flow/tile12/boundary.tcl

load_stage $::env(RECOVER_FROM)
read_slow_flavour
set_layers
eco_modes $::results/$::env(RECOVER_FROM).spef
set before [eco_figures]
set cells_before [eco_cells]

# Cells that stay as they are
# The port registers, the logic between them and the ports, and the clock
# network set every arc of the tile's timing model, which the top was
# signed off against, so none of them is swapped.
set_mode func
set protected {}
foreach inst [boundary_cells] {
  dict set protected [get_full_name $inst] 1
}
foreach inst [get_cells -filter "ref_name =~ ICG*" *] {
  dict set protected [get_full_name $inst] 1
}
# Clock leaves that clock no port register may be swapped where
# RECOVER_CLOCK_LEAVES is set; the rest of the tree is held.
source $flow/tile/clocks.tcl
set free_leaves {}
if {$::env(RECOVER_CLOCK_LEAVES)} {
  set held_leaves {}
  foreach register [port_registers clk] {
    set pin [get_pins $register/CLK]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set held_leaves [get_full_name [get_property $driver instance]] 1
    }
  }
  foreach inst [get_cells clkbuf_leaf*] {
    if {![dict exists $held_leaves [get_full_name $inst]]} {
      dict set free_leaves [get_full_name $inst] 1
    }
  }
}
foreach inst [get_cells clkbuf*] {
  if {![dict exists $free_leaves [get_full_name $inst]]} {
    dict set protected [get_full_name $inst] 1
  }
}
puts "recovery: [dict size $protected] cells held"

# Slower twin of each master: SLVT to LVT, LVT to RVT
set db [ord::get_db]
proc slower_master {name} {
  foreach {from to} {_75t_SL _75t_L _75t_L _75t_R} {
    if {[string match *$from $name]} {
      set master [$::db findMaster [string range $name 0 end-[string length $from]]$to]
      return [expr {$master eq "NULL" ? "" : $master}]
    }
  }
  return ""
}

# Worst setup slack of an instance at the slow corner, in ps
proc instance_slack {inst} {
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value ne "INF" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# Swapped cells to take back for a path that misses a floor: those on the
# path, else the loads on its nets, whose input capacitance changes with the
# threshold too, else the cells on the clock paths of both ends and the
# registers on their leaves, whose clock pins load the leaf
proc path_swaps {path history} {
  set tiers {{} {} {}}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    lset tiers 0 end+1 [get_full_name [get_property $pin instance]]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      foreach load [get_pins -quiet -of_objects $net] {
        lset tiers 1 end+1 [get_full_name [get_property $load instance]]
      }
    }
  }
  foreach end {startpoint endpoint} {
    set clock_pin [get_pins -quiet [get_full_name [get_property [get_property $path $end] instance]]/CLK]
    if {$clock_pin ne ""} {
      foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin]] {
        lset tiers 2 end+1 [get_full_name [get_property $sink instance]]
      }
      foreach cell [get_fanin -to $clock_pin -only_cells] {
        lset tiers 2 end+1 [get_full_name $cell]
      }
    }
  }
  foreach tier $tiers {
    set names [lsort -unique [lmap name $tier {expr {[dict exists $history $name] ? $name : [continue]}}]]
    if {[llength $names]} {
      return $names
    }
  }
  return {}
}

set setup_floor $::env(RECOVER_SETUP_FLOOR)
set hold_floor $::env(RECOVER_HOLD_FLOOR)
set guard $::env(RECOVER_GUARD)
set block [ord::get_db_block]

# Swap rounds
# Taps and other physical cells keep their masters. Each round swaps every
# free logic cell whose slack exceeds the floor by the guard, then takes back
# the latest swaps nearest to each path that ends below a floor, until none
# does. A cell taken back is not tried again.
set history {}
set instances {}
set barred {}
for {set round 1} {$round <= $::env(RECOVER_ROUNDS)} {incr round} {
  set_mode func
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $protected $name] || [dict exists $barred $name]} {
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set slower [slower_master [[$inst getMaster] getName]]
    if {$slower eq "" || [instance_slack $inst] < $setup_floor + $guard} {
      continue
    }
    dict lappend history $name [$inst getMaster]
    dict set instances $name $inst
    $inst swapMaster $slower
    incr count
  }
  puts "recovery round $round: $count cells swapped"
  if {!$count} {
    break
  }

  for {set pass 1} {$pass <= 30} {incr pass} {
    set late {}
    foreach mode {func shift} {
      set_mode $mode
      foreach corner $::corners {
        set scene [eco_scene $mode $corner]
        lappend late {*}[find_timing_paths -path_delay max -scene $scene -slack_max $setup_floor \
          -group_path_count 100000 -endpoint_path_count 1]
        lappend late {*}[find_timing_paths -path_delay min -scene $scene -slack_max $hold_floor \
          -group_path_count 100000 -endpoint_path_count 1]
      }
    }
    if {![llength $late]} {
      break
    }
    set undone 0
    set names {}
    foreach path $late {
      lappend names {*}[path_swaps $path $history]
    }
    foreach name [lsort -unique $names] {
      if {[dict exists $history $name]} {
        set masters [dict get $history $name]
        [dict get $instances $name] swapMaster [lindex $masters end]
        if {[llength $masters] > 1} {
          dict set history $name [lrange $masters 0 end-1]
        } else {
          dict unset history $name
        }
        dict set barred $name 1
        incr undone
      }
    }
    puts "recovery round $round pass $pass: [llength $late] paths under a floor, $undone swaps taken back"
    if {!$undone} {
      foreach path $late {
        puts "left: [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]], slack [get_property $path slack]"
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          puts "  [get_full_name $pin] [get_property [get_property $pin instance] ref_name] [get_property $point arrival]"
        }
      }
      error "recovery: [llength $late] paths under a floor with no swapped cell on them"
    }
  }
}
set swapped {}
dict for {name masters} $history {
  dict set swapped $name [lindex $masters 0]
}

# Threshold mix of the swaps
set mix {}
dict for {name master} $swapped {
  set to [[[dict get $instances $name] getMaster] getName]
  dict incr mix "[regsub {^.*_75t_} [$master getName] {}] to [regsub {^.*_75t_} $to {}]"
}
puts "recovery: [dict size $swapped] cells swapped ($mix)"

# A swap keeps each cell's footprint and pins, so the wires stay.
global_connect
check_placement -verbose
save_stage $::env(RECOVER_TO)
file copy -force $::results/$::env(RECOVER_FROM).spef $::results/$::env(RECOVER_TO).spef

lassign [eco_count_changes $cells_before] added resized removed
set channel [open $::results/reports/$::env(RECOVER_TO)_repair.txt w]
puts $channel [list from $::env(RECOVER_FROM) before $before violations 0 \
  lines [list "cells swapped to a slower threshold $resized ($mix), added $added, removed $removed" \
  "routing: no change, wires kept"]]
close $channel
