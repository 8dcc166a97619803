# ============================================================================
# eco_extract.tcl : parasitics of the routed database for the repair stage
# ============================================================================
# Run by flow.mk before eco_repair.tcl, in a session of its own. OpenRCX
# reorders the wires of the database that it extracts, and the detailed
# router then reads those wires back as diagonal steps into the off-track
# SRAM pins (DRT-1010, on 106 nets of the base revision in a first version of
# the stage that extracted and routed in one session). The repair session
# therefore reads the SPEF written here and never extracts before it routes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

source [file join [file dirname [info script]] eco_parasitics.tcl]
write_corner_spefs 5_4_eco_before
utl::info FLW 505 "parasitics of $::env(ECO_INPUT) written to 5_4_eco_before_*.spef, one for each corner"
