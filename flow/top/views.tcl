# Abstract views of the top: LEF and one timing model a corner

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

load_stage final
set corner [lindex $corners 0]
set views $results/views
file mkdir $views

# The model is written from the constraints without their driving cells,
# which write_timing_model would count into every arc.
set channel [open $::env(SDC_FILE)]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $channel] {}]
close $channel
set channel [open $views/$design.sdc w]
puts $channel $constraints
close $channel

# Timing on the final extraction
# The parasitics are read before the constraints, so that the port budgets
# count from the register nearest the extracted mean, as in the final stage.
set_layers
read_spef -corner $corner $results/final.spef
set ::clock_tree_built 1
read_constraints $views/$design.sdc

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Obstructions of the abstract
# With -bloat_occupied_layers every layer in use is blocked over the
# bounding box of all shapes: the implants and the M8 and M9 supply mesh
# too, and 23 nm past the north and south edges, where the ends of the VSS
# straps and their vias lie. Only the routing layers up to the top signal
# layer are kept, each blocked over the die.
proc keep_routing_obstructions {abstract lef} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_rect [format "RECT  0 0 %s %s ;" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

  set channel [open $abstract]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set channel [open $lef w]
  set kept {}
  set in_obs 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
        lappend kept $name
      }
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      puts $channel "  OBS"
      foreach name $kept {
        puts $channel "    LAYER $name ;"
        puts $channel "     $die_rect"
      }
      puts $channel "  END"
    } elseif {!$in_obs} {
      puts $channel $line
    }
  }
  close $channel
}

# LEF from the SS session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.abstract.lef
  keep_routing_obstructions $views/$design.abstract.lef $views/$design.lef
  file delete $views/$design.abstract.lef
}
