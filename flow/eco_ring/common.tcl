# Shared by the stages of the ring handshake ECO

# The start's folder is the released build, which no stage may write to.
if {[file normalize $::env(RESULTS_DIR)] eq [file normalize [file dirname $::env(ECO_START)]]} {
  error "RESULTS_DIR is the start's folder [file dirname $::env(ECO_START)]"
}

# Start records
# One line a cell (name, master, origin, orientation, status), and in the
# connections one a cell (name, master, kind) and one a signal pin,
# tab-separated, so that later stages and the patch script can compare
# with the start without a second database.
proc write_cells {file} {
  set channel [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $channel [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]] \t]
  }
  close $channel
}

proc write_connections {file} {
  set block [ord::get_db_block]
  set channel [open $file w]
  foreach inst [$block getInsts] {
    puts $channel [join [list inst [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] getType]] \t]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      puts $channel [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [[$iterm getNet] getName]] \t]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
      continue
    }
    puts $channel [join [list port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]] \t]
  }
  close $channel
}

proc read_cells {file} {
  set cells {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set cells [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  return $cells
}

# Terminals of each signal net, as INSTANCE/PIN and PORT, from a connection
# record or from the loaded database
proc read_net_terminals {file} {
  set nets {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      pin {dict lappend nets [lindex $fields 4] "[lindex $fields 1]/[lindex $fields 2]"}
      port {dict lappend nets [lindex $fields 3] [lindex $fields 1]}
    }
  }
  close $channel
  dict map {name terminals} $nets {lsort $terminals}
}

proc net_terminals {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terminals {}
    foreach iterm [$net getITerms] {
      lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend terminals [$bterm getName]
    }
    dict set nets [$net getName] [lsort $terminals]
  }
  return $nets
}

# Cells of the start that are gone, resized, or moved or turned
proc start_changes {start_cells} {
  set block [ord::get_db_block]
  set removed {}
  set resized {}
  set moved {}
  dict for {name record} $start_cells {
    lassign $record master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend removed $name
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  list $removed $resized $moved
}

proc new_cells {start_cells} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Cells that drive nothing
# Removed over and over, since each removal can leave its drivers without
# a load. Flip-flops, clock gates, macros, blocks and physical cells stay.
proc driven_loads {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    incr loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
  }
  return $loads
}

proc sweep_candidate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  if {[string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

proc sweep_dead_cells {} {
  set block [ord::get_db_block]
  set removed {}
  set pending [lmap inst [$block getInsts] {$inst getName}]
  while {[llength $pending]} {
    set next {}
    foreach name $pending {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![sweep_candidate $inst] || [driven_loads $inst]} {
        continue
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        lappend nets $net
        if {[$iterm getIoType] ne "OUTPUT" && [$net getFirstDriverInst] ne "NULL"} {
          lappend next [[$net getFirstDriverInst] getName]
        }
      }
      lappend removed $name
      odb::dbInst_destroy $inst
      foreach net [lsort -unique $nets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
    set pending [lsort -unique $next]
  }
  return $removed
}

# Initial places of new cells
# Each new cell goes to the centroid of the other pins on its signal nets,
# over a few rounds, since new cells also connect to each other. Clock
# nets and wide nets (the scan enable) would only pull towards the middle.
# A synchronizer's new first stage starts at its second stage, so that the
# wire between the two stays short.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc synchronizer_partners {insts} {
  set partners {}
  foreach inst $insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string first / $name] < 0 || ![string match *DFF* $master]} {
      continue
    }
    set prefix [string range $name 0 [string last / $name]]
    foreach other $insts {
      if {$other ne $inst && [string match SDF* [[$other getMaster] getName]] &&
          [string equal -length [string length $prefix] $prefix [$other getName]]} {
        dict set partners $name [$other getName]
      }
    }
  }
  return $partners
}

