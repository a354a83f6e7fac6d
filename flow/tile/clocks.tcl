# Clock tree figures: insertion delay, skew, port registers and pin slew

# Latency of each register's rising clock edge at one corner, midway between
# its early and late arrival, by instance name
proc clock_latencies {clock corner} {
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      dict set latencies [get_full_name [$pin instance]] [expr {($early + $late) / 2.0}]
    }
  }
  return $latencies
}

# Registers that take an input port or drive an output port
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
    dict set registers [get_full_name [[get_property $path endpoint] instance]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    dict set registers [get_full_name [[get_property $path startpoint] instance]] 1
  }
  return [dict keys $registers]
}

proc report_clock_figures {file clock} {
  set registers [port_registers $clock]
  set channel [open $file w]
  foreach corner $::corners {
    set latencies [clock_latencies $clock $corner]
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    set worst_register ""
    foreach register $registers {
      if {[dict exists $latencies $register]} {
        set offset [expr {abs([dict get $latencies $register] - $mean)}]
        if {$offset > $worst} {
          set worst $offset
          set worst_register $register
        }
      }
    }
    set lines [list \
      "insertion_${corner}_ps [format %.1f $mean]" \
      "earliest_${corner}_ps [format %.1f [tcl::mathfunc::min {*}$values]]" \
      "latest_${corner}_ps [format %.1f [tcl::mathfunc::max {*}$values]]" \
      "skew_${corner}_ps [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]" \
      "port_register_offset_${corner}_ps [format %.1f $worst] $worst_register"]
    foreach line $lines {
      puts $channel $line
      puts $line
    }
  }

  # Slew at the register clock pins, worst over the loaded corners
  set slew 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $channel "clock_pin_slew_ps [format %.1f $slew]"
  puts "clock_pin_slew_ps [format %.1f $slew]"
  puts $channel "port_registers [llength $registers]"
  close $channel
}
