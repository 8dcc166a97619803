# ============================================================================
# compare_floorplans.tcl : SRAM placement and supply grid of two databases
# ============================================================================

# Run as: openroad -no_init -exit scripts/compare_floorplans.tcl, with
#   BASE_ODB   database of the base revision
#   OTHER_ODB  database of the revision that must keep its floorplan
# Every difference prints FAIL and the run exits 1, as does a database that
# cannot be read or holds no SRAM or no supply shape.

set grid_layers {Metal5 TopMetal1}

set failures 0
proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-20s %s" $item $detail]
  } else {
    puts [format "FAIL  %-20s %s" $item $detail]
    incr failures
  }
}

# Macros and supply shapes of one database
proc floorplan_of {path} {
  global grid_layers
  if {![file readable $path]} { error "cannot read $path" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]

  set macros [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getOrigin] x y
    dict set macros [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }

  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni $grid_layers} continue
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list $macros [lsort $shapes] [$block getDbUnitsPerMicron]]
}

foreach variable {BASE_ODB OTHER_ODB} {
  if {![info exists ::env($variable)]} {
    puts "FAIL  $variable is not set"
    exit 1
  }
}
lassign [floorplan_of $::env(BASE_ODB)] base_macros base_shapes dbu
lassign [floorplan_of $::env(OTHER_ODB)] other_macros other_shapes

# ============================================================================
# SRAMs
# ============================================================================

verdict [expr {[dict size $base_macros] > 0}] "SRAMs in base" "[dict size $base_macros] in $::env(BASE_ODB)"
foreach name [lsort [dict keys $base_macros]] {
  if {![dict exists $other_macros $name]} {
    verdict 0 "SRAM" "$name missing"
    continue
  }
  lassign [dict get $base_macros $name] master x y orient status
  lassign [dict get $other_macros $name] other_master other_x other_y other_orient other_status
  set problems {}
  if {$master ne $other_master} { lappend problems "master $other_master, not $master" }
  if {$x != $other_x || $y != $other_y} {
    lappend problems [format "origin (%.3f, %.3f), not (%.3f, %.3f)" \
      [expr {$other_x / double($dbu)}] [expr {$other_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {$orient ne $other_orient} { lappend problems "orientation $other_orient, not $orient" }
  verdict [expr {[llength $problems] == 0}] "SRAM" [format "%s %s at (%.3f, %.3f) %s" \
    $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join [concat $orient $problems] {, }]]
}
foreach name [lsort [dict keys $other_macros]] {
  if {![dict exists $base_macros $name]} { verdict 0 "SRAM" "$name added" }
}

# ============================================================================
# Supply grid
# ============================================================================

foreach layer $grid_layers {
  set base_layer  [lsearch -all -inline -index 1 $base_shapes $layer]
  set other_layer [lsearch -all -inline -index 1 $other_shapes $layer]
  set only_base  {}
  set only_other {}
  set other_set [dict create]
  foreach shape $other_layer { dict set other_set $shape 1 }
  set base_set [dict create]
  foreach shape $base_layer {
    dict set base_set $shape 1
    if {![dict exists $other_set $shape]} { lappend only_base $shape }
  }
  foreach shape $other_layer {
    if {![dict exists $base_set $shape]} { lappend only_other $shape }
  }
  set detail "[llength $base_layer] shapes in base, [llength $other_layer] in the other"
  if {[llength $only_base] || [llength $only_other]} {
    append detail "; [llength $only_base] only in base, [llength $only_other] only in the other: "
    append detail [join [lrange [concat $only_base $only_other] 0 2] {, }]
  }
  verdict [expr {[llength $base_layer] > 0 && [llength $only_base] == 0 && [llength $only_other] == 0}] "grid $layer" $detail
}

if {$failures} {
  puts "compare_floorplans: $failures failed"
  exit 1
}
puts "compare_floorplans: SRAM placement and supply grid equal"
