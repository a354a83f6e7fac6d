# Start of the ring handshake ECO: the released routed top before fill

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/eco_ring/common.tcl

read_db $::env(ECO_START)

# Records of the start, which later stages compare with
write_cells $results/1_start_cells.txt
write_connections $results/1_start_connections.txt

save_stage 1_start
