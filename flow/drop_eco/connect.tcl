# Spare cells of the top connected into the sequencer and the loader
#
# The change needs one flip-flop and ten gates. bank_flip toggles on each
# dropped shape change, and the bank of every later edge (edge_bank) and load
# (bank_active) is taken exclusive-ored with it. A load whose change has
# already retired does not start (load_active). No cell is added, removed,
# moved or resized: only pins move between nets.

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

if {[file normalize $::env(RESULTS_DIR)] eq [file normalize [file dirname $::env(ECO_START)]]} {
  error "RESULTS_DIR is the start's folder [file dirname $::env(ECO_START)]"
}
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Lookups
# Names with a bit index hold escaped brackets in the database.
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "connect: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "connect: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "connect: net [$net getName] has no driving cell"
}

proc is_a {inst prefix} {
  string match $prefix* [[$inst getMaster] getName]
}

proc expect {condition what} {
  if {![uplevel 1 [list expr $condition]]} {
    error "connect: the start is not as expected: $what"
  }
}

proc terminals {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# A spare that joins the logic is no longer kept from changes.
proc spare {group kind} {
  set inst [$::block findInst spare_${group}_$kind]
  if {$inst eq "NULL"} {
    error "connect: no spare_${group}_$kind"
  }
  $inst setDoNotTouch 0
  return $inst
}

# A spare's input must still be on its group's tie net.
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {[string match spare_* [$inst getName]] && $old ne "NULL" && ![string match spare_*_low [$old getName]]} {
    error "connect: [$inst getName]/$pin is on [$old getName], not on its group's tie"
  }
  $iterm disconnect
  $iterm connect $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "connect: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

set start_terminals [terminals]

# Registers of the change
set edge_bank [register u_sequencer.edge_bank]
set slot_bank [register {u_sequencer.slot_bank[0]}]
set slot_change [register {u_sequencer.slot_change[0]}]
set drop_pulse [register u_sequencer.drop_pulse]
set bank_active [register u_shape_loader.bank_active]
set load_active [register u_shape_loader.load_active]
set outstanding_sign [register {u_shape_loader.outstanding[5]}]
set reset_register [register reset_q]

# Nets that the new logic reads
# The scan flip-flops give only QN, so most registers are read inverted.
set slot_bank_n [pin_net $slot_bank QN]
set slot_change_n [pin_net $slot_change QN]
set outstanding_sign_n [pin_net $outstanding_sign QN]

# drop_pulse takes drop and not reset through one inverter.
set drop_inverter [driver [pin_net $drop_pulse D]]
expect {[is_a $drop_inverter INV]} "drop_pulse's D is not driven by an inverter"
set drop_n [pin_net $drop_inverter A]

set reset {}
foreach iterm [[pin_net $reset_register QN] getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [is_a [$iterm getInst] INV]} {
    set reset [pin_net [$iterm getInst] Y]
  }
}
expect {$reset ne ""} "no inverter on reset_q's output"

# bank_active takes itself while launch_n is high, and else the bank term.
set bank_select [driver [pin_net $bank_active D]]
expect {[is_a $bank_select AO21]} "bank_active's D is not driven by an AO21"
set launch_n [pin_net $bank_select A2]
set bank_term [pin_net $bank_select B]

# load_active's AOI21 holds the load while launch_n and a running load are high.
set load_select [driver [pin_net $load_active D]]
expect {[is_a $load_select AOI21]} "load_active's D is not driven by an AOI21"
expect {[[pin_net $load_select A1] getName] eq [$launch_n getName]} "load_active does not read launch_n on A1"

# launch_n is launch through buffers and one inverter.
set net $launch_n
while {[is_a [driver $net] BUF]} {
  set net [pin_net [driver $net] A]
}
expect {[is_a [driver $net] INV]} "no inverter ahead of launch_n"
set launch [pin_net [driver $net] A]

# edge_bank's AO32 takes slot_bank[0] through an inverter on one pin.
set edge_select [driver [pin_net $edge_bank D]]
expect {[is_a $edge_select AO32]} "edge_bank's D is not driven by an AO32"
set edge_bank_pin {}
foreach iterm [$edge_select getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set source [driver [$iterm getNet]]
  if {[is_a $source INV] && [[pin_net $source A] getName] eq [$slot_bank_n getName]} {
    lappend edge_bank_pin [[$iterm getMTerm] getName]
  }
}
expect {[llength $edge_bank_pin] == 1} "slot_bank\[0\] reaches edge_bank's AO32 on [llength $edge_bank_pin] pins"

