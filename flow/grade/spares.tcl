# Spare gates and flip-flops over the core, added after global placement

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

load_stage 3_1_place_gp

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
  expr {$value / double($::dbu)}
}

# Group contents: kind, master and the inputs tied low
# The libraries have no mux, so the mux is an AO22 whose select takes the
# group's inverter.
set kinds {
  inv   INVx1_ASAP7_75t_L    {A}
  buf   BUFx2_ASAP7_75t_L    {A}
  nand2 NAND2x1_ASAP7_75t_L  {A B}
  nor2  NOR2x1_ASAP7_75t_L   {A B}
  aoi21 AOI21x1_ASAP7_75t_L  {A1 A2 B}
  oai21 OAI21x1_ASAP7_75t_L  {A1 A2 B}
  mux   AO22x1_ASAP7_75t_L   {A1 A2 B1 B2}
  flop  DFFHQNx1_ASAP7_75t_L {D}
}
set tie_master TIELOx1_ASAP7_75t_L
set cells_per_group [expr {[llength $kinds] / 3}]

set group_width [[$db findMaster $tie_master] getWidth]
foreach {kind master_name inputs} $kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set group_width [expr {$group_width + [$master getWidth]}]
}

# Group count from the placed cells, taps and macros left out
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] is already in the database"
  }
  set physical [[$inst getMaster] isBlock]
  foreach pattern $::env(PHYSICAL_CELLS) {
    set physical [expr {$physical || [string match $pattern $name]}]
  }
  if {!$physical} {
    incr cells
  }
}
set share [expr {[info exists ::env(SPARE_SHARE)] ? $::env(SPARE_SHARE) : 0.01}]
set groups [expr {int(ceil($cells * $share / $cells_per_group))}]
if {$groups < 1} {
  error "spares: no groups for $cells cells at a share of $share"
}

# Region
# Without SPARE_REGION the spares spread over the core, or at a level with a
# row of hardened blocks over the widest gap between them, which is the
# central region.
set core [$block getCoreArea]
set region [list [micron [$core xMin]] [micron [$core yMin]] [micron [$core xMax]] [micron [$core yMax]]]
set source core
if {[info exists ::env(SPARE_REGION)] && [string trim $::env(SPARE_REGION)] ne ""} {
  set region $::env(SPARE_REGION)
  set source SPARE_REGION
  if {[llength $region] != 4} {
    error "spares: SPARE_REGION is \"$region\", not x0 y0 x1 y1"
  }
} else {
  set copies [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend copies [[$inst getMaster] getName] $inst
    }
  }
  set row_master ""
  dict for {name insts} $copies {
    if {[llength $insts] > 1 && ($row_master eq "" || [llength $insts] > [llength [dict get $copies $row_master]])} {
      set row_master $name
    }
  }
  if {$row_master ne ""} {
    set edges [lsort -real -index 0 [lmap inst [dict get $copies $row_master] {
      list [micron [[$inst getBBox] xMin]] [micron [[$inst getBBox] xMax]]
    }]]
    set widest 0.0
    foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
      set gap [expr {[lindex $east 0] - [lindex $west 1]}]
      if {$gap > $widest} {
        set widest $gap
        lset region 0 [lindex $west 1]
        lset region 2 [lindex $east 0]
      }
    }
    set source "widest gap between the $row_master copies"
  }
}
lassign $region region_x0 region_y0 region_x1 region_y1
puts [format "spares: %d cells, %d groups of %d, over %.3f %.3f %.3f %.3f um (%s)" \
  $cells $groups $cells_per_group $region_x0 $region_y0 $region_x1 $region_y1 $source]

# Row stretches inside the region that can hold a whole group
# Placement regions are cut out, since the detailed placer moves cells that
# are not in a region's group out of it.
set fences {}
foreach fence [$block getRegions] {
  foreach box [$fence getBoundaries] {
    lappend fences [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
  }
}
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [micron [$box yMin]]
  set y1 [micron [$box yMax]]
  if {$y0 < $region_y0 - 1e-6 || $y1 > $region_y1 + 1e-6} {
    continue
  }
  set pieces [list [list [expr {max([micron [$box xMin]], $region_x0)}] [expr {min([micron [$box xMax]], $region_x1)}]]]
  foreach fence $fences {
    lassign $fence fx0 fy0 fx1 fy1
    if {$fy0 >= $y1 - 1e-6 || $fy1 <= $y0 + 1e-6} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$fx0 > $x0} {
        lappend cut [list $x0 [expr {min($x1, $fx0)}]]
      }
      if {$fx1 < $x1} {
        lappend cut [list [expr {max($x0, $fx1)}] $x1]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece x0 x1
    if {$x1 - $x0 >= [micron $group_width] + 1.0} {
      lappend stretches [list $x0 $x1 [expr {($y0 + $y1) / 2}] $row]
    }
  }
}
if {![llength $stretches]} {
  error "spares: no row inside the region holds a group"
}