proc place_at_centroids {insts {rounds 4}} {
  set located {}
  foreach inst $insts {
    set new([$inst getName]) 1
  }
  set partners [synchronizer_partners $insts]
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set other_name [$other_inst getName]
          if {$other_inst eq $inst} {
            continue
          }
          if {[info exists new($other_name)]} {
            if {![dict exists $located $other_name]} {
              continue
            }
            lassign [dict get $located $other_name] x y
          } else {
            lassign [pin_point $other] x y
          }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [[lindex [$bterm getBPins] 0] getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count} {
        dict set located [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    dict for {name partner} $partners {
      if {[dict exists $located $partner]} {
        dict set located $name [dict get $located $partner]
      }
    }
  }
  foreach inst $insts {
    if {![dict exists $located [$inst getName]]} {
      error "[$inst getName] has no placed neighbour to go beside"
    }
    lassign [dict get $located [$inst getName]] x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

proc distance {inst other} {
  set a [$inst getBBox]
  set b [$other getBBox]
  expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}
}

# Detailed route of the nets without wires
# A pin that the router finds no access to (DRT-1231) stops it, also on a
# net that the ECO left alone. That net loses its wires too, and the router
# runs again, up to five times. Returns those nets.
proc route_detail {drc_file} {
  set block [ord::get_db_block]
  set attempts 0
  set retried {}
  while {[catch {detailed_route -output_drc $drc_file -verbose 1 \
                  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)} message]} {
    if {[incr attempts] > 5 || ![regexp {No access point for (\S+)/([^/\s]+)\.} $message -> inst_name pin]} {
      error $message
    }
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    puts "route: no access to $inst_name/$pin, [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend retried [$net getName]
  }
  return $retried
}

# Violations in the router's report
proc count_violations {file} {
  set channel [open $file]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $violations
}

# Nets over the antenna ratio, as the check counts them in its messages
proc antenna_nets {report_file} {
  tee -variable messages -quiet [list check_antennas -report_file $report_file]
  puts -nonewline $messages
  if {![regexp -line {Found (\d+) net violations} $messages -> nets]} {
    error "the antenna check gave no count of violations"
  }
  return $nets
}

# Antenna repair
# The kit has no diode cell, so a net over the ratio gets a bridge to a
# higher layer, and the router then cleans up around it. Returns the nets
# still over the ratio.
proc repair_antenna_nets {report_file drc_file} {
  set nets [antenna_nets $report_file]
  if {$nets} {
    repair_antennas -jumper_only
    route_detail $drc_file
    set nets [antenna_nets $report_file]
  }
  return $nets
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Clock leaves
# A clock's own tree runs from its port through buffers and inverters, never
# through a clock gate. Its leaves are the nets of that tree that clock
# flip-flops, and a new flip-flop joins the leaf of the nearest start
# flip-flop.
proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match *DFF* $master] || [string match SDF* $master]}
}

proc is_clock_buffer {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![is_clock_buffer $driver]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

proc clock_leaves {port start_cells} {
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set queue [list $root]
  set leaves {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[is_clock_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[is_flop $inst] && [dict exists $start_cells [$inst getName]]} {
        lappend sinks $inst
      }
    }
    if {[llength $sinks] && $net ne $root} {
      dict set leaves $net $sinks
    }
  }
  return $leaves
}

proc join_nearest_leaf {inst start_cells} {
  set clock_pin [$inst findITerm CLK]
  set port [clock_port [$clock_pin getNet]]
  if {$port eq {}} {
    error "[$inst getName] is not clocked from a port through buffers"
  }
  set best {}
  dict for {leaf sinks} [clock_leaves $port $start_cells] {
    foreach sink $sinks {
      set gap [distance $inst $sink]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $leaf $sink]
      }
    }
  }
  lassign $best gap leaf sink
  if {$leaf ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $leaf
  }
  puts [format "clock: %s on %s, beside %s (%.1f um)" [$inst getName] [$leaf getName] [$sink getName] \
    [expr {$gap / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# A new scan flip-flop's enable joins the net of the nearest start scan
# flip-flop, a leaf of the scan enable's buffer tree, rather than the port.
proc join_nearest_scan_enable {inst start_cells} {
  set pin $::env(SCAN_ENABLE_PIN)
  set best {}
  foreach other [[ord::get_db_block] getInsts] {
    if {![dict exists $start_cells [$other getName]]
        || ![string match $::env(SCAN_CELL_PREFIX)* [[$other getMaster] getName]]} {
      continue
    }
    set net [[$other findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gap [distance $inst $other]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $net $other]
    }
  }
  if {$best eq {}} {
    error "no start scan flip-flop for the enable of [$inst getName]"
  }
  lassign $best gap net other
  set enable [$inst findITerm $pin]
  if {$net ne [$enable getNet]} {
    $enable disconnect
    $enable connect $net
  }
  puts [format "scan: %s enable on %s, beside %s (%.1f um)" [$inst getName] [$net getName] [$other getName] \
    [expr {$gap / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
