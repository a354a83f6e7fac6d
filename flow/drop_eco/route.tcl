# Routing of the nets that the ECO changed, below the held layers
#
# The router moves neighbours to make way for an incremental route, also on
# M6 and M7, so the changed nets are routed in a scratch session of their
# own, in which every other net is special wiring that the router keeps as
# it is. Their wires are then written into the edited database.

set flow [file dirname [file dirname [file normalize [info script]]]]
set root [file dirname $flow]
source $flow/common/setup.tcl

if {[file normalize $::env(RESULTS_DIR)] eq [file normalize [file dirname $::env(ECO_START)]]} {
  error "RESULTS_DIR is the start's folder [file dirname $::env(ECO_START)]"
}
load_stage 1_connect
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(ECO_TOP_LAYER)
set nets_file [expr {[info exists ::env(CHANGED_NETS_FILE)] ? $::env(CHANGED_NETS_FILE) : "$results/1_connect_nets.txt"}]
set start_def [file rootname $::env(ECO_START)].def
set scratch $results/2_route_scratch
file mkdir $results/reports $results/logs $scratch

# Changed nets
set channel [open $nets_file]
set changed [lsort -unique [regexp -all -inline {\S+} [read $channel]]]
close $channel
if {![llength $changed]} {
  error "route: $nets_file names no net"
}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: changed net $name is not in the database"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "route: changed net $name is a supply or special net"
  }
}

# Held layers
# Every routing layer above the top one, and the cuts between them
set top_level [[$tech findLayer $top] getRoutingLevel]
set held_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend held_layers [$layer getName]
  } elseif {[$layer getType] eq "CUT" && [llength $held_layers]} {
    lappend held_layers [$layer getName]
  }
}
puts "route: [llength $changed] nets on $bottom-$top, held [join $held_layers { }]"

# Scratch DEF
# A changed net that only gained pins and has wire on a held layer keeps
# its wiring, and a stand-in net routes the new pins to a stretch of it.
set edited_def $results/2_route_edited.def
set scratch_def $scratch/scratch.def
write_def $edited_def
exec python3 $root/scripts/def_special_nets.py --lef $::env(TECH_LEF) --nets $nets_file --start $start_def \
  --bottom $bottom --top $top --joins $scratch/joins.txt $edited_def $scratch_def >@ stdout 2>@ stderr

# Scratch route
# A session of its own, since the scratch design cannot be loaded beside
# the edited one.
set scratch_routed $scratch/routed.def
set scratch_log $results/logs/2_route_scratch.log
set ::env(SCRATCH_DEF) $scratch_def
set ::env(SCRATCH_ROUTED) $scratch_routed
set ::env(SCRATCH_REPORTS) $scratch
set start_time [clock seconds]
if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(THREADS) \
              $flow/drop_eco/route_scratch.tcl > $scratch_log 2>@1}]} {
  error "route: the scratch route failed, see $scratch_log"
}
puts "route: scratch route in [expr {[clock seconds] - $start_time}] s"

# DEF statements
# Words of each statement in a DEF's NETS section, after the net's name
proc net_statements {file} {
  set nets {}
  set channel [open $file]
  set inside 0
  set statement {}
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    append statement " " $line
    if {[regexp {;\s*$} $line]} {
      set words [regexp -all -inline {[^\s;]+} $statement]
      dict set nets [lindex $words 1] [lrange $words 2 end]
      set statement {}
    }
  }
  close $channel
  return $nets
}

proc wiring_words {words} {
  set start [lsearch -exact $words ROUTED]
  if {$start < 1 || [lindex $words $start-1] ne "+"} {
    return {}
  }
  set end [lsearch -exact -start $start $words +]
  lrange $words $start+1 [expr {$end < 0 ? "end" : $end - 1}]
}

