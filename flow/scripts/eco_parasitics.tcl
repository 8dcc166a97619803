# ============================================================================
# eco_parasitics.tcl : extracted parasitics by corner for the repair stage
# ============================================================================

# Sign-off extracts once and gives each corner its own SPEF, which differs
# only in its capacitance unit (1.12 pF at the slow corner, 1.0 at typical,
# 0.88 at the fast one). The repair stage reads the same scaling. With one
# SPEF for both corners it read the final revision's worst setup path 0.35 ns
# better than sign-off did (run route_final_l8_mends).
set ::eco_capacitance_units {slow 1.12 typ 1.0 fast 0.88}

# STEM.spef as written by write_spef, copied to STEM_CORNER.spef for each
# corner of the flow.
proc write_corner_spefs {stem} {
  set raw $::env(RESULTS_DIR)/$stem.spef
  foreach corner $::env(CORNERS) {
    set unit [dict get $::eco_capacitance_units $corner]
    set copy $::env(RESULTS_DIR)/${stem}_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" $raw > $copy
    if {[catch {exec grep -c "^\\*C_UNIT $unit PF\$" $copy} found] || $found != 1} {
      error "write_corner_spefs: no capacitance unit of $unit pF in $copy"
    }
  }
}

proc read_corner_spefs {stem} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}
