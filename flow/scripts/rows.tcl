# ============================================================================
# rows.tcl : row cutting and keep-outs around the SRAMs
# ============================================================================

# The kit has no tap or endcap cells, so rows are only cut. A halo of 1 um
# clears the macro edges and the single row between pairs placed back to back.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 4.8

# ----------------------------------------------------------------------------
# Pin-side keep-outs
# ----------------------------------------------------------------------------

# Two rows along the pin edge stay free of cells, so that the 350 to 380 pins
# of each SRAM fan out on Metal2 and Metal3 before they meet a cell.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pin_keepout [expr {round(7.56 * $dbu)}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y1 [$box yMax]
    set y2 [expr {[$box yMax] + $pin_keepout}]
  } else {
    set y1 [expr {[$box yMin] - $pin_keepout}]
    set y2 [$box yMin]
  }
  odb::dbBlockage_create $block [$box xMin] $y1 [$box xMax] $y2
}

# ----------------------------------------------------------------------------
# West passage
# ----------------------------------------------------------------------------

# The strip between the core edge and the west column carries only vertical
# routes, so that each west channel also opens westward.
set core     [$block getCoreArea]
set column_x [$core xMax]
set column_y [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] > 100 * $dbu} continue
  set column_x [expr {min($column_x, [$box xMin])}]
  set column_y [expr {max($column_y, [$box yMax])}]
}
if {$column_x - [$core xMin] > $dbu} {
  odb::dbBlockage_create $block [$core xMin] [$core yMin] $column_x $column_y
}
