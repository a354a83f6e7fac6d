# A hand-off SDC read in a session of its own, without the sign-off
# command's procedures, against the worst slacks of the mode's constraints

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

load_stage final
set_layers

proc read_final_spef {} {
  foreach corner $::corners {
    read_spef -corner $corner $::results/final.spef
  }
}

read_final_spef
read_constraints $::env(HANDOFF_SDC)
read_final_spef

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
foreach corner $corners {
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
}
close $report

set channel [open $::env(HANDOFF_REPORT)]
puts -nonewline [read $channel]
close $channel
if {$misses} {
  error "$::env(HANDOFF_SDC): $misses worst slacks differ from the mode's constraints"
}
