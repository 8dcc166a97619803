# ============================================================================
# route_recheck.tcl : slew and load repaired again on the final global routes
# ============================================================================

# The stage repairs slew and load once, on the routes of the placed and
# clocked design, and then repairs timing. The nets that those repairs
# change, and the hold buffers above all, are routed again incrementally,
# and some of them come back much longer: a net that the repair saw short
# goes round an SRAM. In run route_base_l8_hold the sequencer's net behind
# u_sequencer/place28573 (a sg13g2_buf_1 with 7 loads) read 0.40 pF on its
# final global route against the 0.30 pF limit, its guides going round smp0
# on the west, and 0.435 pF extracted; in route_final_l8_hold the symbol
# output sym_data[4] went round sym0 (1,890 um of guides for a 290 um
# span) and read 0.363 pF extracted. Both were over their limits before
# detailed routing, so the repair is run again here, on the routes that
# detailed routing follows, until it changes nothing (at most four rounds),
# and hold is repaired again behind it.

set block [ord::get_db_block]

proc ::recheck_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

proc ::recheck_changes {before after} {
  set changed 0
  dict for {name master} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $master} {
      incr changed
    }
  }
  return $changed
}

proc ::recheck_report {title} {
  utl::info FLW 511 "$title: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] load violations at the limits"
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
recheck_report "final global routes, before the second repair"

set changed_total 0
for {set round 1} {$round <= 4} {incr round} {
  set before [recheck_cells $block]
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_recheck_$round.rpt
  estimate_parasitics -global_routing
  set changed [recheck_changes $before [recheck_cells $block]]
  incr changed_total $changed
  utl::info FLW 512 "second repair, round $round: $changed cells new or resized"
  if {$changed == 0} break
}
if {$changed != 0} {
  utl::warn FLW 513 "second repair still changed $changed cells in its last round"
}

if {$changed_total > 0} {
  # Hold behind the new buffers and sizes, with the stage's margins.
  global_route -start_incremental
  repair_timing_helper -hold
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_recheck_hold.rpt
  estimate_parasitics -global_routing

  # The new nets get the stage's antenna repair too.
  if {!$::env(SKIP_ANTENNA_REPAIR) &&
      [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
    repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
    check_placement -verbose
    check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_recheck.log
  }
  estimate_parasitics -global_routing
}

recheck_report "final global routes, after the second repair"
report_check_types -max_slew -max_cap -violators
report_worst_slack -max
report_worst_slack -min
