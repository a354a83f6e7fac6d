# Scan chains stitched by location, and the checks of the placed netlist

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/scan.tcl
source $flow/common/checks.tcl

load_stage 3_1_place_gp
read_constraints $::env(SDC_FILE)
set_layers

set scan_in {}
set scan_out {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend scan_in "scan_in\[$chain\]"
  lappend scan_out "scan_out\[$chain\]"
}
set flops [scan_flops clk $::env(SCAN_CELL_PREFIX)]
scan_stitch $flops $scan_in $scan_out $::env(SCAN_IN_PIN) $::env(SCAN_OUT_PIN) $results/scan_chains.txt

check_constrained
check_macros $::env(MACRO_ORIENTATIONS)
check_supplies {VDD VSS} floorplan

save_stage 3_2_place_scan
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $results/3_2_place_scan.v
