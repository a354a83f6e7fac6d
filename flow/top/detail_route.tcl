# Detailed route, held to no violation

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/top/figures.tcl

load_stage 5_1_grt
set_layers
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set violations_file $results/reports/5_2_route_drc.rpt
detailed_route -output_drc $violations_file -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 5_2_route

set channel [open $violations_file]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router violations: $violations"
if {$violations} {
  error "$violations violations left after detailed routing, listed in $violations_file"
}

# Figures on extracted parasitics
extract_stage 5_2_route
source $flow/common/report.tcl
report_figures $results/reports/5_2_route.txt ""
report_clock_figures $results/reports/5_2_route_clock.txt
