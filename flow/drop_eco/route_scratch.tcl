# Scratch session of the ECO's route: the changed nets alone, from a DEF in
# which every other net is special wiring

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

# The design comes from the DEF: the router keeps special wiring as it is,
# and nets that reach over the top layer would be routed again, so no
# other net may stay a regular net here.
read_def $::env(SCRATCH_DEF)
source $platform/setRC.tcl
set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(ECO_TOP_LAYER)
set_routing_layers -signal $bottom-$top -clock $bottom-$top

# Violations of the routed nets
# The router's closing check also counts held wires against the blockages
# that stand for their own non-default spacing, which no route can change,
# so only violations with a routed net among their sources count.
proc routed_violations {file} {
  set routed {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set routed [string map {\\ {}} [$net getName]] 1
    }
  }
  set count 0
  set listed 0
  set sourced 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    incr listed [regexp {^\s*violation type:} $line]
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    incr sourced
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[dict exists $routed [string map {\\ {}} $name]]} {
        incr count
        break
      }
    }
  }
  close $channel
  if {$sourced != $listed} {
    error "$file: $listed violations, $sourced with their sources"
  }
  return $count
}

proc antenna_nets {file} {
  tee -variable messages -quiet [list check_antennas -report_file $file]
  puts -nonewline $messages
  if {![regexp -line {Found (\d+) net violations} $messages -> nets]} {
    error "the antenna check gave no count of violations"
  }
  return $nets
}

# Routes
global_route -congestion_report_file $::env(SCRATCH_REPORTS)/congestion.rpt
detailed_route -output_drc $::env(SCRATCH_REPORTS)/drc.rpt -verbose 1 \
  -bottom_routing_layer $bottom -top_routing_layer $top

# Antennas
# The kit has no diode cell, so a net over the ratio gets a bridge to a
# higher layer within the ECO's range.
if {[antenna_nets $::env(SCRATCH_REPORTS)/antenna.rpt]} {
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(SCRATCH_REPORTS)/drc.rpt -verbose 1 \
    -bottom_routing_layer $bottom -top_routing_layer $top
  antenna_nets $::env(SCRATCH_REPORTS)/antenna.rpt
}

set violations [routed_violations $::env(SCRATCH_REPORTS)/drc.rpt]
set channel [open $::env(SCRATCH_REPORTS)/violations.txt w]
puts $channel $violations
close $channel
puts "scratch: $violations router violations on the routed nets"
write_def $::env(SCRATCH_ROUTED)
