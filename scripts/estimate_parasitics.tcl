# Netlist and wire parasitics of one level from its placement, for flat timing before extraction

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/common/setup.tcl

read_def $::env(PARASITICS_DEF)
set_layers

# Every net takes the platform's per-layer estimate from the placed pins.
# ASAP7 has one set of wire rules, so the file serves both corners.
estimate_parasitics -placement -spef_file $::env(PARASITICS_SPEF)
write_verilog -remove_cells [concat $::env(PHYSICAL_CELLS) FILLER*] $::env(PARASITICS_NETLIST)
