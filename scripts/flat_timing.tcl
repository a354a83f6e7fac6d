# Flat timing of the top with every hardened tile, one corner a session

set corner $::env(FLAT_CORNER)
set block $::env(FLAT_BLOCK)
set clock_name clk
set failed 0

proc value_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set skew_limit [value_or FLAT_SKEW_LIMIT_PS 100]
set insertion_limit [value_or FLAT_INSERTION_LIMIT_PS 595]
set offset_limit [value_or FLAT_PORT_OFFSET_LIMIT_PS 50]
set slack_limit [value_or FLAT_MIN_SLACK_PS 0]

# Libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# Parasitics, the top's own and one copy of the tile's for each instance
set tile_cells [dict create]
foreach cell [get_cells -filter "ref_name == $block" *] {
  dict set tile_cells [get_full_name $cell] $cell
}
set tiles [lsort -dictionary [dict keys $tile_cells]]
if {![llength $tiles]} {
  puts "FAIL: no instance of $block in $::env(FLAT_TOP)"
  exit 1
}
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_BLOCK_SPEF)
}

# Register clock pins by name, SRAMs aside, and the register of each cell
set macros $::env(FLAT_MACROS)
proc register_clock_pins {args} {
  set found [dict create]
  foreach pin [all_registers {*}$args -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::macros} {
      continue
    }
    set name [get_full_name $pin]
    dict set found $name $pin
    dict set ::register_of [get_full_name $cell] $name
  }
  return $found
}

# Level of a hierarchical name: its tile instance, or top
proc level_of {name} {
  foreach tile $::tiles {
    if {[string first "$tile/" $name] == 0} {
      return $tile
    }
  }
  return top
}

# Clock tree
# Until the tree is built, registers hang straight on a level's clock input.
# Clocks then stay ideal, and insertion, skew and port register arrivals
# can't be measured.
set registers [register_clock_pins]
set bare 0
set clock_nets [list [get_nets $clock_name]]
foreach tile $tiles {
  lappend clock_nets [get_nets "$tile/$clock_name"]
}
foreach net $clock_nets {
  foreach pin [get_pins -of_objects $net] {
    if {[dict exists $registers [get_full_name $pin]]} {
      incr bare
    }
  }
}
set ::clock_tree_built [expr {$bare == 0}]

# Functional constraints of the top
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set registers [register_clock_pins -rise_clock $clock_name]

puts ""
puts "Flat timing of $::env(FLAT_TOP) with [llength $tiles] instances of $block at $corner"
puts "parasitics: $::env(FLAT_PARASITICS)"
if {$::clock_tree_built} {
  puts "clocks: propagated through the built tree"
} else {
  puts "clocks: ideal, since $bare register clock pins sit on a level's clock input (no tree yet)"
}

# Clock arrival of each register, midway between early and late. The
# derates are symmetric, so this is the underated insertion delay. A rising
# arrival at a clock pin of a rising-edge register comes from the clock's
# rising edge.
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

set arrivals [dict create]
set members [dict create top {}]
foreach tile $tiles {
  dict set members $tile {}
}
dict for {name pin} $registers {
  dict set arrivals $name [expr {$::clock_tree_built ? [clock_arrival $pin] : 0.0}]
  dict lappend members [level_of $name] $name
}

# Registers on port paths of each level: the tile's own pins, and the top's
# ports. Scan and clock pins carry no functional path.
proc path_registers {level side paths} {
  set found {}
  foreach path $paths {
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::register_of $cell]} {
      set name [dict get $::register_of $cell]
      if {[dict exists $::registers $name] && [level_of $name] eq $level} {
        lappend found $name
      }
    }
  }
  lsort -unique $found
}

