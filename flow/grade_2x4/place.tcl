# Repair and detailed placement of the top in two rows of four

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl

load_stage 3_2_place_scan
read_constraints $::env(SDC_FILE)
set_layers
estimate_parasitics -placement

# Port buffers, tie cells and electrical repair
# The DAC buffers land in the south strip under their tiles, and every tied
# pin (the tiles' indices among them) gets a tie cell beside it. The scan enable
# is held by case analysis in every mode, which keeps buffering off its net,
# so it is freed here to get a buffer tree over its loads.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_tie_fanout -separation 1.0
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair on ideal clocks
estimate_parasitics -placement
repair_timing -setup

# Buffers at the input pins
# Repair can leave the first cell of an input tens of um from its pin, as it
# did for the scan inputs, and the top's timing view then lumps that wire
# into the pin's load (4 ps of setup off the flat timing). Each data input
# whose nearest load lies farther than PORT_BUFFER_REACH gets a buffer at
# its pin, just inside the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {$::env(PORT_BUFFER_REACH) * $dbu}]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}

proc buffer_far_inputs {} {
  global block dbu core reach clock_ports
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    lassign [[$bterm getBBox] ll] pin_x pin_y
    set nearest inf
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set nearest [expr {min($nearest, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$nearest <= $reach || $nearest == inf} {
      continue
    }
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 0.3 * $dbu) / double($dbu)}]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -location [list $x $y] \
      -buffer_name port_buffer -net_name port_net
    lappend buffered [format "%s (%.1f um)" [$bterm getName] [expr {$nearest / double($dbu)}]]
  }
  return $buffered
}

set buffered [buffer_far_inputs]
puts "place: [llength $buffered] inputs buffered at their pins: [join $buffered {, }]"

detailed_placement
improve_placement

# Legalization moves repair buffers along the narrow strips by up to tens of
# um, and left scan_in[3]'s only load 47 um from its pin in the first pass,
# so the inputs are checked again on the legal places.
set buffered [buffer_far_inputs]
puts "place: [llength $buffered] more inputs buffered at their pins after legalization: [join $buffered {, }]"
detailed_placement
global_connect
check_placement -verbose

check_constrained
check_macros {R0 MY}
check_supplies {VDD VSS}
save_stage 3_place

# Figures
estimate_parasitics -placement
source $flow/common/report.tcl
report_figures $results/reports/3_place.txt ""
