# ============================================================================
# unit_report.tcl : logic cells and cell area by unit
# ============================================================================

# Run in openroad on a synthesized database. Buffers and tie cells are counted
# apart, since the flow removes the first and places the second per load.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Units are the instances under the top and under the two datapath levels;
# the lanes are summed into one row.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_datapath/gen_lane\[\d+\]\.} $name]} { return lane }
  if {[regexp {^(u_datapath|u_symbol_path)/([^/]+)/} $name -> top unit]} {
    regsub {^g\w*\[\d+\]\.} $unit {} unit
    return "$top/$unit"
  }
  if {[regexp {^([^/]+)/} $name -> unit]} { return $unit }
  return "(top)"
}

set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set unit [unit_of [$inst getName]]
  if {$unit ni $units} {
    lappend units $unit
    foreach kind {logic flops buffers ties area} { set count($unit,$kind) 0 }
  }
  set cell [$master getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
    incr count($unit,buffers)
  } elseif {[regexp {^sg13g2_tie} $cell]} {
    incr count($unit,ties)
  } else {
    incr count($unit,logic)
    set count($unit,area) [expr {$count($unit,area) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isSequential]} { incr count($unit,flops) }
  }
}

set lanes 0
foreach inst [$block getInsts] {
  if {[regexp {^u_datapath/gen_lane\\?\[(\d+)\\?\]\.u_lane/} [$inst getName] -> index]} {
    set lanes [expr {max($lanes, $index + 1)}]
  }
}

set report [open $::env(REPORT_FILE) w]
set line [format "%-40s %8s %8s %8s %6s %12s" unit logic sequential buffers ties "area (um2)"]
puts $report $line
puts $report [string repeat - [string length $line]]
set total_logic 0
set total_area 0.0
foreach unit [lsort $units] {
  set label [expr {$unit eq "lane" ? "lane (x$lanes)" : $unit}]
  puts $report [format "%-40s %8d %8d %8d %6d %12.0f" $label $count($unit,logic) $count($unit,flops) \
    $count($unit,buffers) $count($unit,ties) $count($unit,area)]
  incr total_logic $count($unit,logic)
  set total_area [expr {$total_area + $count($unit,area)}]
}
puts $report [string repeat - [string length $line]]
puts $report [format "%-40s %8d %8s %8s %6s %12.0f" total $total_logic "" "" "" $total_area]
if {$lanes > 0 && [info exists count(lane,logic)]} {
  puts $report [format "%-40s %8.0f %8s %8s %6s %12.0f" "one lane" [expr {$count(lane,logic) / double($lanes)}] \
    "" "" "" [expr {$count(lane,area) / $lanes}]]
}
close $report
