# Slack from the first to the second stage of each named synchronizer

set top $::env(SYNC_TOP)
set synchronizers $::env(SYNC_INSTANCES)

# Corners, netlist and extraction
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(SYNC_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(SYNC_NETLIST)
link_design $top
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SYNC_SPEF_$corner)
}
read_sdc $::env(SYNC_SDC)
set_propagated_clock [all_clocks]

# Both stages by name
# The netlist is flat, so the synchronizer's hierarchy is part of each
# flip-flop's name (u_ring_node.u_sample_busy_sync/stage1_q$_SDFF_PP1_).
proc stage_cell {instance stage} {
  set found {}
  foreach cell [get_cells *] {
    if {[string match "$instance/${stage}_q*" [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    puts "FAIL: [llength $found] flip-flops match $instance/${stage}_q"
    exit 1
  }
  return [lindex $found 0]
}

proc data_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      return $pin
    }
  }
  puts "FAIL: no D pin on [get_full_name $cell]"
  exit 1
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  puts "FAIL: no clock pin on [get_full_name $cell]"
  exit 1
}

# Slack and capture clock of the one path, taken at once because the next
# search frees the path
proc path_slack {from to delay corner} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] != 1} {
    puts "FAIL: no timed path from [get_full_name $from] to [get_full_name $to] ($delay, $corner)"
    exit 1
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint_clock]]]
}

# Setup at SS and hold at FF
# The resolution time is what is left of the ring_clk period once clock to
# output, wires, gates, setup and skew are taken. It is the setup slack with
# the clock's setup uncertainty set to 0, since the uncertainty is margin.
set rows {}
foreach instance $synchronizers {
  set first [stage_cell $instance stage1]
  set second [stage_cell $instance stage2]
  set from [clock_pin $first]
  set to [data_pin $second]
  lassign [path_slack $from $to max SS] setup clock
  lassign [path_slack $from $to min FF] hold
  puts "\n$instance: [get_full_name $first] to [get_full_name $second]"
  report_checks -from $from -to $to -path_delay max -corner SS -format full_clock_expanded -fields {cap slew} \
    -digits 1
  report_checks -from $from -to $to -path_delay min -corner FF -format full_clock_expanded -fields {cap slew} \
    -digits 1
  lappend rows [list $instance $clock $from $to $setup $hold]
}

# Resolution time, with the uncertainty of each capture clock at 0
set clocks {}
foreach row $rows {
  if {[lindex $row 1] ni $clocks} {
    lappend clocks [lindex $row 1]
  }
}
set_clock_uncertainty -setup 0 [get_clocks $clocks]

puts "\nSynchronizer first to second stage (ps)"
puts [format "%-32s %-9s %10s %10s %14s" instance clock "setup SS" "hold FF" "resolution SS"]
set failed 0
foreach row $rows {
  lassign $row instance clock from to setup hold
  lassign [path_slack $from $to max SS] resolution
  puts [format "%-32s %-9s %10.1f %10.1f %14.1f" $instance $clock $setup $hold $resolution]
  if {$setup < 0 || $hold < 0} {
    set failed 1
  }
}
if {$failed} {
  puts "FAIL: a synchronizer stage misses timing"
  exit 1
}
