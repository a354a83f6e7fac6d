# Clock trees below the trunk's taps, then repair on the built trees

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl
source $flow/top/figures.tcl

load_stage 4_1_trunk
read_constraints $::env(SDC_FILE)
set_layers

# Clock wires
# The trees are routed on M4 to M7, so their wires are estimated at M5's
# values and not at the platform's clock average, which is nearly three
# times as resistive.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set tap [$block findInst clkbuf_tap]
set tap_net [[$tap findITerm Y] getNet]
set ring_net [[$block findBTerm ring_clk] getNet]

# SRAM clock pins off the tap
# Left on it, they would get a tree of their own and be clocked well ahead
# of the registers, so they join the register tree once it is built.
set sram_pins {}
set registers {}
foreach iterm [$tap_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $tap} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
    $iterm disconnect
  } elseif {![string match ICG* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}

# Trees behind the clock gates first
# The tree builder balances a tap's tree against the delay behind each
# clock gate only when that delay is already built, so the gated nets get
# their trees in a first call and the taps in a second. A gated net left
# off the first call would get no tree at all.
proc gated_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  return $nets
}
set tree_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -max_skew $::env(CTS_MAX_SKEW)]
clock_tree_synthesis -clk_nets [concat [gated_nets $tap_net] [gated_nets $ring_net]] {*}$tree_options
clock_tree_synthesis -clk_nets [list [$tap_net getName] [$ring_net getName]] {*}$tree_options
report_cts

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own, at its clock pins, on the input net of
# the nearest leaf buffer, so that it is clocked with the registers and no
# leaf carries the pins' heavy load. The buffer is a size up from the
# leaves', which left the pins 20 to 38 ps late and at 70 ps of slew.
set leaves {}
foreach inst $registers {
  set driver [[[$inst findITerm CLK] getNet] getFirstDriverInst]
  dict set leaves [$driver getName] $driver
}
set pins_of {}
foreach iterm $sram_pins {
  dict lappend pins_of [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name pins} $pins_of {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  set best {}
  dict for {leaf_name leaf} $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] clkbuf_sram_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  puts [format "clock: %s from the input of %s, %.1f um away" $name [$nearest getName] \
    [expr {$best / double([$block getDbUnitsPerMicron])}]]
  incr index
}
detailed_placement
estimate_parasitics -placement

# Central region against the tiles
# A tile's registers see its pin's arrival plus the tree inside the tile,
# which its timing model gives. A chain of buffers after the tap brings the
# mean arrival at the central registers up to theirs, one at a time while
# the gap is over half a buffer's delay.
set slow [lindex $corners 0]
proc central_mean {} {
  mean [dict values [register_latencies clk $::slow]]
}
proc balance_buffer {} {
  lassign [$::tap getLocation] x y
  set dbu [$::block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $::env(BALANCE_BUFFER) -net [$::tap_net getName] \
    -buffer_name clkbuf_balance -net_name clknet_balance -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  estimate_parasitics -placement
  return [get_full_name $buffer]
}
set target [mean [lmap {name range} [tile_arrivals $slow] {mean $range}]]
set central [central_mean]
puts [format "clock: tiles' registers at %.1f ps, central registers at %.1f ps" $target $central]
set balance {}
unset_dont_touch [get_cells [$tap getName]]
while {$target - $central > $::env(BALANCE_TOLERANCE) && [llength $balance] < $::env(BALANCE_BUFFERS_MAX)} {
  lappend balance [balance_buffer]
  set central [central_mean]
}
set_dont_touch [get_cells [concat [$tap getName] $balance]]
puts [format "clock: %d balance buffers, central registers at %.1f ps" [llength $balance] [central_mean]]
detailed_placement

# Port budgets against the built tree
# The constraints count input and output delays from the mean clock arrival
# at the registers once the tree exists, so they are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# Setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
global_connect
check_placement -verbose

check_constrained
check_macros {R0 MY}
check_supplies {VDD VSS}
save_stage 4_cts

# Figures
estimate_parasitics -placement
source $flow/common/report.tcl
report_figures $results/reports/4_cts.txt ""
report_clock_figures $results/reports/4_cts_clock.txt
set channel [open $results/reports/4_cts.txt a]
figure $channel central_utilization_pct [format %.1f [central_utilization]]
close $channel
