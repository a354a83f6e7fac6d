# Global route on M2 to M5, with repair on the routed parasitics

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl

load_stage 4_cts
set_layers

# Wires estimated before the constraints for the mean clock arrival, and
# again after them for the output loads
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# Routing resources
# Each layer keeps a share of its tracks back for the detailed router's
# vias and pin access.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -verbose -congestion_report_file $results/reports/5_1_grt_congestion.rpt

# Repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/5_1_grt_congestion_repaired.rpt
global_connect
check_placement -verbose

check_constrained
check_supplies {VDD VSS}
save_stage 5_1_grt

# Figures
estimate_parasitics -global_routing
source $flow/common/report.tcl
source $flow/tile/clocks.tcl
report_figures $results/reports/5_1_grt.txt $::env(LOOP_REGISTER)
report_clock_figures $results/reports/5_1_grt_clock.txt clk
