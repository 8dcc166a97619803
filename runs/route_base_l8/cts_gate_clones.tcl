# ============================================================================
# cts_gate_clones.tcl : one clock gate per column for wide gated trees
# ============================================================================

# The residual and accumulation registers stand in the replica channels of
# both columns, so one gate drove a tree 2.6 mm wide, and the tree builder
# delayed every other branch to match it. Each such gate gets a clone, and
# the clone takes the registers east of the die's centre line. Both copies
# share the clock, enable and test enable, so the logic is unchanged.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set wide_tree [expr {1200 * $dbu}]

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue

  set west {}
  set east {}
  set x_min [$die xMax]
  set x_max [$die xMin]
  foreach sink [$output getITerms] {
    if {[$sink isOutputSignal]} continue
    lassign [[$sink getInst] getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    if {$x < $centre_x} { lappend west $sink } else { lappend east $sink }
  }
  if {$x_max - $x_min < $wide_tree || [llength $west] == 0 || [llength $east] == 0} continue

  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_east"]
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set clone_output [odb::dbNet_create $block "[$output getName]_east"]
  [$clone findITerm GCLK] connect $clone_output
  foreach sink $east {
    $sink disconnect
    $sink connect $clone_output
  }

  # Each copy stands at the centre of its own registers.
  foreach {inst sinks} [list $gate $west $clone $east] {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 601 "[$gate getName]: [llength $west] registers west, [llength $east] east"
}

global_connect
detailed_placement