# Free spot for a group's centre nearest a point, at least a distance from
# the centres given, as {offset x y row place_x} or {} if there is none
proc free_spot {x y centres distance} {
  set width $::group_width
  set best {}
  foreach stretch $::stretches {
    lassign $stretch x0 x1 centre_y row
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set first [expr {int(ceil(($x0 * $::dbu - $origin) / double($site)))}]
    set last [expr {int(floor(($x1 * $::dbu - $width - $origin) / double($site)))}]
    set steps [list [expr {round(($x * $::dbu - $width / 2.0 - $origin) / $site)}]]
    foreach centre $centres {
      lassign $centre other_x other_y
      set dy [expr {abs($centre_y - $other_y)}]
      if {$dy < $distance} {
        set reach [expr {sqrt($distance * $distance - $dy * $dy)}]
        lappend steps [expr {int(floor((($other_x - $reach) * $::dbu - $width / 2.0 - $origin) / $site))}]
        lappend steps [expr {int(ceil((($other_x + $reach) * $::dbu - $width / 2.0 - $origin) / $site))}]
      }
    }
    foreach step $steps {
      set step [expr {min(max($step, $first), $last)}]
      set centre_x [expr {($origin + $step * $site + $width / 2.0) / $::dbu}]
      set offset [expr {hypot($centre_x - $x, $centre_y - $y)}]
      if {[llength $best] && $offset >= [lindex $best 0]} {
        continue
      }
      set clear 1
      foreach centre $centres {
        lassign $centre other_x other_y
        if {hypot($centre_x - $other_x, $centre_y - $other_y) < $distance} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $offset $centre_x $centre_y $row [expr {$origin + $step * $site}]]
      }
    }
  }
  return $best
}

# Grid of group points
# Rule: N groups on R = round(sqrt(N H / W)) rows by C = ceil(N / R) columns over the W x H region, each at the free row spot nearest its point and within the smaller pitch of it, no two centres closer than half the smaller pitch
set width [expr {$region_x1 - $region_x0}]
set height [expr {$region_y1 - $region_y0}]
set grid_rows [expr {max(1, min($groups, round(sqrt($groups * $height / $width))))}]
set columns [expr {int(ceil(double($groups) / $grid_rows))}]
set pitch_x [expr {$width / $columns}]
set pitch_y [expr {$height / $grid_rows}]
set pitch [expr {min($pitch_x, $pitch_y)}]
set least [expr {$pitch / 2}]

set points {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$region_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$region_y0 + ($grid_row + 0.5) * $pitch_y}]
    lappend points [list $x $y [lindex [free_spot $x $y {} 0] 0] [llength $points]]
  }
}

# The points farthest from a free row stay empty
set points [lsort -integer -index 3 [lrange [lsort -real -index 2 $points] 0 $groups-1]]

# Spots, south-west first
# A spot is sought a group's width clear of the least distance first, since
# the final detailed placement still moves spare cells by up to about 2 um.
set planned [expr {$least + [micron $group_width]}]
set spots {}
set centres {}
foreach point $points {
  lassign $point x y
  set spot {}
  foreach distance [list $planned $least] {
    set spot [free_spot $x $y $centres $distance]
    if {[llength $spot] && [lindex $spot 0] <= $pitch} {
      break
    }
    set spot {}
  }
  if {![llength $spot]} {
    error [format "spares: no free spot within %.3f um of grid point %.3f %.3f and %.3f um clear of the other groups" \
      $pitch $x $y $least]
  }
  lappend spots $spot
  lappend centres [lrange $spot 1 2]
}
puts [format "spares: grid of %d rows by %d columns, pitch %.3f x %.3f um, least distance %.3f um" \
  $grid_rows $columns $pitch_x $pitch_y $least]

