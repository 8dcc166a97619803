# ============================================================================
# macro_moved.tcl : one SRAM moved east by one site
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set site  [expr {round(0.48 * [$block getDbUnitsPerMicron])}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "*/u_rs3/u_macro" [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $site}] $y
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(CASE_OUTPUT)