proc functional {pins direction} {
  set kept {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq $direction
        && ![regexp {(^|/)(clk|ring_clk|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} {
      lappend kept $pin
    }
  }
  return $kept
}

set many 1000000
set port_registers [dict create]
set inputs [functional [all_inputs -no_clocks] input]
set outputs [functional [all_outputs] output]
dict set port_registers top [lsort -unique [concat \
  [path_registers top endpoint [find_timing_paths -from $inputs -path_delay max \
    -group_path_count $many -endpoint_path_count 1]] \
  [path_registers top startpoint [find_timing_paths -to $outputs -path_delay max \
    -group_path_count $many -endpoint_path_count 64]]]]
foreach tile $tiles {
  set pins [get_pins -of_objects [dict get $tile_cells $tile]]
  set tile_inputs [functional $pins input]
  set tile_outputs [functional $pins output]
  dict set port_registers $tile [lsort -unique [concat \
    [path_registers $tile endpoint [find_timing_paths -through $tile_inputs -path_delay max \
      -group_path_count $many -endpoint_path_count 1]] \
    [path_registers $tile startpoint [find_timing_paths -through $tile_outputs -path_delay max \
      -group_path_count $many -endpoint_path_count 64]]]]
}

# Loop of each tile's phase accumulator, back to itself: its register
# count, the worst path's start and end registers, and its slack
proc loop_path {tile} {
  set loop [get_cells "$tile/$::env(LOOP_REGISTER)"]
  if {![llength $loop]} {
    return ""
  }
  set paths [find_timing_paths -from $loop -to $loop -path_delay max \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  set ends {}
  foreach side {startpoint endpoint} {
    lappend ends [get_full_name [get_cells -of_objects [get_property $path $side]]]
  }
  list [llength $loop] {*}$ends [get_property $path slack]
}

# Table by level
set slow [expr {$corner eq [value_or FLAT_SLOW_CORNER SS]}]
set offset_worst 0.0
set loop_worst ""
set loop_missing 0
set loops [dict create]
set unmeasured 0
puts ""
set heading [format "%-18s %9s %8s %8s %8s %9s %10s" level registers "mean ps" "min ps" "max ps" \
  "port regs" "offset ps"]
puts [expr {$slow ? [format "%s %10s" $heading "loop ps"] : $heading}]
foreach level [concat top $tiles] {
  set times {}
  foreach name [dict get $members $level] {
    lappend times [dict get $arrivals $name]
  }
  if {![llength $times]} {
    puts "FAIL: no register of $clock_name in $level"
    incr failed
    incr unmeasured
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offset 0.0
  foreach name [dict get $port_registers $level] {
    set offset [expr {max($offset, abs([dict get $arrivals $name] - $mean))}]
  }
  set offset_worst [expr {max($offset_worst, $offset)}]
  set loop ""
  if {$slow && $level ne "top"} {
    set found [loop_path $level]
    if {$found eq ""} {
      set loop_missing 1
      set loop "none"
    } else {
      dict set loops $level $found
      set loop [lindex $found end]
      set loop_worst [expr {$loop_worst eq "" ? $loop : min($loop_worst, $loop)}]
      set loop [format %.1f $loop]
    }
  }
  if {$::clock_tree_built} {
    set row [format "%-18s %9d %8.1f %8.1f %8.1f %9d %10.1f" $level [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [llength [dict get $port_registers $level]] $offset]
  } else {
    set row [format "%-18s %9d %8s %8s %8s %9d %10s" $level [llength $times] - - - \
      [llength [dict get $port_registers $level]] -]
  }
  puts [expr {$slow ? [format "%s %10s" $row $loop] : $row}]
}

# Checks against the targets
set all_times [dict values $arrivals]
set earliest [tcl::mathfunc::min {*}$all_times]
set insertion [tcl::mathfunc::max {*}$all_times]
set skew [expr {$insertion - $earliest}]
set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]

proc worst_path {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc verdict {name value limit ok {note ""}} {
  puts [format "%-22s %10s %10s  %s%s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}] $note]
  if {!$ok} {
    incr ::failed
  }
  if {$value eq "none"} {
    incr ::unmeasured
  }
}

puts ""
puts [format "%-22s %10s %10s  %s" check "value ps" "limit ps" result]
foreach {name delay} {"setup slack" max "hold slack" min} {
  set path [worst_path $delay]
  if {$path eq ""} {
    verdict $name none ">= $slack_limit" 0 "  (no constrained path)"
    continue
  }
  set slack [get_property $path slack]
  verdict $name [format %.1f $slack] ">= $slack_limit" [expr {$slack >= $slack_limit}] \
    "  ([get_full_name [get_property $path endpoint]])"
}
if {$::clock_tree_built} {
  puts [format "%-22s %10.1f" "insertion min" $earliest]
  puts [format "%-22s %10.1f" "insertion mean" $mean]
  if {$slow} {
    verdict "insertion max" [format %.1f $insertion] "<= $insertion_limit" \
      [expr {$insertion <= $insertion_limit}]
  } else {
    puts [format "%-22s %10.1f" "insertion max" $insertion]
  }
  verdict "skew" [format %.1f $skew] "<= $skew_limit" [expr {$skew <= $skew_limit}]
  verdict "port register offset" [format %.1f $offset_worst] "<= $offset_limit" \
    [expr {$offset_worst <= $offset_limit}]
} else {
  foreach {name limit} [list "insertion max" "<= $insertion_limit" skew "<= $skew_limit" \
      "port register offset" "<= $offset_limit"] {
    verdict $name none $limit 0 "  (no clock tree)"
  }
}
if {$slow} {
  if {$loop_missing || $loop_worst eq ""} {
    verdict "loop slack" none ">= $slack_limit" 0 "  (no path of $::env(LOOP_REGISTER) in some tile)"
  } else {
    verdict "loop slack" [format %.1f $loop_worst] ">= $slack_limit" [expr {$loop_worst >= $slack_limit}]
  }
}

# Rows of tiles
# With FLAT_ROWS (such as "south=0,2,4,6 north=1,3,5,7", by tile index) each
# row gets its registers' insertion and skew, the worst slack of its tiles'
# inputs, and the worst slack of the DAC ports that its tiles drive, at this
# corner: setup at the slow corner and hold at the others.
if {[info exists ::env(FLAT_ROWS)] && [string trim $::env(FLAT_ROWS)] ne ""} {
  set delay [expr {$slow ? "max" : "min"}]
  puts ""
  puts [format "%-8s %8s %8s %8s %8s %12s %10s" row "min ps" "mean ps" "max ps" "skew ps" "inputs ps" "dac ps"]
  foreach entry $::env(FLAT_ROWS) {
    lassign [split $entry =] row indices
    set row_tiles {}
    foreach tile $tiles {
      if {[regexp {\[(\d+)\]} $tile -> index] && $index in [split $indices ,]} {
        lappend row_tiles $tile
      }
    }
    if {[llength $row_tiles] != [llength [split $indices ,]]} {
      puts "FAIL: row $row names tiles $indices, found [llength $row_tiles]"
      incr failed
      continue
    }
    set times {}
    set input_pins {}
    set lane_pins {}
    foreach tile $row_tiles {
      foreach name [dict get $members $tile] {
        lappend times [dict get $arrivals $name]
      }
      set pins [get_pins -of_objects [dict get $tile_cells $tile]]
      lappend input_pins {*}[functional $pins input]
      foreach pin [functional $pins output] {
        if {[string match */dac_lanes* [get_full_name $pin]]} {
          lappend lane_pins $pin
        }
      }
    }
    # A path found is gone at the next search, so each slack is read at once.
    set slacks {}
    foreach pins [list $input_pins $lane_pins] to [list {} [list -to [get_ports dac_data*]]] {
      set paths [find_timing_paths -through $pins {*}$to -path_delay $delay -group_path_count 1]
      lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    }
    if {![llength $times] || "" in $slacks} {
      puts "FAIL: row $row has [llength $times] registers and slacks \"$slacks\" of its inputs and DAC ports"
      incr failed
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-8s %8.1f %8.1f %8.1f %8.1f %12.1f %10.1f" $row $low \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}] {*}$slacks]
  }
  puts "(insertion of the row's tile registers; inputs and dac: worst [expr {$slow ? "setup" : "hold"}] slack)"
}

# Loop table
# Written only by a run at the slow corner on extracted parasitics that
# measured every check, since it is a deliverable committed from this run.
proc write_loop_table {file_name commit} {
  set rows {}
  foreach tile $::tiles {
    lassign [dict get $::loops $tile] count start end slack
    lappend rows [list $tile "``$::env(LOOP_REGISTER)`` ($count)" "``$start``" "``$end``" \
      [format %+.1f $slack]]
  }
  set title "Accumulator loop slack per tile"
  set out [open $file_name.new w]
  puts $out $title
  puts $out [string repeat = [string length $title]]
  puts $out ""
  puts $out "This table was generated by scripts/flat_timing.tcl (make flat-timing-SS)\
    from commit $commit, at $::corner on extracted parasitics\
    ($::env(FLAT_BLOCK_SPEF) for each tile, $::env(FLAT_TOP_SPEF) for the top)."
  puts $out ""
  puts $out ".. list-table::"
  puts $out "   :header-rows: 1"
  puts $out ""
  foreach row [concat [list {"Tile" "Loop registers" "Startpoint" "Endpoint" "Slack (ps)"}] $rows] {
    puts $out "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] {
      puts $out "     - $cell"
    }
  }
  close $out
  file rename -force $file_name.new $file_name
}

set loop_table [value_or FLAT_LOOP_TABLE ""]
if {$slow && $loop_table ne ""} {
  set commit [value_or FLAT_COMMIT ""]
  if {"estimated" in [value_or FLAT_PARASITIC_KINDS estimated]} {
    puts "loop table: not written, since the parasitics are estimated"
  } elseif {$unmeasured} {
    puts "loop table: not written, since not every check was measured"
  } elseif {$commit eq ""} {
    puts "FAIL: loop table not written, since no commit was given"
    incr failed
  } else {
    write_loop_table $loop_table $commit
    puts "loop table: $loop_table (commit $commit)"
  }
}

puts ""
if {$failed} {
  puts "FAIL: $failed checks of flat timing at $corner"
  exit 1
}
puts "PASS: flat timing at $corner"
exit 0
