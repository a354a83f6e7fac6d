# Scan chains stitched by location, then the checks that end CI's run (two rows of four)

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/scan.tcl
source $flow/common/checks.tcl

load_stage 3_1_place_gp
read_constraints $::env(SDC_FILE)
set_layers

set block [ord::get_db_block]
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set data_pin $::env(SCAN_IN_PIN)
set output_pin $::env(SCAN_OUT_PIN)
set report [open $results/scan_chains.txt w]

# One chain from a net through the flip-flops in order to an output port.
# A port's old net that still joins other pins keeps them, under a new name.
proc stitch {chain from_net flops port_name} {
  set block [ord::get_db_block]
  set net $from_net
  foreach inst $flops {
    [$inst findITerm $::data_pin] connect $net
    set net [output_net [$inst findITerm $::output_pin]]
  }
  set port [$block findBTerm $port_name]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old eq $from_net} {
    $old rename "scan_tiles_out_$chain"
  } else {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {![signal_connections $inst]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $old
  }
  puts $::report "chain $chain [$from_net getName] $port_name [llength $flops]"
  foreach inst $flops {
    puts $::report "  [$inst getName]"
  }
}

# Sample clock
# Chains 0 to 3 leave the eighth tile and end on the top's flip-flops, which
# are parted into four columns of the central column, each ordered as a U
# from and to the north edge. The eighth tile is found by its tile_index
# ties, since two tiles share each column of tiles.
set tile_chains $::env(TILE_SCAN_CHAINS)
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eps_tile"} {
    lappend tiles $inst
  }
}
set last_tile {}
foreach inst $tiles {
  set index 0
  foreach iterm [$inst getITerms] {
    if {[regexp {^tile_index\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] &&
        [string match TIEHI* [[[[$iterm getNet] getFirstDriverInst] getMaster] getName]]} {
      incr index [expr {1 << $bit}]
    }
  }
  if {$index == [llength $tiles] - 1} {
    set last_tile $inst
  }
}
if {$last_tile eq {}} {
  error "no tile has the last index"
}
set sample [sort_by_x [scan_flops clk $::env(SCAN_CELL_PREFIX)]]
set start 0
for {set chain 0} {$chain < $tile_chains} {incr chain} {
  set end [expr {($chain + 1) * [llength $sample] / $tile_chains}]
  set order [scan_order [lrange $sample $start $end-1] $band]
  set start $end
  stitch $chain [[$last_tile findITerm "scan_out\[$chain\]"] getNet] $order "scan_out\[$chain\]"
  puts "scan chain $chain: [llength $tiles] tiles, then [llength $order] flip-flops"
}

# Ring clock
set chain $tile_chains
set ring [scan_order [scan_flops ring_clk $::env(SCAN_CELL_PREFIX)] $band]
stitch $chain [[$block findBTerm "scan_in\[$chain\]"] getNet] $ring "scan_out\[$chain\]"
puts "scan chain $chain: [llength $ring] flip-flops"
close $report

# Every scan flip-flop on a chain
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_CELL_PREFIX)* [[$inst getMaster] getName]] &&
      [[$inst findITerm $data_pin] getNet] eq "NULL"} {
    error "[$inst getName] is on no chain: its clock is neither clk nor ring_clk"
  }
}

check_constrained
check_macros {R0 MY}
check_supplies {VDD VSS} floorplan

save_stage 3_2_place_scan
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $results/3_2_place_scan.v
