# Netlist of the final layout with supplies, fill and taps, for the chip's LVS

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

load_stage final
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
