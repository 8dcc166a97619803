# ============================================================================
# place_wells.tcl : well spacing beside an SRAM side edge, before legalisation
# ============================================================================
# PRE_DETAIL_PLACE hook. The SRAMs' wells reach their side edges, and the
# cells' N-wells reach 0.24 um beyond the cell. Whether the gap between them
# breaks the kit's well rules depends on how the rows' wells fall against the
# macro's, so on the macro's height above the row grid. With cells 1.28 um
# from the east edge of u_descriptor_bank/u_desc, the deck found NW.b1 (428),
# NBL.d (225) and NBL.c (29, 3.2 um) along it (run route_base_l8); every
# other side edge passed at 1.28 to 1.44 um.
#
# That edge keeps 5 um free of rows, so of cells and fill. The rows are cut
# here, after global placement, because the same keep-out cut at the
# floorplan changed the global placement and raised the sample channel from
# 59.9% to 63.6% at placement; here only legalisation moves the few cells in
# the strip.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set well_keepout [expr {round(5.0 * $dbu)}]
set well_edges {u_descriptor_bank/u_desc/u_macro east}
set min_row_sites 10

foreach {name side} $well_edges {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "ERROR place_wells.tcl: no instance $name"
    exit 1
  }
  set box [$inst getBBox]
  if {$side eq "east"} {
    set kx1 [$box xMax]
    set kx2 [expr {min([$box xMax] + $well_keepout, [$core xMax])}]
  } else {
    set kx1 [expr {max([$box xMin] - $well_keepout, [$core xMin])}]
    set kx2 [$box xMin]
  }
  set ky1 [$box yMin]
  set ky2 [$box yMax]
  odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2

  set cut 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $ky1 || [$row_box yMin] >= $ky2} continue
    if {[$row_box xMax] <= $kx1 || [$row_box xMin] >= $kx2} continue
    set site     [$row getSite]
    set site_w   [$site getWidth]
    set origin_x [$row_box xMin]
    set origin_y [$row_box yMin]
    set orient   [$row getOrient]
    set row_name [$row getName]
    set spans {}
    if {[$row_box xMin] < $kx1} { lappend spans [list [$row_box xMin] $kx1] }
    if {[$row_box xMax] > $kx2} { lappend spans [list $kx2 [$row_box xMax]] }
    odb::dbRow_destroy $row
    set index 0
    foreach span $spans {
      lassign $span sx1 sx2
      set first [expr {($sx1 - $origin_x + $site_w - 1) / $site_w}]
      set last  [expr {($sx2 - $origin_x) / $site_w}]
      if {$last - $first < $min_row_sites} continue
      odb::dbRow_create $block "${row_name}_w$index" $site [expr {$origin_x + $first * $site_w}] \
        $origin_y $orient HORIZONTAL [expr {$last - $first}] $site_w
      incr index
    }
    incr cut
  }
  puts "place_wells: $cut rows cut beside the $side edge of $name"
}
