# ============================================================================
# handoff_sdc.tcl : one mode's constraints written flat on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(HANDOFF_DIR) $::env(DESIGN_NAME)_$corner.spef]
}

# Constraints on the built tree
# The port budgets are taken against a register clock pin near the mean
# arrival, which the SDC finds only with the tree flag set. write_sdc then
# gives every budget as a number with that pin as its reference.
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)

write_sdc -no_timestamp $::env(HANDOFF_SDC)
