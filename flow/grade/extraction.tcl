# Post-route parasitics of the grade's ECO stages
#
# The router's own extraction gives the nets about 15% more capacitance than
# OpenROAD's extractor with the same rule file and via resistances, which the
# sign-off runs. Data wires then read slower in the flow than in the
# sign-off, so hold at FF read up to 1.1 ps better at the top's input ports.
# The ECO stages therefore time and repair on OpenROAD's extraction of the
# stage's DEF, run in a session of its own.

set ::grade_extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

proc extract_stage {name} {
  extract_def $name $name
  foreach corner $::corners {
    read_spef -corner $corner $::results/$name.spef
  }
}

# Extraction of a stage's DEF into results/SPEF.spef
proc extract_def {stage spef} {
  set log $::results/logs/${spef}_extract.log
  if {[catch {exec env EXTRACT_DEF=$::results/$stage.def EXTRACT_SPEF=$::results/$spef.spef \
      openroad -exit -no_init -no_splash -threads 1 $::grade_extract_script > $log 2>@1} message]} {
    error "extraction of $stage failed: $message (log $log)"
  }
  if {![file exists $::results/$spef.spef] || [file mtime $::results/$spef.spef] < [file mtime $::results/$stage.def]} {
    error "extraction of $stage wrote no $spef.spef (log $log)"
  }
}
