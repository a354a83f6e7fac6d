# Clock tree from the south clock pin, its leaves sized by load, then repair

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl
source $flow/tile/clocks.tcl

load_stage 3_place
read_constraints $::env(SDC_FILE)
set_layers

# Tree
# The tree is built as in release 1.0.1, so that the trunk and the leaves at
# the port registers come out the same.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER)
report_cts

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# Leaf buffers
# A leaf that clocks no port register takes the smallest buffer that keeps
# the slew at its registers within the aim at the slow corner. Most of the
# tree's own power is in these buffers, and the leaves at the port registers
# stay as they are, so that the tile's boundary arcs do not move.
set leaf_cells $::env(TREE_LEAF_CELLS)
if {[llength $leaf_cells]} {
  set block [ord::get_db_block]
  set held {}
  foreach register [port_registers clk] {
    set net [[[$block findInst $register] findITerm CLK] getNet]
    dict set held [[[$net getFirstOutput] getInst] getName] 1
  }
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_leaf* $name] || [dict exists $held $name]} {
      continue
    }
    set original [$inst getMaster]
    set net [get_nets [[[$inst findITerm Y] getNet] getName]]
    set sinks [get_pins -of_objects $net -filter "direction == input"]
    foreach cell $leaf_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      set slew 0.0
      foreach pin $sinks {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      if {$slew <= $::env(TREE_LEAF_SLEW)} {
        incr resized
        break
      }
      $inst swapMaster $original
    }
  }
  puts "leaf buffers: [dict size $held] held at port registers, $resized made smaller"
  detailed_placement
  estimate_parasitics -placement
}

# Setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
global_connect
check_placement -verbose

check_constrained
check_supplies {VDD VSS}
save_stage 4_cts

# Figures
estimate_parasitics -placement
source $flow/common/report.tcl
report_figures $results/reports/4_cts.txt $::env(LOOP_REGISTER)
report_clock_figures $results/reports/4_cts_clock.txt clk