proc wiring_points {words} {
  set points {}
  set last {0 0}
  foreach index [lsearch -all -exact $words (] {
    lassign [lrange $words $index+1 $index+2] x y
    if {$x eq "*"} {set x [lindex $last 0]}
    if {$y eq "*"} {set y [lindex $last 1]}
    set last [list $x $y]
    lappend points $last
  }
  return $points
}

# A wire of two points with one of the given points strictly inside it is
# cut there in two, so that a branch ending on it meets it at a joint. The
# shapes stay as they were.
proc split_wires {words points} {
  set paths {}
  set path {}
  foreach word $words {
    if {$word eq "NEW"} {
      lappend paths $path
      set path {}
    } else {
      lappend path $word
    }
  }
  lappend paths $path
  set result {}
  foreach path $paths {
    set pieces [list $path]
    set layer [lrange $path 0 [expr {[lindex $path 1] eq "TAPER" ? 1 : 0}]]
    set rest [lrange $path [llength $layer] end]
    if {[llength $rest] == 8 && [lindex $rest 0] eq "(" && [lindex $rest 4] eq "("} {
      lassign [wiring_points $rest] start end
      lassign $start x1 y1
      lassign $end x2 y2
      foreach point $points {
        lassign $point x y
        if {($x == $x1 && $x == $x2 && $y > min($y1, $y2) && $y < max($y1, $y2)) ||
            ($y == $y1 && $y == $y2 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
          set pieces [list [concat $layer ( $x1 $y1 ) ( $x $y )] [concat $layer ( $x $y ) ( $x2 $y2 )]]
          break
        }
      }
    }
    foreach piece $pieces {
      if {[llength $result]} {
        lappend result NEW
      }
      lappend result {*}$piece
    }
  }
  return $result
}

# Wires and patches of a stand-in that lie wholly on its join pin, and so
# inside the kept wire under it, are left out: they would only double it.
proc outside_pin {words layer_name rect} {
  global tech
  lassign $rect pin_x1 pin_y1 pin_x2 pin_y2
  set half [expr {[[$tech findLayer $layer_name] getWidth] / 2}]
  set kept {}
  set path {}
  foreach word [concat $words NEW] {
    if {$word ne "NEW"} {
      lappend path $word
      continue
    }
    set box {}
    set rest [lrange $path [expr {[lindex $path 1] eq "TAPER" ? 2 : 1}] end]
    if {[lindex $path 0] eq $layer_name && [llength $rest] == 8 && [lindex $rest 4] eq "("} {
      lassign [wiring_points $rest] start end
      lassign $start x1 y1
      lassign $end x2 y2
      set box [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                 [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
    } elseif {[lindex $path 0] eq $layer_name && [llength $rest] == 11 && [lindex $rest 4] eq "RECT"} {
      lassign [lrange $rest 1 2] x y
      lassign [lrange $rest 6 9] left bottom right upper
      set box [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $upper}]]
    }
    if {[llength $box] && [lindex $box 0] >= $pin_x1 && [lindex $box 1] >= $pin_y1 &&
        [lindex $box 2] <= $pin_x2 && [lindex $box 3] <= $pin_y2} {
      set path {}
      continue
    }
    if {[llength $kept]} {
      lappend kept NEW
    }
    lappend kept {*}$path
    set path {}
  }
  return $kept
}

proc via_cut {via} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      return [[$box getTechLayer] getName]
    }
  }
  error "route: via [$via getName] has no cut"
}

# Wiring into a net's wire
# Each NEW of the DEF becomes a path of its own. The length of each layer
# and the vias of each cut are counted on the way.
proc write_wiring {net words append} {
  global tech block wire_length via_count
  if {![llength $words]} {
    return 0
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && !$append} {
    odb::dbWire_destroy $wire
    set wire NULL
  }
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  set rule [$net getNonDefaultRule]
  set index 0
  while {$index < [llength $words]} {
    if {[lindex $words $index] eq "NEW"} {
      incr index
    }
    set layer [$tech findLayer [lindex $words $index]]
    if {$layer eq "NULL"} {
      error "route: [$net getName]: no layer [lindex $words $index]"
    }
    incr index
    if {[lindex $words $index] eq "TAPER"} {
      $encoder newPath $layer ROUTED
      incr index
    } elseif {$rule eq "NULL"} {
      $encoder newPath $layer ROUTED
    } else {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    }
    set last {}
    while {$index < [llength $words] && [lindex $words $index] ne "NEW"} {
      set word [lindex $words $index]
      if {$word eq "("} {
        lassign [lrange $words $index+1 $index+3] x y close
        if {$close ne ")"} {
          error "route: [$net getName]: a point with an extension"
        }
        lassign $last last_x last_y
        if {$x eq "*"} {set x $last_x}
        if {$y eq "*"} {set y $last_y}
        if {[llength $last]} {
          dict incr wire_length [$layer getName] [expr {abs($x - $last_x) + abs($y - $last_y)}]
        }
        $encoder addPoint $x $y
        set last [list $x $y]
        incr index 4
      } elseif {$word eq "RECT"} {
        $encoder addRect {*}[lrange $words $index+2 $index+5]
        incr index 7
      } else {
        set via [$tech findVia $word]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } elseif {[set via [$block findVia $word]] ne "NULL"} {
          $encoder addVia $via
        } else {
          error "route: [$net getName]: unexpected $word in the routed wiring"
        }
        dict incr via_count [via_cut $via]
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        incr index
      }
    }
  }
  $encoder end
  return 1
}

# Routed wiring into the database
# A net routed anew loses its old wire. A stand-in's wiring goes after the
# kept wiring of its net, which is written again with its wires cut where
# the new branch meets them.
set join_pins {}
set channel [open $scratch/joins.txt]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  dict set join_pins [lindex $fields 0] [lrange $fields 1 end]
}
close $channel

