# ============================================================================
# wire_steps.tcl : diagonal steps in a database's wires (diagnostic)
# ============================================================================
# openroad -no_init -exit flow/diag/wire_steps.tcl with DIAG_ODB set to a
# routed database. Counts the nets whose wire has two consecutive points of
# one path that differ in both x and y, the step that the detailed router
# refuses with DRT-1010 when it reads a wire back. The first point after a
# junction is not checked. Used in runs/route_eco_stage.rst.

read_db $::env(DIAG_ODB)
set block [ord::get_db_block]
set decoder [odb::dbWireDecoder]
set checked 0
set diagonal 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr checked
  $decoder begin $wire
  set prev ""
  set steps 0
  while {1} {
    set op [$decoder next]
    # dbWireDecoder op codes: 0 PATH, 1 JUNCTION, 2 SHORT start a path;
    # 4 POINT and 5 POINT_EXT are points; 12 ends the wire.
    if {$op == 12} break
    if {$op in {0 1 2}} { set prev ""; continue }
    if {$op in {4 5}} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$prev ne "" && [lindex $point 0] != [lindex $prev 0] \
            && [lindex $point 1] != [lindex $prev 1]} { incr steps }
      set prev $point
    }
  }
  if {$steps} {
    incr diagonal
    if {$diagonal <= 20} { puts "diagonal step: [$net getName]" }
  }
}
puts "wire_steps: $checked nets with wires, $diagonal with a diagonal step"
