# Clock tree from the south clock pin, then repair on the built tree

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl

load_stage 3_place
read_constraints $::env(SDC_FILE)
set_layers

# Clock wires
# The tree is routed on M4 and M5, so its wires are estimated at M5's values
# and not at the platform's clock average, which is nearly three times as
# resistive and would make the tree deeper than it needs to be.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER)
report_cts

# Port budgets against the built tree
# The constraints count input and output delays from the mean clock arrival
# at the registers once the tree exists, so they are read again here, with
# the tree's wires estimated.
estimate_parasitics -placement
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
check_supplies {VDD VSS}
save_stage 4_cts

# Figures
estimate_parasitics -placement
source $flow/common/report.tcl
source $flow/tile/clocks.tcl
report_figures $results/reports/4_cts.txt $::env(LOOP_REGISTER)
report_clock_figures $results/reports/4_cts_clock.txt clk
