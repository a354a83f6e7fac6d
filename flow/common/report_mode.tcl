# Timing of a saved stage under the constraints of another mode

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

load_stage $::env(REPORT_STAGE)
read_constraints $::env(SDC_FILE)
set_layers
estimate_parasitics -placement

set mode [file rootname [file tail $::env(SDC_FILE)]]
set slow [lindex $corners 0]
set fast [lindex $corners end]
set file $results/reports/$::env(REPORT_STAGE)_$mode.txt
set channel [open $file w]
puts $channel "setup_wns_ns [format %.3f [expr {[worst_slack -max -corner $slow] / 1000.0}]]"
puts $channel "hold_wns_ns [format %.3f [expr {[worst_slack -min -corner $fast] / 1000.0}]]"
close $channel
report_checks -path_delay min_max -corner $slow -group_path_count 3 >> $file
report_checks -path_delay min -corner $fast -group_path_count 3 >> $file
tee -file $results/reports/$::env(REPORT_STAGE)_${mode}_setup_check.txt {check_setup -verbose}
