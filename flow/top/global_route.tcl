# Global route on M2 to M7, with repair on the routed parasitics

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl
source $flow/top/figures.tcl

load_stage 4_cts
set_layers
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Routing resources
# Each layer keeps a share of its tracks back for the detailed router's vias
# and pin access. M8 and M9 carry the power mesh only.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -verbose -congestion_report_file $results/reports/5_1_grt_congestion.rpt

# Timing on the routes, before repair
estimate_parasitics -global_routing
source $flow/common/report.tcl
report_figures $results/reports/5_1_grt_routed.txt ""

# Repair on the routes
# Only timing is repaired here. The slew, load and fanout limits hold on the
# routes, and a repair of limits at this point buffers every net over the
# tiles against crosstalk, which no limit asks for: 8,300 buffers and an
# overflow in the first run.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/5_1_grt_congestion_repaired.rpt
global_connect
check_placement -verbose

check_constrained
check_macros {R0 MY}
check_supplies {VDD VSS}
save_stage 5_1_grt

# Figures
estimate_parasitics -global_routing
report_figures $results/reports/5_1_grt.txt ""
report_clock_figures $results/reports/5_1_grt_clock.txt
set channel [open $results/reports/5_1_grt.txt a]
figure $channel central_utilization_pct [format %.1f [central_utilization]]
close $channel
