# Post-route ECO shared by both levels: timing of a routed stage in both
# modes, repair of what misses, incremental routing and the record

# Both modes on one set of parasitics. The functional mode takes the
# session's corners as its scenes, and the shift mode gets a scene of its
# own for each corner. Constraints are read with the parasitics in place, so
# that the port budgets count from the extracted mean clock arrival, as
# sign-off takes them.
proc eco_modes {spef} {
  set ::clock_tree_built 1
  set_mode func
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  read_constraints $::env(SDC_FILE)

  read_spef -name routed $spef
  set_mode shift
  foreach corner $::corners {
    set libraries [concat $::env(LIB_FILES_$corner) $::env(ADDITIONAL_LIBS) $::env(ADDITIONAL_LIBS_$corner)]
    define_scene ${corner}_shift -mode shift -liberty $libraries -spef routed
  }
  read_constraints $::env(SHIFT_SDC_FILE)
}

proc eco_scene {mode corner} {
  expr {$mode eq "func" ? $corner : "${corner}_$mode"}
}

# Worst slacks in ns and limit violations of each mode
proc eco_figures {} {
  set figures {}
  foreach mode {func shift} {
    set_mode $mode
    foreach corner $::corners {
      set scene [eco_scene $mode $corner]
      dict set figures "$mode $corner setup" [expr {[worst_slack -max -scene $scene] / 1000.0}]
      dict set figures "$mode $corner hold" [expr {[worst_slack -min -scene $scene] / 1000.0}]
    }
    dict set figures "$mode slew violations" [sta::max_slew_violation_count]
    dict set figures "$mode capacitance violations" [sta::max_capacitance_violation_count]
    dict set figures "$mode fanout violations" [sta::max_fanout_violation_count]
  }
  return $figures
}

proc eco_misses {figures} {
  set misses {}
  dict for {name value} $figures {
    if {([string match "* setup" $name] || [string match "* hold" $name]) && $value < 0} {
      lappend misses $name
    } elseif {[string match "* violations" $name] && $value > 0} {
      lappend misses $name
    }
  }
  return $misses
}

# Cell masters and net terminals, to find what the repair changed
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

proc eco_net_terminals {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terminals [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set nets [$net getName] [lsort $terminals]
  }
  return $nets
}

# Repair in each mode only where it misses: setup by sizing, pin swaps and
# threshold swaps without new buffers, hold by delay cells at the failing
# endpoints, then the slew, capacitance and fanout limits. The hold margin
# (ECO_HOLD_MARGIN, in ps) also pads the endpoints that meet hold by less.
proc eco_repair {figures} {
  foreach mode {func shift} {
    set_mode $mode
    set setup_miss 0
    set hold_miss 0
    foreach corner $::corners {
      if {[dict get $figures "$mode $corner setup"] < 0} {
        set setup_miss 1
      }
      if {[dict get $figures "$mode $corner hold"] < 0} {
        set hold_miss 1
      }
    }
    if {$setup_miss} {
      puts "ECO: setup repair in $mode"
      repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
    }
    if {$hold_miss} {
      puts "ECO: hold repair in $mode"
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    }
    if {[dict get $figures "$mode slew violations"] || [dict get $figures "$mode capacitance violations"] ||
        [dict get $figures "$mode fanout violations"]} {
      puts "ECO: limit repair in $mode"
      repair_design
    }
  }
}

# Legalizes only new and resized cells, then removes the wires of every net
# whose terminals changed or whose cells moved, so that the router draws
# them again. Returns the count of such nets and new ones.
proc eco_legalize {cells_before nets_before} {
  set block [ord::get_db_block]
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      dict set changed $name [$inst getLocation]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set rewired 0
  dict for {name terminals} [eco_net_terminals] {
    set net [$block findNet $name]
    if {![dict exists $nets_before $name]} {
      incr rewired
      continue
    }
    set redo [expr {[dict get $nets_before $name] ne $terminals}]
    if {!$redo} {
      foreach terminal $terminals {
        if {[dict exists $changed [lindex $terminal 0]]} {
          set redo 1
          break
        }
      }
    }
    if {$redo && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  return $rewired
}

proc eco_count_changes {cells_before} {
  set added 0
  set resized 0
  set cells_after [eco_cells]
  dict for {name master} $cells_after {
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[dict get $cells_before $name] ne $master} {
      incr resized
    }
  }
  set removed 0
  foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
      incr removed
    }
  }
  list $added $resized $removed
}

proc eco_count_violations {file} {
  set channel [open $file]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $violations
}

# Before-and-after table, printed and kept in the reports
proc eco_record {file title before after lines} {
  set channel [open $file w]
  foreach out [list stdout $channel] {
    puts $out $title
    puts $out [format "%-36s %10s %10s" figure before after]
    dict for {name value} $before {
      set later [dict get $after $name]
      if {[string match "* violations" $name]} {
        puts $out [format "%-36s %10d %10d" $name $value $later]
      } else {
        puts $out [format "%-36s %10.3f %10.3f" "$name (ns)" $value $later]
      }
    }
    foreach line $lines {
      puts $out $line
    }
  }
  close $channel
}

# Repair of the loaded routed stage FROM into stage TO. The figures before
# and the changes go to a file that the check of TO reads.
proc eco_repair_stage {from to} {
  eco_modes $::results/$from.spef
  set before [eco_figures]
  set misses [eco_misses $before]
  puts "ECO: misses before repair: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"

  set cells_before [eco_cells]
  set nets_before [eco_net_terminals]
  global_route -start_incremental
  if {[llength $misses]} {
    eco_repair $before
  }
  lassign [eco_count_changes $cells_before] added resized removed
  set violations 0
  if {$added || $resized || $removed} {
    set rewired [eco_legalize $cells_before $nets_before]
    global_route -end_incremental
    set drc_file $::results/reports/${to}_drc.rpt
    detailed_route -output_drc $drc_file -verbose 1 \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    set violations [eco_count_violations $drc_file]
    set route "$rewired nets routed again, $violations router violations"
  } else {
    global_route -end_incremental
    set route "no change, wires kept"
  }
  global_connect
  check_placement -verbose
  save_stage $to

  if {$added || $resized || $removed} {
    extract_stage $to
  } else {
    file copy -force $::results/$from.spef $::results/$to.spef
  }

  set channel [open $::results/reports/${to}_repair.txt w]
  puts $channel [list from $from before $before violations $violations \
    lines [list "cells added $added, resized $resized, removed $removed" "routing: $route"]]
  close $channel
}

# Timing of the saved stage TO afresh, the record, and an error for any
# miss or router violation left
proc eco_check_stage {to} {
  set channel [open $::results/reports/${to}_repair.txt]
  set repair [string trim [read $channel]]
  close $channel
  eco_modes $::results/$to.spef
  set after [eco_figures]
  eco_record $::results/reports/$to.txt "ECO of $::design on [dict get $repair from]" \
    [dict get $repair before] $after [dict get $repair lines]

  set violations [dict get $repair violations]
  if {$violations} {
    error "ECO: $violations router violations left, listed in $::results/reports/${to}_drc.rpt"
  }
  set left [eco_misses $after]
  if {[llength $left]} {
    error "ECO: misses left after repair: [join $left {, }]"
  }
}
