# Fill, the final database, netlist and parasitics

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl
source $flow/tile/parasitics.tcl

load_stage $::env(ROUTED_STAGE)

# Fill
# Only plain fillers go in, of both threshold flavours to match their
# neighbours' implants. Decap cells carry M1 shapes that can come too close
# to the routed wires. Taps stay where the floorplan put them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Every row full
set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict incr used [$box yMin] [$box dx]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![dict exists $used [$box yMin]] || [dict get $used [$box yMin]] != [$box dx]} {
    incr gaps
  }
}
if {$gaps} {
  error "$gaps rows are not filled"
}

check_supplies {VDD VSS}
save_stage final
write_verilog -remove_cells [concat $::env(PHYSICAL_CELLS) $::env(FILL_CELLS)] $results/final.v

# Cell usage without taps and fillers, for the threshold mix, and the
# utilization of the core by every cell but the fillers, as the stages
# before report it
set dbu [$block getDbUnitsPerMicron]
set counts {}
set areas {}
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set name [$master getName]
  dict incr counts $name
  dict set areas $name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set channel [open $results/reports/final_cells.txt w]
foreach name [lsort [dict keys $counts]] {
  puts $channel [format "%8d %10.4f %s" [dict get $counts $name] [dict get $areas $name] $name]
}
close $channel

# Timing on extracted parasitics
set_layers
extract_stage final
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_stage_spef final
source $flow/common/report.tcl
source $flow/tile/clocks.tcl
set channel [open $results/reports/final.txt w]
foreach corner $corners {
  puts $channel "setup_wns_${corner}_ns [format_ns [worst_slack -max -corner $corner]]"
  puts $channel "setup_tns_${corner}_ns [format_ns [total_negative_slack -max -corner $corner]]"
  puts $channel "hold_wns_${corner}_ns [format_ns [worst_slack -min -corner $corner]]"
}
puts $channel "loop_slack_ns [format_ns [loop_slack $::env(LOOP_REGISTER)]]"
set core [$block getCoreArea]
puts $channel "utilization_pct [format %.1f [expr {100.0 * $used_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]"
close $channel
report_clock_figures $results/reports/final_clock.txt clk
