# ============================================================================
# handoff_abstract.tcl : timing model and LEF abstract, one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  puts "ERROR handoff_abstract.tcl: corners '$corner' loaded, run with one"
  exit 1
}

read_db $::env(HANDOFF_ODB)
read_spef [file join $::env(HANDOFF_DIR) $::env(DESIGN_NAME)_$corner.spef]

# Functional constraints without driving cells
# write_timing_model counts an input's driving cell into every arc from that
# input, so the clock port's buffer would come on top of the driver that the
# next level times itself. Into the 0.17 pF of the clock port it made
# clock-to-output 90 ps longer at the fast corner and 290 ps at the slow one
# (run route_base_l8_corners).
set handle [open $::env(HANDOFF_SDC)]
set constraints [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set ideal_inputs [file join $::env(OBJECTS_DIR) handoff_ideal_inputs_$corner.sdc]
set handle [open $ideal_inputs w]
puts $handle $constraints
close $handle
read_sdc $ideal_inputs

write_timing_model -scene $corner $::env(HANDOFF_LIB)

# The abstract is the same from every corner's session.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
