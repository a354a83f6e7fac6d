# Constraints of one mode that stand alone, from the final timing session

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

load_stage final
set_layers

proc read_final_spef {} {
  foreach corner $::corners {
    read_spef -corner $corner $::results/final.spef
  }
}

# Final timing
# The parasitics are read before the constraints, so that the port budgets
# find the built tree's mean arrival, and again after them, so that the
# output loads are timed.
set sdc $::env(MODE_SDC)
read_final_spef
set ::clock_tree_built 1
read_constraints $sdc
read_final_spef

set channel [open $::env(HANDOFF_SLACKS) w]
foreach corner $corners {
  puts $channel "setup_$corner [format %.4f [worst_slack -max -corner $corner]]"
  puts $channel "hold_$corner [format %.4f [worst_slack -min -corner $corner]]"
}
close $channel

# Reference pins and propagated clocks in force, as the session writes them
set written $results/[file rootname [file tail $::env(HANDOFF_SDC)]].written.sdc
write_sdc $written
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
file delete $written
set references {}
set propagated {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin (\[get_pins \{[^\}]+\}\])} \
         $line -> kind clock pin]} {
    dict lappend references $clock $pin
  } elseif {[regexp {^set_propagated_clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
    lappend propagated $clock
  }
}

# Each clock's budgets must count from one pin, the one that the
# procedure gives again in this session.
proc reference_of {clock} {
  if {![dict exists $::references $clock]} {
    error "no port delay of $clock counts from a reference pin"
  }
  set pins [lsort -unique [dict get $::references $clock]]
  if {[llength $pins] != 1} {
    error "the port delays of $clock count from [llength $pins] pins"
  }
  set pin [lindex $pins 0]
  set again [lindex [at_mean_arrival $clock] 3]
  if {[get_full_name [subst $pin]] ne [get_full_name $again]} {
    error "$clock: the delays count from $pin, the procedure now gives [get_full_name $again]"
  }
  return $pin
}

# Resolved text
# The line that loads the procedures gives way to the clocks' propagation,
# which the procedures set, and each call to the value it returned. Every
# other line stays as written.
set channel [open $sdc]
set lines [split [read -nonewline $channel] \n]
close $channel
set output {}
set number 0
set sourced 0
foreach line $lines {
  incr number
  if {[regexp {^\s*#} $line]} {
    lappend output $line
  } elseif {[regexp {^\s*source\s+\S+\s*$} $line]} {
    if {[incr sourced] > 1 || [info commands at_mean_arrival] eq ""} {
      error "$sdc:$number: only the file of the sign-off command's procedures can be replaced"
    }
    if {![llength $propagated]} {
      error "$sdc: no clock is propagated"
    }
    lappend output "# Each budget counts from the register nearest its clock's mean arrival"
    lappend output "# in the final layout at [join $corners { and }], given as the reference pin,"
    lappend output "# and the clocks are propagated through the built trees."
    lappend output "set_propagated_clock \[get_clocks {[lsort $propagated]}\]"
  } elseif {[regexp {^(\s*set\s+\w+\s+)\[at_mean_arrival\s+(\w+)\]\s*$} $line -> head clock]} {
    lappend output "$head\[list -clock $clock -reference_pin [reference_of $clock]\]"
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|\msource\M} $line]} {
    error "$sdc:$number: no resolved form for: $line"
  } else {
    lappend output $line
  }
  if {$number == 1} {
    lappend output "# Written by flow/common/handoff_sdc.tcl from [file tail $sdc] on the final layout"
  }
}

set channel [open $::env(HANDOFF_SDC) w]
puts $channel [join $output \n]
close $channel
puts "handoff_sdc: [file tail $::env(HANDOFF_SDC)] with reference pins of [join [dict keys $references] {, }]"