set wire_length {}
set via_count {}
set edited {}
set rerouted {}
set joined {}
dict for {name words} [net_statements $scratch_routed] {
  set join [string match *__eco_join $name]
  set target [expr {$join ? [string range $name 0 end-10] : $name}]
  set net [$block findNet $target]
  if {$net eq "NULL" || $target ni $changed} {
    error "route: the scratch route holds $name, which is no changed net"
  }
  set untouchable [$net isDoNotTouch]
  $net setDoNotTouch 0
  set wiring [wiring_words $words]
  if {$join} {
    set pin [dict get $join_pins $name]
    set wiring [outside_pin $wiring [lindex $pin 0] [lrange $pin 1 end]]
    if {![dict size $edited]} {
      set edited [net_statements $edited_def]
    }
    set counted [list $wire_length $via_count]
    write_wiring $net [split_wires [wiring_words [dict get $edited $target]] [wiring_points $wiring]] 0
    lassign $counted wire_length via_count
    write_wiring $net $wiring 1
    lappend joined $target
  } elseif {[write_wiring $net $wiring 0]} {
    lappend rerouted $target
  }
  $net setDoNotTouch $untouchable
}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "route: changed net $name has no wire"
  }
}
set channel [open $scratch/rerouted.txt w]
puts $channel [join $rerouted \n]
close $channel
close [open $scratch/none.txt w]

save_stage 2_route

# Checks
proc violations {file} {
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

proc antenna_nets {file} {
  tee -variable messages -quiet [list check_antennas -report_file $file]
  puts -nonewline $messages
  if {![regexp -line {Found (\d+) net violations} $messages -> nets]} {
    error "route: the antenna check gave no count of violations"
  }
  return $nets
}

set channel [open $scratch/violations.txt]
set scratch_violations [string trim [read $channel]]
close $channel
drt::check_drc -output_file $results/reports/2_route_drc.rpt
set violations [violations $results/reports/2_route_drc.rpt]
set antennas [antenna_nets $results/reports/2_route_antenna.rpt]

# The wiring of the nets routed anew must be the router's exactly, and
# against the start only the changed nets may differ, on no held layer.
set compare [list python3 $root/scripts/def_wiring_compare.py --lef $::env(TECH_LEF)]
set copied [expr {![catch {exec {*}$compare --only $scratch/rerouted.txt --allowed $scratch/none.txt \
  $scratch_routed $results/2_route.def > $scratch/copied.txt}]}]
set unchanged [expr {![catch {exec {*}$compare --allowed $nets_file --frozen [join $held_layers ,] \
  --report $results/reports/2_route_wiring.txt $start_def $results/2_route.def > $results/logs/2_route_wiring.log}]}]

# Report
set dbu [$block getDbUnitsPerMicron]
set channel [open $results/reports/2_route.txt w]
puts $channel "layers $bottom-$top, held [join $held_layers { }]"
puts $channel "nets routed again [llength $rerouted]"
puts $channel "nets joined to their kept wiring [llength $joined]"
puts $channel "router violations on the routed nets $scratch_violations"
puts $channel "violations on the result $violations"
puts $channel "antenna nets $antennas"
puts $channel "router's wiring copied [expr {$copied ? "exactly" : "with differences"}]"
puts $channel "other nets and held layers [expr {$unchanged ? "unchanged" : "changed"}]"
puts $channel "wire length of the changed nets, um"
foreach layer [lsort [dict keys $wire_length]] {
  puts $channel [format "  %-4s %9.2f" $layer [expr {double([dict get $wire_length $layer]) / $dbu}]]
}
puts $channel "vias of the changed nets"
foreach layer [lsort [dict keys $via_count]] {
  puts $channel [format "  %-4s %9d" $layer [dict get $via_count $layer]]
}
puts $channel "nets"
foreach name $rerouted {
  puts $channel "  $name"
}
foreach name $joined {
  puts $channel "  $name, joined"
}
close $channel
puts "route: [llength $rerouted] nets routed again, [llength $joined] joined, [expr {$scratch_violations + $violations}] violations,\
  $antennas antenna nets, other nets and held layers [expr {$unchanged ? "unchanged" : "changed"}]"

if {$scratch_violations || $violations} {
  error "route: router violations, listed in $scratch/drc.rpt and $results/reports/2_route_drc.rpt"
}
if {$antennas} {
  error "route: $antennas nets over the antenna ratio, listed in $results/reports/2_route_antenna.rpt"
}
if {!$copied} {
  error "route: the wiring in the database differs from the router's, see $scratch/copied.txt"
}
if {!$unchanged} {
  error "route: wiring changed outside the changed nets or on a held layer, see $results/reports/2_route_wiring.txt"
}
