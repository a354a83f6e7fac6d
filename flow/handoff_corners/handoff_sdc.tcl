# Constraints of one mode at one corner that stand alone, from the final layout

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

# The sign-off times one corner a session, and its port budgets count from
# that corner's register nearest the mean clock arrival. With two corners
# loaded the procedure gives one register for both.
if {[llength $corners] != 1} {
  error "CORNERS must name one corner, not [llength $corners]: $corners"
}
set corner [lindex $corners 0]

load_stage final
set_layers

# Final timing on the hand-off's extraction
# The parasitics are read before the constraints, so that the port budgets
# find the built tree's mean arrival, and again after them, so that the
# output loads are timed.
set sdc $::env(MODE_SDC)
read_spef -corner $corner $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_constraints $sdc
read_spef -corner $corner $::env(HANDOFF_SPEF)

set channel [open $::env(HANDOFF_SLACKS) w]
puts $channel "setup_$corner [format %.4f [worst_slack -max -corner $corner]]"
puts $channel "hold_$corner [format %.4f [worst_slack -min -corner $corner]]"
close $channel

# Reference pins and propagated clocks in force
set written [file rootname $::env(HANDOFF_SLACKS)].written.sdc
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

# Each clock's budgets must count from one pin, the one that the procedure
# gives again in this session.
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
# and each call to the value it returned. Every other line stays as written.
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
    lappend output "# in the final layout at $corner, given as the reference pin, and the"
    lappend output "# clocks are propagated through the built trees. These pins hold at $corner"
    lappend output "# only, so every corner has a file of its own."
    lappend output "set_propagated_clock \[get_clocks {[lsort $propagated]}\]"
  } elseif {[regexp {^(\s*set\s+\w+\s+)\[at_mean_arrival\s+(\w+)\]\s*$} $line -> head clock]} {
    lappend output "$head\[list -clock $clock -reference_pin [reference_of $clock]\]"
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|\msource\M} $line]} {
    error "$sdc:$number: no resolved form for: $line"
  } else {
    lappend output $line
  }
  if {$number == 1} {
    lappend output "# Written by flow/handoff_corners/handoff_sdc.tcl from [file tail $sdc] for the $corner corner"
  }
}

set channel [open $::env(HANDOFF_SDC) w]
puts $channel [join $output \n]
close $channel
puts "handoff_sdc: [file tail $::env(HANDOFF_SDC)] at $corner with reference pins of [join [dict keys $references] {, }]"
