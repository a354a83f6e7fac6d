# Hand-off views of one level read back in OpenSTA, one mode at one corner

foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_DESIGN)
read_sdc $::env(READBACK_SDC)
if {$::env(READBACK_SPEF) ne ""} {
  read_spef $::env(READBACK_SPEF)
}

set channel [open $::env(READBACK_OUT) w]
puts $channel "setup [worst_slack -max]"
puts $channel "hold [worst_slack -min]"

# OpenSTA passes no clock edge through an integrated clock gate whose test
# enable is held at 1, as in scan shift, and leaves the registers behind it
# untimed. The sign-off times them, so those pins are released here after
# the slack as read has been written.
if {[info exists ::env(READBACK_GATES)]} {
  set gates [get_cells -hierarchical -filter "ref_name =~ $::env(READBACK_GATES)"]
  set enables [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  puts $channel "gates [llength $gates]"
  puts $channel "setup_as_read [worst_slack -max]"
  puts $channel "hold_as_read [worst_slack -min]"
  set_logic_dc $enables
  puts $channel "setup [worst_slack -max]"
  puts $channel "hold [worst_slack -min]"
}

# Scan pins of the hardened blocks inside the level
if {[info exists ::env(READBACK_BLOCK)]} {
  set blocks [get_cells -hierarchical -filter "ref_name == $::env(READBACK_BLOCK)"]
  set block_scan_in [get_pins -of_objects $blocks -filter "lib_pin_name =~ scan_in*"]
  set block_scan_out [get_pins -of_objects $blocks -filter "lib_pin_name =~ scan_out*"]
  puts $channel "blocks [llength $blocks]"
  puts $channel "block_scan_in [llength $block_scan_in]"
  puts $channel "block_scan_out [llength $block_scan_out]"
}
close $channel

# Worst paths ending at the blocks' scan inputs and leaving their scan
# outputs
if {[info exists ::env(READBACK_BLOCK)]} {
  foreach side {max min} {
    foreach {name option pins} [list block_scan_in -to $block_scan_in block_scan_out -through $block_scan_out] {
      set channel [open $::env(READBACK_OUT) a]
      puts $channel "path $name $side any"
      close $channel
      if {[llength $pins]} {
        report_checks $option $pins -path_delay $side -format json >> $::env(READBACK_OUT)
      }
    }
  }
}

# Port paths, for the comparison with the level's own Liberty: the worst
# path through each port for each transition there, in JSON, each after a
# line that names it
proc port_paths {file ports direction} {
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    foreach side {max min} {
      foreach edge {rise fall} {
        set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
        set channel [open $file a]
        puts $channel "path $name $side $edge"
        close $channel
        report_checks $option $port -path_delay $side -format json >> $file
      }
    }
  }
}

if {[info exists ::env(READBACK_INPUTS)]} {
  port_paths $::env(READBACK_OUT) $::env(READBACK_INPUTS) input
  port_paths $::env(READBACK_OUT) $::env(READBACK_OUTPUTS) output
}
