# ============================================================================
# handoff_spef.tcl : extracted parasitics of the routed block, one corner
# ============================================================================

read_db $::env(HANDOFF_ODB)

# Each corner has its own rules file from the kit (maximum, nominal and
# minimum RC), each with one model.
set handle [open $::env(HANDOFF_RULES)]
set models [regexp -all -line {^DensityModel\s} [read $handle]]
close $handle
if {$models != 1} {
  puts "ERROR handoff_spef.tcl: $::env(HANDOFF_RULES) holds $models models, expected 1"
  exit 1
}

define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
file delete $::env(DESIGN_NAME).totCap
