# Timing of the routed ECO on OpenROAD's extraction, and the final files
#
# Nothing is repaired here. A miss stops the stage, since the ECO may only
# route and use further spare cells.

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/eco.tcl
source $flow/common/checks.tcl
source $flow/grade/extraction.tcl

load_stage 2_route
set_layers
set block [ord::get_db_block]

# Final database, netlist and parasitics
save_stage final
write_verilog -remove_cells [concat $::env(PHYSICAL_CELLS) $::env(FILL_CELLS)] $results/final.v
extract_def final final

# Both modes at both corners
eco_modes $results/final.spef
set figures [eco_figures]
foreach mode {func shift} {
  set_mode $mode
  check_constrained
}

# Worst paths through the spare cells that the ECO connected, each mode and
# corner
set channel [open $results/1_connect_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel
set pins {}
foreach name $changed {
  if {[string match spare_*_low $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "timing: changed net $name is not in the database"
  }
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]] && [$iterm getIoType] eq "OUTPUT"} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

set channel [open $results/reports/final.txt w]
dict for {name value} $figures {
  puts $channel [format "%-34s %s" $name $value]
}
puts $channel ""
puts $channel "worst paths through the connected spare cells"
foreach mode {func shift} {
  set_mode $mode
  foreach corner $corners {
    set scene [eco_scene $mode $corner]
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -through $pins -path_delay $delay -scene $scene] 0]
      puts $channel [format "%-6s %-3s %-6s %8.3f ns  %s" $mode $corner $kind [expr {[get_property $path slack] / 1000.0}] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $channel

set_mode func
foreach corner $corners {
  report_checks -through $pins -path_delay max -scene $corner -group_path_count 5 \
    -fields {slew capacitance fanout} > $results/reports/final_changed_setup_$corner.txt
  report_checks -through $pins -path_delay min -scene $corner -group_path_count 5 \
    -fields {slew capacitance fanout} > $results/reports/final_changed_hold_$corner.txt
}

set misses [eco_misses $figures]
if {[llength $misses]} {
  error "timing: misses in [join $misses {, }] (reports/final.txt)"
}
