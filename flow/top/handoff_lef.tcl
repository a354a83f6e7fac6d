# Abstract of the top for the chip: supply pins under the bump pads

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

load_stage final
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$die xMin] || [$die yMin]} {
  error "the die does not start at the origin"
}

proc micron {value} {
  regsub {\.?0+$} [format %.4f [expr {$value / double($::dbu)}]] {}
}

proc rect {box} {
  join [lmap value $box {micron $value}]
}

# Bump pads, placed as the grid stage places them: a checkerboard of VDD and
# VSS centred on the die
set bump_pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
set half_pad [expr {round($::env(BUMP_SIZE) * $dbu / 2.0)}]
set columns [expr {([$die dx] - 2 * $half_pad) / $bump_pitch + 1}]
set rows [expr {([$die dy] - 2 * $half_pad) / $bump_pitch + 1}]
set pads {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$die dx] / 2.0 + ($column - ($columns - 1) / 2.0) * $bump_pitch)}]
    set y [expr {round([$die dy] / 2.0 + ($row - ($rows - 1) / 2.0) * $bump_pitch)}]
    lappend pads [list [expr {($row + $column) % 2 ? "VSS" : "VDD"}] $x $y]
  }
}

# Supply layer: the highest routing layer that carries the grid
set supply_level 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getType] eq "ROUTING"} {
        set supply_level [expr {max($supply_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
set supply_layer [$tech findRoutingLayer $supply_level]

# Supply pins
# A pad's pin is the length of its net's straps under the pad, where the
# sign-off feeds the grid. Each pad is a port of its own.
set ports [dict create VDD {} VSS {}]
set holes {}
foreach pad $pads {
  lassign $pad net_name x y
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $supply_layer} {
        continue
      }
      if {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) > $half_pad} {
        continue
      }
      set bottom [expr {max([$box yMin], $y - $half_pad)}]
      set top [expr {min([$box yMax], $y + $half_pad)}]
      if {$top > $bottom} {
        lappend shapes [list [$box xMin] $bottom [$box xMax] $top]
      }
    }
  }
  if {![llength $shapes]} {
    error "no [$supply_layer getName] strap of $net_name under the pad at [micron $x], [micron $y]"
  }
  dict lappend ports $net_name $shapes
  lappend holes {*}$shapes
}

# Open area of a layer: the die less the pin shapes, in columns between the
# shapes' edges, with neighbouring columns of the same rows joined
proc open_rectangles {width height holes} {
  set edges [list 0 $width]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set columns {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set free {}
    set y 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend free [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $height} {
      lappend free [list $y $height]
    }
    if {[llength $columns] && [lindex $columns end 2] eq $free} {
      lset columns end 1 $right
    } else {
      lappend columns [list $left $right $free]
    }
  }
  set rectangles {}
  foreach column $columns {
    lassign $column left right free
    foreach span $free {
      lappend rectangles [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $rectangles
}

# The abstract's signal pins, with new supply pins and obstructions
set lef $::env(HANDOFF_LEF)
set abstract [file rootname $lef].abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set channel [open $abstract]
set lines [split [read -nonewline $channel] \n]
close $channel
file delete $abstract

set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
if {[lsort $supplies] ne {VDD VSS}} {
  error "supply pins of the block: $supplies"
}

set width [$die dx]
set height [$die dy]
set channel [open $lef w]
set skip 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name] && $name in $supplies} {
    set skip 1
  } elseif {$skip == 1 && [regexp {^\s*END\s+(\S+)} $line -> name] && $name in $supplies} {
    set skip 0
    continue
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set skip 2
  } elseif {$skip == 2 && [regexp {^\s*END\s*$} $line]} {
    set skip 0
    continue
  } elseif {[regexp "^END $design\$" $line]} {
    foreach net_name {VDD VSS} use {POWER GROUND} {
      puts $channel "  PIN $net_name"
      puts $channel "    DIRECTION INOUT ;"
      puts $channel "    USE $use ;"
      foreach shapes [dict get $ports $net_name] {
        puts $channel "    PORT"
        puts $channel "      LAYER [$supply_layer getName] ;"
        foreach shape $shapes {
          puts $channel "        RECT  [rect $shape] ;"
        }
        puts $channel "    END"
      }
      puts $channel "  END $net_name"
    }
    puts $channel "  OBS"
    for {set level 1} {$level <= $supply_level} {incr level} {
      set layer [$tech findRoutingLayer $level]
      puts $channel "    LAYER [$layer getName] ;"
      set pins [expr {$layer eq $supply_layer ? $holes : {}}]
      foreach rectangle [open_rectangles $width $height $pins] {
        puts $channel "      RECT  [rect $rectangle] ;"
      }
    }
    puts $channel "  END"
  }
  if {!$skip} {
    puts $channel $line
  }
}
close $channel

foreach net_name {VDD VSS} {
  set shapes [concat {*}[dict get $ports $net_name]]
  puts "handoff_lef: $net_name on [$supply_layer getName], [llength [dict get $ports $net_name]] pads, [llength $shapes] strap lengths"
}
puts "handoff_lef: obstructions on [[$tech findRoutingLayer 1] getName] to [$supply_layer getName]"
