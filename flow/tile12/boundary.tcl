# Cells behind the tile's boundary timing, and the slower threshold's cells

# The stages before the recovery were read without the RVT cells, so their
# LEF is read once a stage is loaded.
proc read_slow_flavour {} {
  if {[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] eq "NULL"} {
    read_lef $::env(SLOW_FLAVOUR_LEF)
  }
}

# The cells from each input port but the clock to the registers it reaches,
# and from the registers that drive the outputs to the output ports, the
# registers included, in the mode that is loaded
proc boundary_cells {} {
  set sources [lmap pin [get_property [get_clocks clk] sources] {get_full_name $pin}]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach inst [concat [get_fanout -from $inputs -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
    if {[get_full_name $inst] ne ""} {
      dict set cells [get_full_name $inst] $inst
    }
  }
  dict values $cells
}
