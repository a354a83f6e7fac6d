# Spare groups by the grade's rule, then held where they stand

source [file dirname [file dirname [file normalize [info script]]]]/grade/spares.tcl

# The rule's spots lie near its least distance in the narrow column, and
# later legalizations could bring two groups closer than it allows, so the
# spare cells are fixed in place. The flip-flops stay free for the tree
# builder, which never moves a sink.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "spares: $held spare cells fixed"
save_stage 3_1_place_gp
