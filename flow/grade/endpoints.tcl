# Worst endpoints of a routed stage as the flow's ECO times them: both modes
# loaded on one extraction, setup at the slow corner and hold at the fast one

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/eco.tcl

load_stage $::env(ENDPOINTS_STAGE)
set_layers
eco_modes $::env(ENDPOINTS_SPEF)

set slow [lindex $::corners 0]
set fast [lindex $::corners end]
set channel [open $::env(ENDPOINTS_OUT) w]
foreach {side corner} [list max $slow min $fast] {
  tee -variable text -quiet [list report_checks -path_delay $side -scene $corner \
    -group_path_count $::env(ENDPOINTS_COUNT) -endpoint_path_count 1 -format end -digits 4]
  set rows 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(?:\s+\(\S+\))?$} $line -> endpoint required arrival slack]} {
      puts $channel [join [list $side $corner $endpoint $slack] \t]
      incr rows
    }
  }
  if {$rows == 0} {
    error "endpoints: no endpoint read at $corner ($side)"
  }
}
close $channel
