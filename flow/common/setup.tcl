# Libraries, design loading and stage files shared by both levels

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Technology and cells
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Corners
# A stage names the corners it times. Each corner gets the cell libraries of
# every threshold flavour, then the views of macros and hardened blocks.
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(LIB_FILES_$corner) $::env(ADDITIONAL_LIBS) $::env(ADDITIONAL_LIBS_$corner)] {
    read_liberty -corner $corner $lib
  }
}

# Cells that no step may add
set_dont_use $::env(DONT_USE)

proc load_netlist {netlist} {
  read_verilog $netlist
  link_design $::design
}

proc load_stage {name} {
  read_db $::results/$name.odb
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Wire parasitics and layers
proc set_layers {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Constraints
# A constraint that names no object is an error here, so a renamed port or
# register never leaves a path silently unconstrained.
proc read_constraints {sdc} {
  tee -variable messages -quiet [list read_sdc $sdc]
  puts -nonewline $messages
  set unmatched [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} $messages]
  if {[llength $unmatched]} {
    error "$sdc: [llength $unmatched] warnings of constraints that match nothing"
  }
}
