# Routing of the nets that the ECO changed, then the antenna check

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/top/figures.tcl
source $flow/eco_ring/common.tcl

load_stage 4_place
set_layers
set block [ord::get_db_block]
set start_nets [read_net_terminals $results/1_start_connections.txt]

# Nets to route again
# New nets and nets whose terminals differ from the start's. An incremental
# global route follows the edits made while it runs, and these were made
# in earlier sessions, so each such net is touched again once it starts.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental
set rerouted {}
dict for {name terminals} [net_terminals] {
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq $terminals} {
    continue
  }
  set net [$block findNet $name]
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $results/reports/5_route_congestion.rpt
puts "route: [llength $rerouted] nets to route again"

# Detailed route and antennas
set drc_file $results/reports/5_route_drc.rpt
set antenna_file $results/reports/5_route_antenna.rpt
lappend rerouted {*}[route_detail $drc_file]
set antenna_nets [repair_antenna_nets $antenna_file $drc_file]
set violations [count_violations $drc_file]
set unrouted [unrouted_nets]
puts "route: $violations router violations, [llength $unrouted] nets without wires"
puts "route: $antenna_nets nets over the antenna ratio"

set channel [open $results/reports/5_route.txt w]
puts $channel "nets routed again [llength $rerouted]"
puts $channel "router violations $violations"
puts $channel "nets without wires [llength $unrouted]"
puts $channel "antenna nets $antenna_nets"
foreach name $rerouted {
  puts $channel "  $name"
}
close $channel

if {$violations} {
  error "$violations router violations, listed in $drc_file"
}
if {[llength $unrouted]} {
  error "nets without wires: [join [lrange $unrouted 0 19] {, }]"
}
if {$antenna_nets} {
  error "$antenna_nets nets over the antenna ratio, listed in $antenna_file"
}

# The database is written before extraction, which drops the router's
# patches.
global_connect
save_stage 5_route
extract_stage 5_route
