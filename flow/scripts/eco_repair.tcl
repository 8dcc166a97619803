# ============================================================================
# eco_repair.tcl : timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

# ----------------------------------------------------------------------------
# Constraints and extracted parasitics
# ----------------------------------------------------------------------------

# scan_en is freed as in the clock-tree repair, so the shift paths into the
# SCD pins keep their hold repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
unset_case_analysis [get_ports scan_en]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fill is taken out so that new buffers find room, and put back at the end.
remove_fillers

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Slew and load first: global routing lengthened some repair buffers' nets,
# and a buf_1 on 0.4 pF reached a 2.5 ns slew.
global_route -start_incremental
repair_design_helper
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Every net on a new or moved cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
# The router's own wires into off-grid pins, those of the SRAMs and the
# block's ports, hold diagonal steps that it cannot read back (DRT-1010), so
# every net on such a pin is routed afresh.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 501 "[dict size $touched] nets rerouted after repair"
global_route -end_incremental

# Same router settings as the flow's detailed route.
set route_args ""
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt {*}$route_args -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# After repair
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "After repair"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
