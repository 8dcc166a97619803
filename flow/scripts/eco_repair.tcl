# ============================================================================
# eco_repair.tcl : timing and slew repair on the routed database
# ============================================================================
# A stage of 'make final' (flow.mk): it reads the routed and filled database
# (ECO_INPUT) with parasitics extracted from its wires, and writes the one
# that the final report and the GDS read (ECO_OUTPUT).
#
# Where the extracted database has no setup or hold miss, no slew or load
# violation and no register far from its clock driver, there is nothing to
# repair: the input is copied to the output unchanged, byte for byte, and the
# stage says so (FLW-0503). Otherwise one repair round runs: fill out,
# incremental global route, a leaf buffer for each far register,
# repair_design and repair_timing, legalisation of the new and resized
# cells only, their nets unrouted, incremental detailed route, fill back in.
# ECO_FORCE = 1 runs the round whatever the check finds (used to try the round
# on databases that need none).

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

# The parasitics of the input come from eco_extract.tcl, run before this
# script in a session of its own (see there why). extract_parasitics keeps
# its result in the database only, so timing reads it once it is written out
# and read back: without that step a first version of this script read
# +0.21 ns of setup where sign-off read -4.19 ns.
source [file join [file dirname [info script]] eco_parasitics.tcl]
read_corner_spefs 5_4_eco_before

proc report_state {title} {
  puts "$title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_cap -max_fanout -violators
}
report_state "Before repair"

# Setup, hold, slew and load decide whether the round runs. Fanout is
# reported but does not: OpenSTA counts the antenna diodes that the route
# stage puts on a net as loads, and on the runs of record every net that it
# reports over Liberty's fanout of 8 (5 in the base, 4 in the final revision)
# has 8 logic loads or fewer and is over only with its diodes; signoff's
# electrical check, which judges fanout, passes them. Buffering such a net
# would also move diodes away from the wire that they protect.
set misses [list \
  setup [sta::endpoint_violation_count max] \
  hold [sta::endpoint_violation_count min] \
  slew [sta::max_slew_violation_count] \
  load [sta::max_capacitance_violation_count]]
set fanout [sta::max_fanout_violation_count]

# Registers that the clock-tree stage left on a branch net, beyond the tree
# builder's buffer distance from their driver, because no leaf or branch
# nearby had room (cts_balance.tcl). The final revision's
# u_accumulation_network/pipe_word[0][1] hung 1,325 um from its driver, and
# its clock pin read 328 ps of slew at the typical corner against 150.
# Registers kept at 200 to 290 um read 53 to 75 ps. Each such register gets
# a leaf buffer of its own beside it, on the net that it leaves, so no
# driver gains a load.
#
# A register on a branch net, one that also feeds buffers or clock gates,
# sees the slew of the whole branch, so it is held to a shorter distance.
# The final revision's pipe_word[0][5] hung 510 um from its driver on such a
# net, which also ran 500 um on to four leaf buffers, and read 385 ps at the
# typical corner. The base's registers on branch nets lie within 375 um and
# meet the limit.
source [file join [file dirname [info script]] cts_balance.tcl]
set far_clock_distance $::env(CTS_BUF_DISTANCE)
set branch_sink_distance 400

proc far_clock_sinks {max_distance_um branch_distance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$driver_inst getMaster] getName]]} continue
    lassign [inst_centre $driver_inst] dx dy

    set sinks {}
    set branch 0
    foreach load [clock_loads $net] {
      set master [[$load getInst] getMaster]
      if {[$master isBlock]} continue
      if {[string match "sg13g2_buf_*" [$master getName]] || [string match "*lgcp*" [$master getName]]} {
        set branch 1
        continue
      }

      # A diode protects the wire it sits on, so it stays on the branch net
      if {[string match "sg13g2_antenna*" [$master getName]]} continue
      lappend sinks $load
    }

    set limit [expr {round(($branch ? $branch_distance_um : $max_distance_um) * $dbu)}]
    foreach load $sinks {
      lassign [inst_centre [$load getInst]] sx sy
      if {abs($sx - $dx) + abs($sy - $dy) > $limit} { lappend far $load }
    }
  }
  return $far
}

set far_sinks [far_clock_sinks $far_clock_distance $branch_sink_distance]
lappend misses {far clock} [llength $far_sinks]
utl::info FLW 502 "violations on the extracted routed database: $misses; fanout over the limit, diodes counted, $fanout"
set total 0
foreach {kind count} $misses { incr total $count }
set force [expr {[info exists ::env(ECO_FORCE)] && $::env(ECO_FORCE) eq "1"}]
if {$total == 0 && !$force} {
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  utl::info FLW 503 "nothing to repair: $::env(ECO_OUTPUT) is $::env(ECO_INPUT) unchanged"
  exit
}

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

set added 0
foreach load $far_sinks {
  set sink [$load getInst]
  set net [$load getNet]
  set driver [[$net getFirstOutput] getInst]
  incr added
  set tree [clock_tree_name $driver]
  set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_leaf_eco_${added}_$tree"]
  set leaf_net [odb::dbNet_create $block "clknet_leaf_eco_${added}_$tree"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf_net
  $load disconnect
  $load connect $leaf_net
  $buffer setLocation [[$sink getBBox] xMin] [[$sink getBBox] yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 506 "[$sink getName]: own leaf buffer [$buffer getName] on [$net getName]"
}

# The repair aims 0.05 ns above zero, since the routes that it changes are
# extracted again only after it.
set ::env(SETUP_SLACK_MARGIN) 0.05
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
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 501 "$changed cells new, resized or moved; [dict size $touched] nets rerouted"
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

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report {*}$route_args -verbose 1

# Antennas as in the flow's detailed route: each repair routes again.
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $drc_report {*}$route_args -verbose 1
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

if {![design_is_routed]} {
  error "eco_repair: nets left unrouted"
}
# The router writes its remaining violations to the report; it must be empty.
if {![file exists $drc_report]} {
  error "eco_repair: no detailed-route report $drc_report"
}
if {[file size $drc_report] > 0} {
  error "eco_repair: detailed route left violations, see $drc_report"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# After repair
# ----------------------------------------------------------------------------

# The database is written before the check after repair, since extraction
# reorders its wires (eco_extract.tcl).
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
write_corner_spefs 5_4_eco_after
read_corner_spefs 5_4_eco_after
report_state "After repair"
utl::info FLW 504 "repaired database written to $::env(ECO_OUTPUT)"
