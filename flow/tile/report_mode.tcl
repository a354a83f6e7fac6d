# Timing of a stage with a built tree under the constraints of another mode

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/tile/parasitics.tcl

set stage $::env(REPORT_STAGE)
load_stage $stage
set_layers

# Parasitics by the stage's kind, read before the constraints so that the
# port budgets find the tree's mean arrival, and again after them so that
# the output loads are timed
proc load_parasitics {stage} {
  switch $::env(PARASITICS) {
    placement {
      set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    extraction {
      read_stage_spef $stage
    }
  }
}

load_parasitics $stage
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
load_parasitics $stage

set mode [file rootname [file tail $::env(SDC_FILE)]]
set file $results/reports/${stage}_$mode.txt
set channel [open $file w]
foreach corner $corners {
  puts $channel "setup_wns_${corner}_ns [format %.3f [expr {[worst_slack -max -corner $corner] / 1000.0}]]"
  puts $channel "hold_wns_${corner}_ns [format %.3f [expr {[worst_slack -min -corner $corner] / 1000.0}]]"
}
close $channel
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 3 >> $file
  report_checks -path_delay min -corner $corner -group_path_count 3 >> $file
}
tee -file $results/reports/${stage}_${mode}_setup_check.txt {check_setup -verbose}
