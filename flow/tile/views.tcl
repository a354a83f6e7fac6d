# Abstract views of the tile for the top: LEF and one timing model a corner

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

load_stage $::env(VIEW_STAGE)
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
set_layers
read_spef -corner $corner $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_constraints $views/$design.sdc
read_spef -corner $corner $::env(VIEW_SPEF)

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# LEF from the SS session
# The abstract blocks every layer in use over the die, the threshold
# implants too. Only the routing layers are kept in its obstructions, as
# the top and the chip route against them.
proc keep_routing_obstructions {abstract lef} {
  set tech [ord::get_db_tech]
  set channel [open $abstract]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set channel [open $lef w]
  set in_obs 0
  set keep 1
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set keep 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set keep [expr {[[$tech findLayer $name] getType] eq "ROUTING"}]
    }
    if {$keep} {
      puts $channel $line
    }
  }
  close $channel
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.abstract.lef
  keep_routing_obstructions $views/$design.abstract.lef $views/$design.lef
  file delete $views/$design.abstract.lef
}
