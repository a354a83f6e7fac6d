# Top power grid in two rows of four: rails, M5 to M7 straps, and an M8 and M9 mesh under the bumps

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl

load_stage 2_2_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps
# A checkerboard of VDD and VSS pads centred on the die. The M9 pitch is an
# eighth of the bump pitch, so the same straps lie under every pad.
set bump_pitch $::env(BUMP_PITCH)
set bump_size $::env(BUMP_SIZE)
set mesh_pitch [expr {$bump_pitch / 8.0}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($die_width - $bump_size) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$die_width / 2 + ($column - ($columns - 1) / 2.0) * $bump_pitch}]
    set y [expr {$die_height / 2 + ($row - ($rows - 1) / 2.0) * $bump_pitch}]
    lappend bumps [list [expr {($row + $column) % 2 ? "VSS" : "VDD"}] $x $y]
  }
}

# Core grid
# Stripe offsets count from the core's corner, which lies inside the die.
# Each is given here from the die's corner, so that the straps keep their
# places on the tiles' pins and under the pads.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
proc core_offset {from_die origin pitch} {
  set offset [expr {fmod($from_die - $origin, $pitch)}]
  expr {$offset < 0 ? $offset + $pitch : $offset}
}

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [core_offset 0.3 $core_x 5.4]
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.32 -pitch 5.4 -offset [core_offset 1.0 $core_y 5.4]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset [core_offset 2.0 $core_x 10.8]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch \
  -offset [core_offset 1.0 $core_y $mesh_pitch]
# Each pad's column has a VDD strap a quarter pitch west of its centre
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch \
  -offset [core_offset [expr {[lindex $bumps 0 1] - $mesh_pitch / 4 - 0.8}] $core_x $mesh_pitch]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the rules allow, so they are spread
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M5 straps over the SRAMs' M4 supply pins
# The grid's halo is half the rows' halo, so that the rails beside each SRAM
# still meet a core strap.
set halo $::env(SRAM_HALO)
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_32x46 fakeregfile_128x64} \
  -orient {R0 MY} -halo [lrepeat 4 [expr {$halo / 2}]] -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# M6 straps onto the tiles' M5 supply pins
define_pdn_grid -name tile -macro -cells eps_tile -orient R0 -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

# Supply pins and feed points for sign-off
# Each M9 strap of a pad's net gets a pin as long as the pad, since the
# grid no longer reaches the die's edges, and a feed point every 4 um. The
# points are written as TOML lines, a pad at a time and a strap a line.
set lines [dict create VDD {} VSS {}]
set counts [dict create VDD 0 VSS 0]
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
}
foreach bump $bumps {
  lassign $bump net_name x y
  set half [expr {$bump_size / 2.0}]
  dict lappend lines $net_name [format "  # pad at %.3f, %.3f" $x $y]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} {
        continue
      }
      set strap_x [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
      if {abs($strap_x - $x) > $half} {
        continue
      }
      set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
      odb::dbBox_create $bpin $m9 [$sbox xMin] [expr {max([$sbox yMin], round(($y - $half) * $dbu))}] \
        [$sbox xMax] [expr {min([$sbox yMax], round(($y + $half) * $dbu))}]
      $bpin setPlacementStatus FIRM
      # The outer pad rows lie 0.16 um inside the die, past the ends of the
      # straps, so the points are kept on the strap.
      set points {}
      for {set point [expr {$y - $half + 2.0}]} {$point < $y + $half} {set point [expr {$point + 4.0}]} {
        if {$point * $dbu < [$sbox yMin] || $point * $dbu > [$sbox yMax]} {
          continue
        }
        lappend points [format {["M9", %.3f, %.3f]} $strap_x $point]
        dict incr counts $net_name
      }
      dict lappend lines $net_name "  [join $points {, }],"
    }
  }
}
set channel [open $results/power_sources.toml w]
puts $channel "\[power\]"
foreach net_name {VDD VSS} {
  if {![dict get $counts $net_name]} {
    error "no M9 strap of $net_name runs under its bumps"
  }
  puts $channel "sources.$net_name = \["
  puts $channel [join [dict get $lines $net_name] \n]
  puts $channel "\]"
}
close $channel
puts "pdn: $columns x $rows bumps at $bump_pitch um,\
  [dict get $counts VDD] VDD and [dict get $counts VSS] VSS feed points"

check_supplies {VDD VSS} floorplan
save_stage 2_3_pdn
