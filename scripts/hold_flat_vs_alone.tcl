# Hold slack of every endpoint inside the tile, timed alone or in the flat top

set side $::env(HOLD_SIDE)
set block $::env(HOLD_BLOCK)
set mode $::env(HOLD_MODE)
set out_name $::env(HOLD_OUT)
set started [clock seconds]

# Libraries, netlists and parasitics
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HOLD_BLOCK_NETLIST)
if {$side eq "alone"} {
  link_design $block
  read_spef $::env(HOLD_BLOCK_SPEF)
  set tiles [list ""]
} elseif {$side eq "flat"} {
  read_verilog $::env(HOLD_TOP_NETLIST)
  link_design $::env(HOLD_TOP)
  set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block" *] {get_full_name $cell}]]
  if {![llength $tiles]} {
    puts "Error: no instance of $block in $::env(HOLD_TOP)"
    exit 1
  }
  read_spef $::env(HOLD_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(HOLD_BLOCK_SPEF)
  }
} else {
  puts "Error: HOLD_SIDE must be alone or flat, not $side"
  exit 1
}

# Constraints
# Sign-off writes the tile's mode constraints in ns, whereas the top's are
# written in the libraries' ps. Every figure below is read back in ps.
if {$side eq "alone"} {
  set_cmd_units -time ns -capacitance fF
  read_sdc $::env(HOLD_BLOCK_SDC)
  set_cmd_units -time ps -capacitance fF
} else {
  # Both layouts are final, so the port budgets of the top's constraints
  # are taken from the built trees' mean arrival, as in flat timing.
  set ::clock_tree_built 1
  read_sdc $::env(HOLD_TOP_SDC)
  set_propagated_clock [all_clocks]
}
puts "loaded in [expr {[clock seconds] - $started}] s"

# Hold-checked inputs of each library cell, D, SI and SE of the flip-flops
# and ENA and SE of the clock gates
set checked [dict create]
proc hold_ports {view} {
  set name [$view name]
  if {![dict exists $::checked $name]} {
    set ports {}
    foreach arcs [$view timing_arc_sets] {
      if {[$arcs role] eq "hold"} {
        lappend ports [[$arcs to] bus_name]
      }
    }
    dict set ::checked $name [lsort -unique $ports]
  }
  dict get $::checked $name
}

# Tile of a hierarchical name, and the name inside it
proc split_name {name} {
  foreach tile $::tiles {
    if {$tile eq ""} {
      return [list "" $name]
    }
    if {[string first "$tile/" $name] == 0} {
      return [list $tile [string range $name [string length "$tile/"] end]]
    }
  }
  return [list top $name]
}

set endpoints [dict create]
foreach instance [sta::network_leaf_instances] {
  set view [$instance liberty_cell]
  if {$view eq "NULL"} {
    continue
  }
  set ports [hold_ports $view]
  if {![llength $ports]} {
    continue
  }
  set name [get_full_name $instance]
  if {[lindex [split_name $name] 0] eq "top"} {
    continue
  }
  foreach port $ports {
    dict set endpoints "$name/$port" ""
  }
}

# Clock pin of each register, for the launch clock of a startpoint
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}

# Worst hold path to every endpoint
set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
puts "[llength $ends] hold paths in [expr {[clock seconds] - $started}] s"

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# Path ends go stale once another query updates the search, so every
# figure of them is read before any clock pin's arrival.
set rows [dict create]
set launches [dict create]
foreach end $ends {
  set pin [get_property $end endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set name [get_full_name $pin]
  lassign [split_name $name] tile inside
  if {$tile eq "top"} {
    continue
  }
  set start [get_property $end startpoint]
  set start_name [get_full_name $start]
  if {[get_property $start is_port]} {
    set kind port
  } else {
    lassign [split_name $start_name] start_tile start_inside
    if {$start_tile eq $tile} {
      set kind inside
    } elseif {$start_tile eq "top"} {
      set kind top
    } else {
      set kind tile
    }
    set cell [get_full_name [get_cells -of_objects $start]]
    if {[dict exists $clock_pin_of $cell]} {
      dict set launches $name [dict get $clock_pin_of $cell]
    }
    if {$kind eq "inside"} {
      set start_name $start_inside
    }
  }
  dict set endpoints $name ""
  dict set rows $name [list [ps [$end slack]] $kind $start_name - [ps [$end data_arrival_time]] \
    [ps [$end target_clk_delay]] [ps [$end margin]] [ps [$end data_required_time]]]
}
unset ends

# Launch clock arrival, early
dict for {name pin} $launches {
  dict set rows $name [lreplace [dict get $rows $name] 3 3 [format %.3f [get_property $pin arrival_min_rise]]]
}

# Table
# An endpoint without a constrained hold path gets "none" in every column.
set out [open $out_name.new w]
puts $out "# hold $mode $side $::env(HOLD_CORNER) $block [llength $tiles]"
puts $out [join {tile endpoint slack_ps start_kind start launch_ps arrival_ps capture_ps library_ps required_ps} \t]
set untimed 0
foreach name [lsort -dictionary [dict keys $endpoints]] {
  lassign [split_name $name] tile inside
  set label [expr {$tile eq "" ? "-" : $tile}]
  if {[dict exists $rows $name]} {
    puts $out [join [concat [list $label $inside] [dict get $rows $name]] \t]
  } else {
    puts $out [join [concat [list $label $inside] [lrepeat 8 none]] \t]
    incr untimed
  }
}
puts $out "# end"
close $out
file rename -force $out_name.new $out_name
puts "[dict size $endpoints] endpoints in [llength $tiles] tiles, $untimed without a hold path,\
  written to $out_name in [expr {[clock seconds] - $started}] s"
exit 0