# bank_flip
# The spare flip-flop of group 5, beside the sequencer's head logic, holds
# bank_flip (QN gives its complement). Its next state is
# !reset & (bank_flip ^ dropped_change), where dropped_change is
# drop & slot_change[0] & !reset.
set flip [spare 5 flop]
set flip_n [new_net u_sequencer.bank_flip_n]
attach $flip QN $flip_n

set dropped_change [new_net u_sequencer.dropped_change]
set gate [spare 5 nor2]
attach $gate A $drop_n
attach $gate B $slot_change_n
attach $gate Y $dropped_change

# The exclusive-or of two nets a and b is AOI21(a, b, NOR2(a, b)).
set flip_either [new_net u_sequencer.bank_flip_either]
set gate [spare 4 nor2]
attach $gate A $flip_n
attach $gate B $dropped_change
attach $gate Y $flip_either

set flip_toggle [new_net u_sequencer.bank_flip_toggle]
set gate [spare 5 aoi21]
attach $gate A1 $flip_n
attach $gate A2 $dropped_change
attach $gate B $flip_either
attach $gate Y $flip_toggle

set flip_next [new_net u_sequencer.bank_flip_next]
set gate [spare 9 nor2]
attach $gate A $reset
attach $gate B $flip_toggle
attach $gate Y $flip_next
attach $flip D $flip_next

# Bank at issue
# slot_bank[0] ^ bank_flip, from both complements, in group 12 beside the
# issue register, into the AO32 in place of slot_bank[0].
set edge_either [new_net u_sequencer.edge_bank_either]
set gate [spare 12 nor2]
attach $gate A $slot_bank_n
attach $gate B $flip_n
attach $gate Y $edge_either

set edge_corrected [new_net u_sequencer.edge_bank_corrected]
set gate [spare 12 aoi21]
attach $gate A1 $slot_bank_n
attach $gate A2 $flip_n
attach $gate B $edge_either
attach $gate Y $edge_corrected
attach $edge_select [lindex $edge_bank_pin 0] $edge_corrected

# Bank at load
# The bank term is launch & queue_bank[read_pointer]. It is exclusive-ored
# with launch & bank_flip, so that a cycle without a launch still holds
# bank_active. Groups 6 and 2 stand beside the loader.
set launch_flip [new_net u_shape_loader.launch_flip]
set gate [spare 6 nor2]
attach $gate A $launch_n
attach $gate B $flip_n
attach $gate Y $launch_flip

set bank_either [new_net u_shape_loader.bank_either]
set gate [spare 2 nor2]
attach $gate A $bank_term
attach $gate B $launch_flip
attach $gate Y $bank_either

set bank_corrected [new_net u_shape_loader.bank_corrected]
set gate [spare 6 aoi21]
attach $gate A1 $bank_term
attach $gate A2 $launch_flip
attach $gate B $bank_either
attach $gate Y $bank_corrected
attach $bank_select B $bank_corrected

# Skip of a retired change
# load_active starts only on a launch while outstanding is not negative:
# NAND2(launch, !outstanding[5]) in place of launch_n.
set start_n [new_net u_shape_loader.start_n]
set gate [spare 6 nand2]
attach $gate A $launch
attach $gate B $outstanding_sign_n
attach $gate Y $start_n
attach $load_select A1 $start_n

# Nets to route
# Every net whose terminals differ from the start's, new nets included
set changed {}
dict for {name pins} [terminals] {
  if {![dict exists $start_terminals $name] || [dict get $start_terminals $name] ne $pins} {
    lappend changed $name
  }
}
set channel [open $results/1_connect_nets.txt w]
puts $channel [join $changed \n]
close $channel
puts "connect: [llength $changed] nets changed"

save_stage 1_connect
write_verilog -remove_cells [concat $::env(PHYSICAL_CELLS) $::env(FILL_CELLS)] $results/1_connect.v