# Groups
# Each group goes on its spot, its cells side by side on sites, and its tie
# cell drives every input and the flip-flop's data.
set clock [$block findNet clk]
if {$clock eq "NULL"} {
  error "spares: no clock net clk"
}
set spares {}
set touched {}
set group_members {}
set group 0
foreach spot $spots {
  lassign $spot offset centre_x centre_y row place_x

  set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  foreach {kind master_name inputs} $kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$kind]
    foreach pin $inputs {
      [$inst findITerm $pin] connect $low
    }
    if {$kind eq "flop"} {
      [$inst findITerm CLK] connect $clock
    } else {
      lappend touched [$inst getName]
    }
    lappend members $inst
  }
  lappend touched [$tie getName]

  foreach inst $members {
    $inst setOrient [$row getOrient]
    $inst setLocation $place_x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus PLACED
    set place_x [expr {$place_x + [[$inst getMaster] getWidth]}]
    lappend spares $inst
  }
  lappend group_members $members
  incr group
}
global_connect

# Gates and ties stay as they are. The flip-flops stay free, because the tree
# builder stops on a flip-flop that is dont_touch.
set_dont_touch [get_cells $touched]

# Legalize the spares alone
# Every other movable cell is locked for the one detailed placement and
# freed again after it, so the rest keep their global placement. The later
# detailed placement legalizes all of them together.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $spares $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Spares on rows inside the region, clear of one another
set faults {}
set boxes {}
foreach inst $spares {
  set box [$inst getBBox]
  set corners [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
  lassign $corners x0 y0 x1 y1
  if {$x0 < $region_x0 - 1e-6 || $y0 < $region_y0 - 1e-6 || $x1 > $region_x1 + 1e-6 || $y1 > $region_y1 + 1e-6} {
    lappend faults "[$inst getName] lies outside the region"
  }
  lappend boxes $corners
}
set ordered [lsort -real -index 0 [lmap corners $boxes inst $spares {list {*}$corners [$inst getName]}]]
for {set i 0} {$i < [llength $ordered]} {incr i} {
  lassign [lindex $ordered $i] ax0 ay0 ax1 ay1 name
  for {set j [expr {$i + 1}]} {$j < [llength $ordered]} {incr j} {
    lassign [lindex $ordered $j] bx0 by0 bx1 by1 other
    if {$bx0 >= $ax1 - 1e-6} {
      break
    }
    if {$by0 < $ay1 - 1e-6 && $ay0 < $by1 - 1e-6} {
      lappend faults "$name overlaps $other"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    foreach corners $boxes spare $spares {
      lassign $corners x0 y0 x1 y1
      if {$x0 < [micron [$box xMax]] && [micron [$box xMin]] < $x1 && $y0 < [micron [$box yMax]] && [micron [$box yMin]] < $y1} {
        lappend faults "[$spare getName] lies over [$inst getName]"
      }
    }
  }
}

# Group centres as legalized, the middles of their bounding boxes
set centres {}
foreach members $group_members {
  set cell_boxes [lmap inst $members {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $cell_boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $cell_boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $cell_boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $cell_boxes {$box yMax}]]
  lappend centres [list [micron [expr {($x0 + $x1) / 2.0}]] [micron [expr {($y0 + $y1) / 2.0}]]]
}
set closest {inf - -}
for {set i 0} {$i < $groups} {incr i} {
  for {set j [expr {$i + 1}]} {$j < $groups} {incr j} {
    lassign [lindex $centres $i] ax ay
    lassign [lindex $centres $j] bx by
    set distance [expr {hypot($ax - $bx, $ay - $by)}]
    if {$distance < $least} {
      lappend faults [format "groups %d and %d are %.3f um apart" $i $j $distance]
    }
    if {$distance < [lindex $closest 0]} {
      set closest [list $distance $i $j]
    }
  }
}

if {[llength $faults]} {
  error "spares: [llength $faults] misplaced: [join [lrange $faults 0 9] {, }]"
}

# List
file mkdir $results/reports
set channel [open $results/reports/spares.txt w]
puts $channel [format "# %d groups, %d spare cells and %d tie cells; %d cells before" \
  $groups [expr {$groups * $cells_per_group}] $groups $cells]
puts $channel [format "# grid of %d rows by %d columns, pitch %.3f x %.3f um, least distance %.3f um" \
  $grid_rows $columns $pitch_x $pitch_y $least]
puts $channel [format "# closest groups %s and %s, %.3f um apart" {*}[lrange $closest 1 2] [lindex $closest 0]]
puts $channel [format "%-20s %-22s %9s %9s" name master x y]
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $channel [format "%-20s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [micron $x] [micron $y]]
}
close $channel
puts [format "spares: closest groups %s and %s, %.3f um apart" {*}[lrange $closest 1 2] [lindex $closest 0]]
puts "spares: [llength $spares] cells placed, list in $results/reports/spares.txt"

save_stage 3_1_place_gp
