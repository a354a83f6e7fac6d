# A hand-off SDC of one corner read in a session of its own, without the
# sign-off command's procedures, against the worst slacks of the mode's constraints

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

if {[llength $corners] != 1} {
  error "CORNERS must name one corner, not [llength $corners]: $corners"
}
set corner [lindex $corners 0]

load_stage final
set_layers

read_spef -corner $corner $::env(HANDOFF_SPEF)
read_constraints $::env(HANDOFF_SDC)
read_spef -corner $corner $::env(HANDOFF_SPEF)

if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  error "$::env(HANDOFF_SDC) loads the sign-off command's procedures"
}

# Same worst slacks to a thousandth of a picosecond
set channel [open $::env(HANDOFF_SLACKS)]
set expected [read $channel]
close $channel
set misses 0
set report [open $::env(HANDOFF_REPORT) w]
puts $report [format "%-10s %12s %12s %s" figure "mode SDC" "hand-off" result]
foreach figure [list setup_$corner hold_$corner] side {max min} {
  if {![dict exists $expected $figure]} {
    error "$::env(HANDOFF_SLACKS) has no $figure"
  }
  set original [dict get $expected $figure]
  set slack [format %.4f [worst_slack -$side -corner $corner]]
  set result [expr {abs($slack - $original) <= 0.001 ? "same" : "MISS"}]
  if {$result eq "MISS"} {
    incr misses
  }
  puts $report [format "%-10s %12.4f %12.4f %s" $figure $original $slack $result]
}
close $report

set channel [open $::env(HANDOFF_REPORT)]
puts -nonewline [read $channel]
close $channel
if {$misses} {
  error "$::env(HANDOFF_SDC): $misses worst slacks differ from the mode's constraints"
}
