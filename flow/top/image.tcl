# Layout picture of a level, drawn from its DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach macro {fakeram_256x64 fakeram_32x46 fakeregfile_128x64} {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
foreach lef $::env(IMAGE_EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Only the layers asked for, so that tiles, macros and cells stay readable
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer [expr {$layer in $::env(IMAGE_LAYERS)}]]
}
if {[info exists ::env(IMAGE_SUPPLIES)] && !$::env(IMAGE_SUPPLIES)} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
set area {}
if {[info exists ::env(IMAGE_AREA)]} {
  set area [list -area $::env(IMAGE_AREA)]
}
save_image -width $::env(IMAGE_WIDTH) {*}$area {*}$options $::env(IMAGE_PNG)
