# Share of SLVT cells in cell-usage reports, each given as FILE or FILE*COPIES
# (the tile counts eight times at the top). Fails above the limit of 25%.

set total 0
set fast 0
foreach item $argv {
  lassign [split $item *] file copies
  if {$copies eq ""} {
    set copies 1
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_(\S+))\s*$} $line -> count cell flavour]} {
      incr total [expr {$count * $copies}]
      if {$flavour eq "SL"} {
        incr fast [expr {$count * $copies}]
      }
    }
  }
  close $channel
}
if {!$total} {
  puts stderr "no cells counted in $argv"
  exit 1
}
set share [expr {100.0 * $fast / $total}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $fast $total $share]
if {$share > 25.0} {
  puts stderr "SLVT share over 25%"
  exit 1
}
