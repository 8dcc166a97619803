# ============================================================================
# sram_pin_tracks.tcl : SRAM signal pins against the routing tracks (diagnostic)
# ============================================================================
# openroad -no_init -exit flow/diag/sram_pin_tracks.tcl with DIAG_ODB set to
# a placed or routed database. For each macro it counts the signal pin shapes
# whose centre lies off the tracks of their layer (across the preferred
# direction), and for each macro master the most pins that any one shift of
# the origin, in steps of 5 nm, would put on the Metal2 track pitch. Used in
# runs/route_eco_stage.rst.

read_db $::env(DIAG_ODB)
set block [ord::get_db_block]

proc on_grid {value patterns} {
  foreach pattern $patterns {
    lassign $pattern origin count step
    if {$value >= $origin && ($value - $origin) % $step == 0 \
          && ($value - $origin) / $step < $count} { return 1 }
  }
  return 0
}

proc patterns {grid axis} {
  set out {}
  if {$axis eq "x"} {
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} { lappend out [$grid getGridPatternX $i] }
  } else {
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} { lappend out [$grid getGridPatternY $i] }
  }
  return $out
}

set total 0
set off 0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set transform [$inst getTransform]
  set shapes 0
  set off_track 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} continue
        set cx [expr {int(([$box xMin] + [$box xMax]) / 2)}]
        set cy [expr {int(([$box yMin] + [$box yMax]) / 2)}]
        if {[$layer getName] eq "Metal2"} { dict lappend masters [$master getName] $cx }
        set point [odb::Point]
        $point setX $cx
        $point setY $cy
        $transform apply $point
        if {[$layer getDirection] eq "VERTICAL"} {
          set ok [on_grid [$point x] [patterns $grid x]]
        } else {
          set ok [on_grid [$point y] [patterns $grid y]]
        }
        incr shapes
        if {!$ok} { incr off_track }
      }
    }
  }
  puts "[$inst getName] [$master getName]: $shapes signal pin shapes, $off_track off track"
  incr total $shapes
  incr off $off_track
}
puts "sram_pin_tracks: $total signal pin shapes on macros, $off off track"

set pitch [lindex [lindex [patterns [$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]] x] 0] 2]
dict for {name xs} $masters {
  set xs [lsort -unique -integer $xs]
  set best 0
  for {set shift 0} {$shift < $pitch} {incr shift 5} {
    set n 0
    foreach x $xs { if {($x + $shift) % $pitch == 0} { incr n } }
    if {$n > $best} { set best $n }
  }
  puts "sram_pin_tracks: $name, at best $best of [llength $xs] Metal2 pins on the $pitch nm pitch by any shift"
}
