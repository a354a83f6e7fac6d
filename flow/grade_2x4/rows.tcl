# Broadcast and DAC slack of each row of tiles, and the top's worst paths, at a saved stage

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

set stage $::env(REPORT_STAGE)
load_stage $stage
if {[string match {[45]*} $stage] || $stage eq "final"} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FILE)
set_layers
if {[string match 5_* $stage] || $stage eq "final"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set slow [lindex $corners 0]
set fast [lindex $corners end]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc worst_of {paths} {
  if {![llength $paths]} {
    return {}
  }
  get_property [lindex $paths 0] slack
}

# Input pins of a tile that the broadcast drives
proc broadcast_pins {name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    set full [get_full_name $pin]
    if {![regexp {/(clk|scan_en|scan_in\[\d+\]|tile_index\[\d+\])$} $full]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc format_ps {value} {
  if {$value eq {}} {
    return "-"
  }
  format %.1f $value
}

# Tiles by row
set rows [dict create south {} north {}]
set tile_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eps_tile"} {
    dict lappend rows [expr {[[$inst getBBox] yMin] > [[$block getDieArea] dy] / 2 ? "north" : "south"}] $inst
  }
}

set report [open $results/reports/${stage}_rows.txt w]
puts $report [format "%-22s %-6s %12s %12s %12s" tile row broadcast_ss dac_ss dac_hold_ff]
foreach row {south north} {
  set broadcast {}
  set dac {}
  set dac_hold {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $rows $row]] {
    set name [$inst getName]
    set input_slack [worst_of [find_timing_paths -to [broadcast_pins $name] -path_delay max -corner $slow -group_path_count 1]]
    set lanes [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set lanes [lsearch -all -inline -glob [lmap pin $lanes {get_full_name $pin}] */dac_lanes*]
    set port_slack [worst_of [find_timing_paths -through [get_pins $lanes] -to [get_ports dac_data*] \
      -path_delay max -corner $slow -group_path_count 1]]
    set port_hold [worst_of [find_timing_paths -through [get_pins $lanes] -to [get_ports dac_data*] \
      -path_delay min -corner $fast -group_path_count 1]]
    puts $report [format "%-22s %-6s %12s %12s %12s" $name $row [format_ps $input_slack] [format_ps $port_slack] [format_ps $port_hold]]
    lappend broadcast {*}$input_slack
    lappend dac {*}$port_slack
    lappend dac_hold {*}$port_hold
  }
  foreach {figure values} [list broadcast $broadcast dac $dac dac_hold $dac_hold] {
    if {[llength $values]} {
      puts $report [format "%s_%s_worst_ps %.1f" $figure $row [tcl::mathfunc::min {*}$values]]
      puts [format "rows: %s_%s_worst_ps %.1f" $figure $row [tcl::mathfunc::min {*}$values]]
    }
  }
}
puts $report "setup_wns_ps [format %.1f [worst_slack -max -corner $slow]]"
puts $report "hold_wns_ps [format %.1f [worst_slack -min -corner $fast]]"
close $report

# Paths behind the figures
set tile_inputs {}
foreach inst [concat [dict get $rows south] [dict get $rows north]] {
  lappend tile_inputs {*}[broadcast_pins [$inst getName]]
}
report_checks -to $tile_inputs -path_delay max -corner $slow -group_path_count 3 \
  -fields {slew capacitance fanout} > $results/reports/${stage}_rows_broadcast.txt
report_checks -to [get_ports dac_data*] -path_delay max -corner $slow -group_path_count 3 \
  -fields {slew capacitance fanout} > $results/reports/${stage}_rows_dac.txt
report_checks -path_delay max -corner $slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} > $results/reports/${stage}_rows_worst.txt
