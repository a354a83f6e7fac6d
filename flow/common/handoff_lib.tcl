# Timing model of one level, one mode and one corner, on the hand-off's parasitics

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

load_stage final
set corner [lindex $corners 0]

# The model is written from the hand-off's constraints without their driving
# cells, which write_timing_model would count into every arc.
set channel [open $::env(HANDOFF_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $channel] {}]
close $channel

# Case analysis taken off the ports in HANDOFF_RELEASE
# The shift constraints hold scan_en at 1, which leaves it without arcs and
# in OpenSTA stops the clock at every clock gate. This timer passes the
# clock either way. Free, scan_en is timed as a port.
set released {}
if {[info exists ::env(HANDOFF_RELEASE)]} {
  set released $::env(HANDOFF_RELEASE)
}
foreach port $released {
  set pattern "^\\s*set_case_analysis\\s+\\S+\\s+\\\[get_ports\\s+\\{?[regsub -all {[][\\]} $port {\\&}]\\}?\\\]\\s*$"
  if {![regsub -all -line $pattern $constraints {} constraints]} {
    error "$::env(HANDOFF_SDC): no case analysis on $port to take off"
  }
  if {[regexp -line "^\\s*set_case_analysis\\s.*\\m$port\\M" $constraints]} {
    error "$::env(HANDOFF_SDC): $port keeps a case analysis in another form"
  }
}

set sdc [file rootname $::env(HANDOFF_LIB)].model.sdc
set channel [open $sdc w]
puts $channel $constraints
close $channel

# The parasitics are read again after the constraints, so that the output
# loads are timed on them.
set_layers
read_spef -corner $corner $::env(HANDOFF_SPEF)
read_constraints $sdc
read_spef -corner $corner $::env(HANDOFF_SPEF)
file delete $sdc

# Every clock gate must pass the clock once scan_en is free. A gate that
# passes none leaves the registers behind it untimed, and the model
# without their arcs.
proc first_register {pin registers} {
  set front [list $pin]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[dict exists $registers [get_full_name $cell]]} {
          return $cell
        }
        lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
    set front $next
  }
  return {}
}

if {[llength $released]} {
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set gates [get_cells -hierarchical -filter "ref_name =~ $::env(HANDOFF_CLOCK_GATES)"]
  set blocked {}
  foreach gate $gates {
    set register [first_register [get_pins -of_objects $gate -filter "direction == output"] $registers]
    if {$register eq "" || ![llength [find_timing_paths -to [get_pins -of_objects $register -filter "direction == input"]]]} {
      lappend blocked [get_full_name $gate]
    }
  }
  puts "handoff_lib: [llength $gates] clock gates, [llength $blocked] without a timed register behind them"
  if {[llength $blocked]} {
    error "no timed register behind [join [lrange $blocked 0 4] {, }]"
  }
}

set library [file rootname [file tail $::env(HANDOFF_LIB)]]
write_timing_model -corner $corner -library_name $library -cell_name $design $::env(HANDOFF_LIB)
