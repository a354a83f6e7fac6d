# Figures of a placed or routed stage

proc format_ns {value} {
  format %.3f [expr {$value / 1000.0}]
}

# Worst slack of the paths from a register group back to itself
proc loop_slack {pattern} {
  set registers [get_cells $pattern]
  set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "no path from $pattern back to itself"
  }
  get_property [lindex $paths 0] slack
}

proc report_figures {file loop} {
  set slow [lindex $::corners 0]
  set fast [lindex $::corners end]
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set figures [list \
    setup_wns_ns [format_ns [worst_slack -max -corner $slow]] \
    setup_tns_ns [format_ns [total_negative_slack -max -corner $slow]] \
    hold_wns_ns [format_ns [worst_slack -min -corner $fast]]]
  if {$loop ne ""} {
    lappend figures loop_slack_ns [format_ns [loop_slack $loop]]
  }
  lappend figures cells $cells \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
    cell_area_um2 [format %.1f $area] \
    core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]]

  file mkdir [file dirname $file]
  set channel [open $file w]
  foreach {name value} $figures {
    puts $channel "$name $value"
    puts "$name $value"
  }
  close $channel

  report_checks -path_delay max -corner $slow -group_path_count 5 -format full -fields {slew capacitance fanout} > [file rootname $file]_setup.txt
  report_checks -path_delay min -corner $fast -group_path_count 5 > [file rootname $file]_hold.txt
  if {$loop ne ""} {
    set registers [get_cells $loop]
    report_checks -from $registers -to $registers -path_delay max -corner $slow -fields {slew capacitance fanout} > [file rootname $file]_loop.txt
  }
}
