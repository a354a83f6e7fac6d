# Slack of the top's paths through each pin of its hardened tiles, one mode at one corner

set block $::env(BOUNDARY_BLOCK)
set mode $::env(BOUNDARY_MODE)
set corner $::env(BOUNDARY_CORNER)

# Libraries and netlist
# The LEFs tell the SDC's clock arrival search which masters are blocks, and
# it leaves their clock pins out of the mean as the sign-off does.
foreach lef $::env(BOUNDARY_LEFS) {
  read_lef $lef
}
foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BOUNDARY_NETLIST)
link_design $::env(BOUNDARY_TOP)

set tiles [get_cells -filter "ref_name == $block" *]
if {[llength $tiles] != $::env(BOUNDARY_INSTANCES)} {
  puts "Error: [llength $tiles] instances of $block, $::env(BOUNDARY_INSTANCES) expected"
  exit 1
}

# Clock gates in scan shift
# OpenSTA passes no clock through an integrated clock gate whose test enable
# is held at 1 and leaves the registers behind it untimed. The sign-off times
# them, so those enables are released, ahead of the SDC, whose search for
# the mean clock arrival must see those registers too.
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ $::env(BOUNDARY_GATES)"]
  if {[llength $gates]} {
    set_logic_dc [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
}

# The SDC picks its reference registers from the clock arrivals, so the
# extraction is read first. The reduced nets that the timer keeps from that
# search miss the SDC's loads, and a second read replaces them.
read_spef $::env(BOUNDARY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(BOUNDARY_SPEF)

# Every driver with a load must carry the extraction. Unread inputs and
# unused outputs of cells and SRAMs have none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+ } $annotation] != 2} {
  puts "Error: cannot read the parasitic annotation report"
  puts $annotation
  exit 1
}
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {[llength $missing]} {
  puts "Error: [llength $missing] loaded drivers without parasitics: [lrange $missing 0 9]"
  exit 1
}

set_cmd_units -time ps
set channel [open $::env(BOUNDARY_OUT) w]
puts $channel "session $mode $corner instances [llength $tiles] worst_setup [format %.3f [worst_slack -max]]\
 worst_hold [format %.3f [worst_slack -min]] unloaded_unannotated $unloaded"

# Worst slack of the paths through each tile pin over the instances, and
# the shortest period of the clocks at its clock pins
proc slack_of {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

set worst {}
set periods {}
foreach tile [get_cells $tiles] {
  set instance [get_full_name $tile]
  foreach pin [get_pins -of_objects $tile] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    set name [get_property $pin lib_pin_name]
    dict set worst $name direction $direction
    foreach side {max min} {
      set slack [slack_of $pin $side]
      if {$slack ne "" && (![dict exists $worst $name $side] || $slack < [lindex [dict get $worst $name $side] 0])} {
        dict set worst $name $side [list $slack $instance]
      }
    }
    foreach clock [get_property $pin clocks] {
      if {[get_property $pin is_clock]} {
        set period [get_property $clock period]
        if {![dict exists $periods $name] || $period < [lindex [dict get $periods $name] 0]} {
          dict set periods $name [list $period [get_full_name $clock]]
        }
      }
    }
  }
}

foreach name [lsort -dictionary [dict keys $worst]] {
  set line [list pin $mode $corner $name [dict get $worst $name direction]]
  foreach side {max min} {
    if {[dict exists $worst $name $side]} {
      lassign [dict get $worst $name $side] slack instance
      lappend line [format %.3f $slack] $instance
    } else {
      lappend line none -
    }
  }
  puts $channel [join $line]
}
dict for {name clock} $periods {
  puts $channel [join [list period $mode $corner $name [format %.3f [lindex $clock 0]] [lindex $clock 1]]]
}
puts $channel "end $mode $corner"
close $channel
