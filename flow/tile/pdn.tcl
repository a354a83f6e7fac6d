# Tile power grid: M1 and M2 rails, M4 and M5 straps, pins on M5

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl

load_stage 2_1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M5

# Rails along the rows
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# Straps and ring
# M5 straps carry the block pins that the top's M6 straps land on, and feed
# every rail through stacked vias. The M4 straps run outside the rows, along
# the north and south core edges, and close a ring with M5. An M4 strap over
# the rows would cut the via stacks from the rails beside it up to M5.
add_pdn_ring -grid tile -layers {M4 M5} -widths {0.12 0.12} -spacings {0.072 0.072} -core_offsets {0.084 0.084}
source $flow/tile/straps.tcl
add_pdn_stripe -grid tile -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset -extend_to_boundary

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M4 M5}

pdngen

check_supplies {VDD VSS} floorplan
save_stage 2_2_pdn
