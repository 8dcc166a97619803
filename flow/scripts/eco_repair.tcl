# ============================================================================
# eco_repair.tcl : timing and slew repair on the routed database
# ============================================================================
# Run by 'make eco' as an ORFS stage of its own: it reads the routed and
# filled database (ECO_INPUT) and writes the one that the final report and
# the GDS read (ECO_OUTPUT). Only new and resized cells move, and only the
# nets on them lose their wires; the rest of the routing stays.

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

# extract_parasitics keeps its result in the database only: timing reads it
# once it is written out and read back. Without that step the first version
# of this script read +0.21 ns of setup where sign-off read -4.19 ns.
define_process_corner -ext_model_index 0 X
proc read_extracted {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$stem.spef
  write_spef $spef
  read_spef $spef
}
read_extracted 5_4_eco_before

proc report_state {title} {
  puts "$title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_cap -max_fanout -violators
}
report_state "Before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fill is taken out so that new buffers find room, and put back at the end.
remove_fillers

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_design_helper
repair_timing_helper

# Cells that kept their place and master are locked, so that legalisation
# moves only the new and the resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Every net on a new, resized or moved cell loses its wires and is routed
# again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
        [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
# The router cannot read back its own wires into off-grid pins: it stopped on
# DRT-1010 (a diagonal step) at SRAM pins, on nets whose wires hold extended
# points. Every such net is routed afresh too, on its global-route guides.
# dbWireDecoder op codes: 5 is POINT_EXT, 12 is END_DECODE.
set decoder [odb::dbWireDecoder]
set extended 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]]} continue
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == 12} break
    if {$op == 5} {
      dict set touched [$net getName] $net
      incr extended
      break
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 501 "$changed cells new, resized or moved; [dict size $touched] nets rerouted, $extended of them for extended points"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Same router settings as the flow's detailed route.
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt {*}$route_args -verbose 1

if {![design_is_routed]} {
  error "eco_repair: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# After repair
# ----------------------------------------------------------------------------

read_extracted 5_4_eco_after
report_state "After repair"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
