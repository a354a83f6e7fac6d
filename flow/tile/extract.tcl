# Extraction of the final tile for its timing views, in OpenROAD

# The layout tool's extraction gives the tile's nets about 12% more
# capacitance than OpenROAD's with the same rule file, so views written on
# it disagree with the sign-off's timing of the same layout by up to 3 ps.
# The views are therefore written on OpenROAD's extraction of the final DEF.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Via resistances in ohms, the platform's set_layer_rc values, which the
# technology LEF does not carry
foreach {layer resistance} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $resistance
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
