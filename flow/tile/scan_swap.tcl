# Scan flip-flops in place of plain ones, before placement

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/scan.tcl

load_stage 2_2_pdn

# Synchronizer first stages and the SRAM write guard keep plain flip-flops
set excluded [scan_exclusions $::env(SYNTH_NETLIST) $::env(SCAN_EXCLUDE)]
scan_swap $::env(SCAN_CELL_MAP) scan_en $::env(SCAN_ENABLE_PIN) $excluded
global_connect

save_stage 2_3_scan_swap
