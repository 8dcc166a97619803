# ============================================================================
# pin_placement.tcl : block pins from the committed pin order file
# ============================================================================

proc expand_bus {word} {
  if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
    return [list $word]
  }
  set step [expr {$first > $last ? -1 : 1}]
  set names {}
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend names "$base\[$i\]"
  }
  return $names
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]

# Tracks on the die grid: 0.48 um for vertical layers, 0.42 um for horizontal.
set track_pitch [dict create Metal2 0.48 Metal4 0.48 Metal3 0.42 Metal5 0.42]

set placed [dict create]
set file [open $::env(PIN_ORDER_FILE)]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[llength $line] < 5} {
    utl::error FLW 201 "pin_order.txt line $line_number: edge, layer, start, end and pins expected"
  }
  set pins [lassign $line edge layer start end]

  set names {}
  foreach word $pins {
    lappend names {*}[expand_bus $word]
  }

  set pitch [dict get $track_pitch $layer]
  set count [llength $names]
  set step  [expr {$count > 1 ? ($end - $start) / double($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 202 "pin_order.txt line $line_number: no port $name"
    }
    if {[dict exists $placed $name]} {
      utl::error FLW 203 "pin_order.txt line $line_number: $name placed twice"
    }
    set along [expr {round(($start + $index * $step) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along $die_ury]; set size {0.24 1.0} }
      south { set location [list $along 0.0];      set size {0.24 1.0} }
      west  { set location [list 0.0 $along];      set size {1.0 0.24} }
      east  { set location [list $die_urx $along]; set size {1.0 0.24} }
      default { utl::error FLW 204 "pin_order.txt line $line_number: unknown edge $edge" }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict set placed $name $edge
    incr index
  }
}
close $file

# Every port must have a place.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed $name]} {
    utl::error FLW 205 "port $name is missing from pin_order.txt"
  }
}
