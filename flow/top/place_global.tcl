# Timing-driven global placement around the fixed tiles and SRAMs

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

load_stage 2_4_scan_swap
read_constraints $::env(SDC_FILE)
set_layers

# Ring node cells into their region
set block [ord::get_db_block]
set group [odb::dbGroup_create [$block findRegion ring_node] ring_node]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_ring_node.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "place: $members cells in the ring node's region"

global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage 3_1_place_gp
