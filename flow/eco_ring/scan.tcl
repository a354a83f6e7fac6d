# Scan and clocks of the new flip-flops, and the chains closed where the
# removed ones were

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/scan.tcl
source $flow/eco_ring/common.tcl

load_stage 2_patch
set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [read_cells $results/1_start_cells.txt]
set clock_ports {clk ring_clk}

# New flip-flops, and the clock port each one waits on
set clock_of {}
foreach inst [new_cells $start_cells] {
  if {![is_flop $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach port $clock_ports {
    if {$net eq [[$block findBTerm $port] getNet]} {
      dict set clock_of [$inst getName] $port
    }
  }
  if {![dict exists $clock_of [$inst getName]]} {
    error "[$inst getName] is not on a clock port"
  }
}

# Scan flip-flops
# Every new flip-flop but a synchronizer's first stage becomes the scan
# twin of its cell. Its scan enable is on the port until the stage below
# moves it to the enable tree's nearest leaf.
set excluded [scan_exclusions $::env(SYNTH_NETLIST) $::env(SCAN_EXCLUDE)]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
dict for {name clock} $clock_of {
  if {$name in $excluded} {
    puts "scan: $name stays without scan"
    continue
  }
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  foreach {plain scan} $::env(SCAN_CELL_MAP) {
    if {[string match $plain* $master]} {
      set twin [$db findMaster $scan[string range $master [string length $plain] end]]
      set inst [replace_instance $inst $twin]
      [$inst findITerm $::env(SCAN_ENABLE_PIN)] connect $scan_enable
      break
    }
  }
  if {![string match $::env(SCAN_CELL_PREFIX)* [[$inst getMaster] getName]]} {
    error "$name has no scan twin"
  }
  lappend scan_flops $name
}

set new [new_cells $start_cells]
place_at_centroids $new

# Chains of the start
# The list gives each chain's source net, its port and its flip-flops in
# order, as the top's scan stage wrote it.
set chains {}
set channel [open $::env(START_SCAN_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) \d+$} $line -> chain from port]} {
    dict set chains $chain [list from $from port $port flops {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict with chains $chain {
      lappend flops $name
    }
  } elseif {$line ne ""} {
    error "unread line in $::env(START_SCAN_CHAINS): $line"
  }
}
close $channel

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Net that feeds a scan input through any buffers (hold buffers)
proc scan_source {net} {
  while {[set driver [$net getFirstDriverInst]] ne "NULL" && [is_buffer $driver]} {
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc chain_output {chain_record flops index} {
  if {$index < 0} {
    return [$::block findNet [dict get $chain_record from]]
  }
  [[$::block findInst [lindex $flops $index]] findITerm $::env(SCAN_OUT_PIN)] getNet
}

# Gaps of removed flip-flops
# The removed flip-flop's output net has lost its driver. Its loads (the
# next scan input, or the hold buffers before it) go to the output of the
# flip-flop before the gap.
set closed 0
dict for {chain record} $chains {
  set flops {}
  foreach name [dict get $record flops] {
    if {[$block findInst $name] ne "NULL"} {
      lappend flops $name
    }
  }
  for {set index 0} {$index <= [llength $flops]} {incr index} {
    if {$index < [llength $flops]} {
      set sink_name [lindex $flops $index]
      set sink [[[$block findInst $sink_name] findITerm $::env(SCAN_IN_PIN)] getNet]
    } else {
      set sink_name [dict get $record port]
      set sink [[$block findBTerm $sink_name] getNet]
    }
    set source [scan_source $sink]
    if {[$source getFirstDriverInst] ne "NULL" || "INPUT" in [lmap bterm [$source getBTerms] {$bterm getIoType}]} {
      continue
    }
    set previous [chain_output $record $flops [expr {$index - 1}]]
    foreach iterm [$source getITerms] {
      set inst [$iterm getInst]
      if {![is_buffer $inst] && [[$iterm getMTerm] getName] ne $::env(SCAN_IN_PIN)} {
        error "the gap before $sink_name in chain $chain also feeds logic"
      }
      $iterm disconnect
      $iterm connect $previous
    }
    foreach bterm [$source getBTerms] {
      $bterm disconnect
      $bterm connect $previous
    }
    puts "scan: chain $chain closed before $sink_name"
    odb::dbNet_destroy $source
    incr closed
  }
  dict set chains $chain flops $flops
}

# New scan flip-flops into chains
# Each goes between the two consecutive flip-flops of its clock's chains
# that it lengthens least: chain 4 for ring_clk, chains 0 to 3 for clk.
proc insertion_cost {inst before after} {
  expr {[distance $inst $before] + [distance $inst $after] - [distance $before $after]}
}

foreach name [lsort $scan_flops] {
  set inst [$block findInst $name]
  set candidates [expr {[dict get $clock_of $name] eq "ring_clk" ? {4} : {0 1 2 3}}]
  set best {}
  foreach chain $candidates {
    set flops [dict get $chains $chain flops]
    for {set i 1} {$i < [llength $flops]} {incr i} {
      set cost [insertion_cost $inst [$block findInst [lindex $flops $i-1]] [$block findInst [lindex $flops $i]]]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $chain $i]
      }
    }
  }
  lassign $best cost chain position
  set flops [dict get $chains $chain flops]
  set after [[$block findInst [lindex $flops $position]] findITerm $::env(SCAN_IN_PIN)]
  set net [$after getNet]
  $after disconnect
  [$inst findITerm $::env(SCAN_IN_PIN)] connect $net
  $after connect [output_net [$inst findITerm $::env(SCAN_OUT_PIN)]]
  dict set chains $chain flops [linsert $flops $position $name]
  puts [format "scan: %s into chain %d between %s and %s (%.1f um longer)" $name $chain \
    [lindex $flops $position-1] [lindex $flops $position] [expr {$cost / double([$block getDbUnitsPerMicron])}]]
}

# Clock leaves and scan enables
foreach name [dict keys $clock_of] {
  join_nearest_leaf [$block findInst $name] $start_cells
}
foreach name $scan_flops {
  join_nearest_scan_enable [$block findInst $name] $start_cells
}

# Updated chain list, in the format of the start's
set channel [open $results/scan_chains.txt w]
dict for {chain record} $chains {
  set flops [dict get $record flops]
  puts $channel "chain $chain [dict get $record from] [dict get $record port] [llength $flops]"
  foreach name $flops {
    puts $channel "  $name"
  }
}
close $channel

set swept [sweep_dead_cells]
puts "scan: $closed gaps closed, [llength $scan_flops] flip-flops stitched, [llength $swept] cells removed"
global_connect
save_stage 3_scan
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $results/3_scan.v
