# ============================================================================
# topmetal2_wire.tcl : one signal segment repeated on TopMetal2
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set chip_layer [[[ord::get_db] getTech] findLayer TopMetal2]

# First routed signal net and its first segment
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set segment ""
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $iterator begin [$net getWire]
  while {$segment eq "" && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        set segment [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        break
      }
    }
  }
  if {$segment ne ""} break
}
if {$segment eq ""} { error "no routed signal net in $::env(CASE_INPUT)" }

# The same span, along its centre line, appended to the net's wire
lassign $segment x1 y1 x2 y2
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $chip_layer ROUTED
if {$x2 - $x1 >= $y2 - $y1} {
  set y [expr {($y1 + $y2) / 2}]
  $encoder addPoint $x1 $y
  $encoder addPoint $x2 $y
} else {
  set x [expr {($x1 + $x2) / 2}]
  $encoder addPoint $x $y1
  $encoder addPoint $x $y2
}
$encoder end
puts "[$net getName] has a wire on TopMetal2 over ($x1 $y1) ($x2 $y2)"

write_db $::env(CASE_OUTPUT)
