# Gate netlist of one level, set up by the SYNTH_* variables of tools.mk

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set output [setting SYNTH_OUTPUT]
set reports [setting SYNTH_REPORTS [file dirname $output]]
file mkdir $reports

# Libraries
# The first library sets the units and gives the flip-flops and clock
# buffers, so LVT comes first. Macro and block views go last.
foreach library [concat [setting SYNTH_LIBS] [setting SYNTH_MACRO_LIBS]] {
  read_liberty $library
}
set_dont_use [setting SYNTH_DONT_USE]
set_thread_count [setting SYNTH_THREADS 4]

# Sources
set options [list -top $top]
foreach module [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}[setting SYNTH_RTL]

# Registers
# Registers pair by name with the RTL, none is dropped for being equal to
# another (both phase accumulator copies stay), and none stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set kept [setting SYNTH_KEEP_MODULES]
if {$kept ne ""} {
  set_keep_hierarchy {*}$kept
}
set resets [setting SYNTH_RESETS]
if {$resets ne ""} {
  set_reset_inputs $resets
}

# Constraints
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# Build
set build [list -effort [setting SYNTH_EFFORT medium]]
set stages [setting SYNTH_STAGES]
if {$stages ne ""} {
  file delete -force $stages
  lappend build -stages $stages
}
synthesize {*}$build

# Reports
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_results

# Netlist
write_netlist $output

# Registers that must survive by name
set channel [open $output]
set netlist [read $channel]
close $channel
set missing {}
foreach name [setting SYNTH_REQUIRED] {
  if {[string first $name $netlist] < 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  file delete $output
  error "registers missing from the netlist: $missing"
}
