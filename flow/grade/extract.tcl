# Parasitics of a routed stage from OpenROAD's extractor, which the sign-off uses

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistances
# The technology LEF has none, so they are taken from the platform's
# set_layer_rc lines (kilohms a cut) and set in ohms, as the sign-off sets them.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
    incr vias
  }
}
close $channel
if {$vias == 0} {
  error "extract: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
