# ============================================================================
# place_density.tcl : partial placement blockages over dense regions
# ============================================================================
# PRE_GLOBAL_PLACE hook. PLACE_DENSITY_CAPS pairs a region of the floorplan
# (flow/scripts/regions.tcl) with a maximum density in percent. The global
# placer counts the rest of each box as taken, so fewer cells settle there.
# after_global_place.tcl removes the blockages again, so the placed database
# carries none.

if {![info exists ::env(PLACE_DENSITY_CAPS)] || $::env(PLACE_DENSITY_CAPS) eq ""} {
  return
}

# The global placer's result depends on its thread count, and the caps were
# set from placements at three threads.
set_thread_count 3

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] regions.tcl]

foreach region [floorplan_regions] {
  set region_box([lindex $region 0]) [lrange $region 1 end]
}

foreach {name cap} $::env(PLACE_DENSITY_CAPS) {
  if {![info exists region_box($name)]} {
    puts "ERROR place_density.tcl: PLACE_DENSITY_CAPS names the unknown region '$name'"
    exit 1
  }
  lassign $region_box($name) x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setMaxDensity $cap
  puts [format "place_density: %-20s at most %5.1f%% (%.2f %.2f %.2f %.2f)" $name $cap $x1 $y1 $x2 $y2]
}
