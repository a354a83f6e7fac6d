# Figures of the top across the hierarchy (clock arrival, skew, the central
# region's utilization) and the parasitics of a routed stage

# Arrival of a clock's rising edge at a pin, midway between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  expr {($early + $late) / 2.0}
}

# Latency of each of the top's own registers by instance name. SRAMs,
# tiles and clock gates are left out, as sign-off leaves them out of the
# mean.
proc register_latencies {clock corner} {
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      continue
    }
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne {}} {
      dict set latencies [get_full_name $cell] $arrival
    }
  }
  return $latencies
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock tree delay inside the tile, as its timing model for the corner
# gives it (min_clock_tree_path or max_clock_tree_path) for a rising edge
# of the given slew at its pin
proc tile_tree_delay {corner kind slew} {
  set lib [lindex $::env(ADDITIONAL_LIBS_$corner) 0]
  if {![info exists ::tile_model($lib)]} {
    set channel [open $lib]
    set ::tile_model($lib) [read $channel]
    close $channel
  }
  set text $::tile_model($lib)
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
  if {![regexp $pattern $text -> template values]} {
    error "no $kind clock tree path in $lib"
  }
  set values [split [string map {" " ""} $values] ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\)}]
  regexp $pattern $text -> index
  set index [split [string map {" " ""} $index] ,]

  # Linear between the table's points, held at its ends
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set upper [lindex $index $i]
    if {$slew <= $upper} {
      set lower [lindex $index $i-1]
      set share [expr {($slew - $lower) / ($upper - $lower)}]
      return [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
    }
  }
  return [lindex $values end]
}

# Arrival at each tile's registers, earliest and latest: the pin's arrival
# plus the tree inside
proc tile_arrivals {corner} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */clk] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] ne "eps_tile"} {
      continue
    }
    set arrival [clock_arrival $pin clk $corner]
    set slew [get_property $pin slew_max]
    dict set arrivals [get_full_name $cell] [list \
      [expr {$arrival + [tile_tree_delay $corner min $slew]}] [expr {$arrival + [tile_tree_delay $corner max $slew]}]]
  }
  return $arrivals
}

# Registers that take an input port or drive an output port of a clock
proc port_registers {clock} {
  set sources [lmap pin [get_property [get_clocks $clock] sources] {get_full_name $pin}]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach path [find_timing_paths -from $inputs -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_name [get_property $path endpoint_clock]] eq $clock} {
      dict set registers [get_full_name [[get_property $path endpoint] instance]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    if {[get_name [get_property $path startpoint_clock]] eq $clock} {
      dict set registers [get_full_name [[get_property $path startpoint] instance]] 1
    }
  }
  return [dict keys $registers]
}

# One line a figure, to the log and to a file
proc figure {channel name value {note ""}} {
  set line [string trimright "$name $value $note"]
  puts $channel $line
  puts $line
}

# Insertion delay, skew and port-register offset of the sample clock over
# the whole hierarchy, and of the ring clock at the top, at each corner
proc report_clock_figures {file} {
  set channel [open $file w]
  foreach corner $::corners {
    foreach clock {clk ring_clk} {
      set latencies [register_latencies $clock $corner]
      set values [dict values $latencies]
      set top_mean [mean $values]
      set earliest [tcl::mathfunc::min {*}$values]
      set latest [tcl::mathfunc::max {*}$values]
      figure $channel ${clock}_top_mean_${corner}_ps [format %.1f $top_mean]
      figure $channel ${clock}_top_skew_${corner}_ps [format %.1f [expr {$latest - $earliest}]]

      if {$clock eq "clk"} {
        set tiles [tile_arrivals $corner]
        foreach {name range} $tiles {
          set earliest [expr {min($earliest, [lindex $range 0])}]
          set latest [expr {max($latest, [lindex $range 1])}]
        }
        figure $channel clk_tile_mean_${corner}_ps [format %.1f [mean [lmap {name range} $tiles {mean $range}]]]
        figure $channel clk_insertion_${corner}_ps [format %.1f $latest]
        figure $channel clk_skew_${corner}_ps [format %.1f [expr {$latest - $earliest}]]
      }

      set worst 0.0
      set worst_register ""
      foreach register [port_registers $clock] {
        if {[dict exists $latencies $register]} {
          set offset [expr {abs([dict get $latencies $register] - $top_mean)}]
          if {$offset > $worst} {
            set worst $offset
            set worst_register $register
          }
        }
      }
      figure $channel ${clock}_port_register_offset_${corner}_ps [format %.1f $worst] $worst_register
    }
  }

  # Slew at the register clock pins, worst over the loaded corners
  set slew 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  figure $channel clock_pin_slew_ps [format %.1f $slew]
  close $channel
}

# Cells and SRAMs of the central region over its area, the full die height
# between the fourth and fifth tiles
proc central_utilization {} {
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eps_tile"} {
      lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  set left [lindex $tiles 3 1]
  set right [lindex $tiles 4 0]
  set die [$block getDieArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $left && [$box xMax] <= $right} {
      set used [expr {$used + double([$box dx]) * [$box dy]}]
    }
  }
  expr {100.0 * $used / (double($right - $left) * [$die dy])}
}

# Parasitics of a routed stage, extracted once and read for every corner
proc extract_stage {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::results/$name.spef
  }
}
