# ============================================================================
# place_wells.tcl : well keep-out at SRAM side edges, before legalisation
# ============================================================================
# PRE_DETAIL_PLACE hook. The SRAMs' N-wells reach their side edges, and a
# cell's N-well reaches 0.24 um beyond the cell. Cells 1.28 to 1.44 um from a
# side edge broke NW.b1, NBL.c and NBL.d at some edges and not at others, so
# every side edge that rows meet keeps the deck's widest well rule plus the
# overhang, rounded up to whole sites. The strip reaches the same width past
# the macro's corners, where 12 NW.b1 markers stood diagonally off seven
# corners with the strip cut to the macro's height (run
# route_base_l8_closure). The rows are cut here, after global placement, so
# that only legalisation moves the few cells in the strips.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Keep-out width from the deck
set rule_file [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech klayout tech drc rule_decks sg13g2_tech_default.json]
set handle [open $rule_file]
set rule_text [read $handle]
close $handle
set widest 0.0
foreach rule {NW_b1 NBL_c NBL_d} {
  if {![regexp "\"$rule\": *(\[0-9.\]+)" $rule_text -> value]} {
    puts "ERROR place_wells.tcl: no rule $rule in $rule_file"
    exit 1
  }
  set widest [expr {max($widest, $value)}]
}
set cell_well_overhang 0.24
set site_width 0.48
set keepout_um [expr {ceil(($widest + $cell_well_overhang) / $site_width - 1e-6) * $site_width}]
set well_keepout [expr {round($keepout_um * $dbu)}]
puts "place_wells: keep-out [format %.2f $keepout_um] um (rule [format %.2f $widest] um, overhang $cell_well_overhang um)"

set min_row_sites 10

# Row cut
proc cut_rows {block kx1 ky1 kx2 ky2 min_row_sites} {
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
  return $cut
}

# Every SRAM side edge that rows meet
set edges 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  foreach side {west east} {
    if {$side eq "east"} {
      set kx1 [$box xMax]
      set kx2 [expr {min([$box xMax] + $well_keepout, [$core xMax])}]
    } else {
      set kx1 [expr {max([$box xMin] - $well_keepout, [$core xMin])}]
      set kx2 [$box xMin]
    }
    if {$kx2 <= $kx1} continue
    set ky1 [expr {max([$box yMin] - $well_keepout, [$core yMin])}]
    set ky2 [expr {min([$box yMax] + $well_keepout, [$core yMax])}]
    set cut [cut_rows $block $kx1 $ky1 $kx2 $ky2 $min_row_sites]
    if {$cut == 0} continue
    odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
    incr edges
    puts "place_wells: $cut rows cut beside the $side edge of [$inst getName]"
  }
}
if {$edges == 0} {
  puts "ERROR place_wells.tcl: no SRAM side edge meets a row"
  exit 1
}
puts "place_wells: $edges SRAM side edges kept free"
