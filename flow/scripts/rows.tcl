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
set keepouts {}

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
  lappend keepouts [list [$box xMin] $y1 [$box xMax] $y2]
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
  lappend keepouts [list [$core xMin] [$core yMin] $column_x $column_y]
}

# ----------------------------------------------------------------------------
# Rows under keep-outs
# ----------------------------------------------------------------------------

# The rows under the keep-outs and the passage are cut as well. Left in,
# their rails drew the grid's via stacks up to TopMetal1 beside the pins, and
# the router shorted SRAM pin escapes on Metal2 where a rail lay 0.9 um from
# the pin edge.
set min_row_sites 10
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set spans [list [list [$row_box xMin] [$row_box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2
    if {[$row_box yMax] <= $ky1 || [$row_box yMin] >= $ky2} continue
    set left {}
    foreach span $spans {
      lassign $span sx1 sx2
      if {$sx2 <= $kx1 || $sx1 >= $kx2} {
        lappend left $span
        continue
      }
      if {$sx1 < $kx1} { lappend left [list $sx1 $kx1] }
      if {$sx2 > $kx2} { lappend left [list $kx2 $sx2] }
    }
    set spans $left
  }
  if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$row_box xMin] [$row_box xMax]]} continue

  set site      [$row getSite]
  set site_w    [$site getWidth]
  set origin_x  [$row_box xMin]
  set origin_y  [$row_box yMin]
  set orient    [$row getOrient]
  set name      [$row getName]
  odb::dbRow_destroy $row
  set index 0
  foreach span $spans {
    lassign $span sx1 sx2
    # Segments start and end on whole sites of the original row.
    set first [expr {($sx1 - $origin_x + $site_w - 1) / $site_w}]
    set last  [expr {($sx2 - $origin_x) / $site_w}]
    if {$last - $first < $min_row_sites} continue
    odb::dbRow_create $block "${name}_$index" $site [expr {$origin_x + $first * $site_w}] $origin_y \
      $orient HORIZONTAL [expr {$last - $first}] $site_w
    incr index
  }
}
