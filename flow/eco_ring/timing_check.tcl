# Both modes timed afresh on the saved ECO and its extraction

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/eco.tcl
source $flow/common/checks.tcl
source $flow/eco_ring/common.tcl

load_stage 6_timing
set_layers
eco_check_stage 6_timing

# New registers clocked and every endpoint timed, in both modes
foreach mode {func shift} {
  set_mode $mode
  check_constrained
}

# Worst paths through the new cells, each mode and corner
set new_pins [get_pins -hierarchical *eco_*/*]
set channel [open $results/reports/6_timing_eco_paths.txt w]
foreach mode {func shift} {
  set_mode $mode
  foreach corner $corners {
    set scene [eco_scene $mode $corner]
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -through $new_pins -path_delay $delay -scene $scene] 0]
      set line [format "%-6s %-3s %-6s %8.3f ns  %s" $mode $corner $kind [expr {[get_property $path slack] / 1000.0}] \
        [get_full_name [get_property $path endpoint]]]
      puts $line
      puts $channel $line
    }
  }
}
close $channel
