# Parasitics of a routed stage

# The extraction is written once and read back for each corner, so that
# every corner is timed on it alike.
proc read_stage_spef {name} {
  foreach corner $::corners {
    read_spef -corner $corner $::results/$name.spef
  }
}

proc extract_stage {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/$name.spef
  read_stage_spef $name
}
