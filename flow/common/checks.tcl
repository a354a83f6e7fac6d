# Checks that end a stage with an error

# Every endpoint timed, every register clocked, no loop
proc check_constrained {} {
  tee -variable messages -quiet {check_setup -verbose}
  puts -nonewline $messages
  set warnings [regexp -all -inline -line {^Warning: .*$} $messages]
  if {[llength $warnings]} {
    error "constraints leave gaps: [join $warnings { }]"
  }
}

# Macros and hardened blocks placed, inside the die, on the grid, in an
# allowed orientation and apart from each other
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    foreach coordinate $corners {
      if {$coordinate % $grid} {
        lappend faults "$name is off the manufacturing grid"
        break
      }
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
      if {[lindex $corners 0] < [lindex $other_box 2] && [lindex $other_box 0] < [lindex $corners 2] &&
          [lindex $corners 1] < [lindex $other_box 3] && [lindex $other_box 1] < [lindex $corners 3]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $corners
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {, }]"
  }
}

# Every supply pin on a supply net of its kind, every grid connected. Before
# detailed placement the cells sit off their rows, so only the grid itself
# is checked for connection then.
proc check_supplies {nets {stage placed}} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr unconnected
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are not on a supply net"
  }
  set options {}
  if {$stage eq "floorplan"} {
    lappend options -floorplanning
  }
  foreach net $nets {
    check_power_grid -net $net {*}$options
  }
}
