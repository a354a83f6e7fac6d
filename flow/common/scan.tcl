# Scan flip-flop swap and chain stitching by location

# Instance names of kept modules that match a pattern, read from the
# synthesized netlist, since the database is linked flat
proc kept_instances {netlist pattern} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set found {}
  foreach {line module name} [regexp -all -inline -line {^\s*(\S+)\s+(\\\S+|\S+)\s*\($} $text] {
    if {[string match $pattern $module]} {
      lappend found [string map {\\ {}} [string trimleft $name \\]]
    }
  }
  return $found
}

# Flip-flops that stay without scan: each item is MODULE_PATTERN/REGISTER_PATTERN
proc scan_exclusions {netlist items} {
  set excluded {}
  foreach item $items {
    set module [lindex [split $item /] 0]
    set register [lindex [split $item /] 1]
    foreach path [kept_instances $netlist $module] {
      foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match "$path/$register" $name]} {
          lappend excluded [$inst getName]
        }
      }
    }
  }
  return $excluded
}

# A new instance of another master under the same name and on the same
# nets, since the scan twin has more pins than the plain cell
proc replace_instance {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

# Swap each plain flip-flop for its scan twin, scan enable on the port.
# The cell map holds pairs of master name prefixes (plain, scan).
proc scan_swap {cell_map enable_port enable_pin excluded} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {plain scan} $cell_map {
      if {![string match $plain* $master]} {
        continue
      }
      if {[$inst getName] in $excluded} {
        puts "scan swap: [$inst getName] stays without scan"
        break
      }
      set twin [$db findMaster $scan[string range $master [string length $plain] end]]
      if {$twin eq "NULL"} {
        error "no scan twin for $master"
      }
      set inst [replace_instance $inst $twin]
      [$inst findITerm $enable_pin] connect $enable
      incr swapped
      break
    }
  }
  puts "scan swap: $swapped flip-flops"
  return $swapped
}

# Scan flip-flops (by master prefix) clocked by one clock
proc scan_flops {clock scan_prefix} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[string match $scan_prefix* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc signal_connections {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      incr count
    }
  }
  return $count
}

proc sort_by_x {insts} {
  lsort -command {apply {{a b} {
    expr {[[$a getBBox] xCenter] - [[$b getBBox] xCenter]}
  }}} $insts
}

# Net on an output pin, made if the pin drives nothing yet
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Order one chain's flip-flops as a U: down the west half of its column and
# back up the east half, in bands that snake from side to side, so that both
# ends lie at the north edge beside the scan ports.
proc scan_order {flops band} {
  set sorted [sort_by_x $flops]
  set half [expr {([llength $sorted] + 1) / 2}]
  set order {}
  foreach side [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] direction {down up} {
    set rows {}
    foreach inst $side {
      dict lappend rows [expr {[[$inst getBBox] yCenter] / $band}] $inst
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set turn 0
    foreach key $keys {
      set row [sort_by_x [dict get $rows $key]]
      if {$turn} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set turn [expr {!$turn}]
    }
  }
  return $order
}

# Stitch balanced chains: flip-flops parted into columns of equal count from
# west to east, chain k between scan_in[k] and scan_out[k].
proc scan_stitch {flops scan_in scan_out data_pin output_pin report} {
  set block [ord::get_db_block]
  set chains [llength $scan_in]
  set sorted [sort_by_x $flops]
  set count [llength $sorted]
  set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set channel [open $report w]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set order [scan_order [lrange $sorted $start $end-1] $band]
    set start $end

    # Scan input port to the first flip-flop
    set net [$block findNet [lindex $scan_in $chain]]
    [[lindex $order 0] findITerm $data_pin] connect $net

    # Each flip-flop to the next
    for {set i 1} {$i < [llength $order]} {incr i} {
      set previous [[lindex $order $i-1] findITerm $output_pin]
      [[lindex $order $i] findITerm $data_pin] connect [output_net $previous]
    }

    # Last flip-flop to the scan output port, whose tie cell goes
    set port [$block findBTerm [lindex $scan_out $chain]]
    set old [$port getNet]
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {![signal_connections $inst]} {
        odb::dbInst_destroy $inst
      }
    }
    $port disconnect
    $port connect [output_net [[lindex $order end] findITerm $output_pin]]
    odb::dbNet_destroy $old

    puts $channel "chain $chain [lindex $scan_in $chain] [lindex $scan_out $chain] [llength $order]"
    foreach inst $order {
      puts $channel "  [$inst getName]"
    }
    puts "scan chain $chain: [llength $order] flip-flops"
  }
  close $channel
}
