# Fill, the final database, netlist and parasitics

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl
source $flow/top/figures.tcl

load_stage $::env(ROUTED_STAGE)
set_layers

# Fill
# Plain fillers only: decap cells carry M1 shapes that can come too close
# to the routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Every row full
set block [ord::get_db_block]
set row_length {}
foreach row [$block getRows] {
  dict incr row_length [[$row getBBox] yMin] [[$row getBBox] dx]
}
set used {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict incr used [[$inst getBBox] yMin] [[$inst getBBox] dx]
  }
}
set gaps 0
dict for {y length} $row_length {
  if {![dict exists $used $y] || [dict get $used $y] != $length} {
    incr gaps
  }
}
if {$gaps} {
  error "$gaps rows are not filled"
}

check_macros {R0 MY}
check_supplies {VDD VSS}
save_stage final
write_verilog -remove_cells [concat $::env(PHYSICAL_CELLS) $::env(FILL_CELLS)] $results/final.v

# Timing on extracted parasitics
# The constraints are read once the parasitics are in, so that the port
# budgets count from the register nearest the extracted mean, as sign-off
# takes it.
extract_stage final
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr cells
  }
}
set channel [open $results/reports/final.txt w]
foreach corner $corners {
  figure $channel setup_wns_${corner}_ns [format %.3f [expr {[worst_slack -max -corner $corner] / 1000.0}]]
  figure $channel setup_tns_${corner}_ns [format %.3f [expr {[total_negative_slack -max -corner $corner] / 1000.0}]]
  figure $channel hold_wns_${corner}_ns [format %.3f [expr {[worst_slack -min -corner $corner] / 1000.0}]]
}
figure $channel cells $cells
figure $channel central_utilization_pct [format %.1f [central_utilization]]
close $channel
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew capacitance fanout} > $results/reports/final_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 > $results/reports/final_hold_$corner.txt
}
report_clock_figures $results/reports/final_clock.txt
