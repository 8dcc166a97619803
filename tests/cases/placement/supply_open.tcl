# ============================================================================
# supply_open.tcl : one open cell supply and one floating SRAM grid
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The first flop loses both supply connections.
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { $iterm disconnect }
    }
    puts "opened [$inst getName]"
    break
  }
}

# The VDD vias from Metal5 to TopMetal1 over smp2 go, so its Metal5 straps
# and supply pins float.
foreach inst [$block getInsts] {
  if {[string match */u_smp2/u_macro [$inst getName]]} { set sram [$inst getBBox] }
}
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    if {![string match via5_6* [$via getName]]} continue
    if {[$box xMin] >= [$sram xMin] && [$box xMax] <= [$sram xMax] && [$box yMin] >= [$sram yMin] && [$box yMax] <= [$sram yMax]} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "removed $removed vias over smp2"

write_db $::env(CASE_OUTPUT)
