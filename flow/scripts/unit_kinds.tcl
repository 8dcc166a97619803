# ============================================================================
# unit_kinds.tcl : cell area by unit and by kind of cell
# ============================================================================

# Run in openroad on a synthesized database. Kinds follow the cell's function:
# flip-flops, clock gates, multiplexers, exclusive-or cells (the bit cells of
# adders and multipliers in a kit without a full adder) and other logic.
# Buffers and tie cells are left out, as in unit_report.tcl.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

proc kind_of {master} {
  set cell [$master getName]
  if {[regexp {^sg13g2_(buf|dlygate|tie)} $cell]} { return "" }
  if {[regexp {^sg13g2_s?lgcp} $cell]} { return gates }
  if {[$master isSequential]} { return flops }
  if {[regexp {^sg13g2_mux} $cell]} { return muxes }
  if {[regexp {^sg13g2_x(n)?or} $cell]} { return xors }
  return other
}

set kinds {flops gates muxes xors other}
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set kind [kind_of $master]
  if {$kind eq ""} continue
  set unit [unit_of [$inst getName]]
  if {$unit ni $units} {
    lappend units $unit
    foreach k $kinds { set area($unit,$k) 0.0 }
  }
  set area($unit,$kind) [expr {$area($unit,$kind) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

set report [open $::env(REPORT_FILE) w]
set line [format "%-36s %10s %10s %10s %10s %10s %10s" unit {*}$kinds total]
puts $report $line
puts $report [string repeat - [string length $line]]
foreach k $kinds { set sum($k) 0.0 }
foreach unit [lsort $units] {
  set total 0.0
  set values {}
  foreach k $kinds {
    lappend values [format %.0f $area($unit,$k)]
    set total [expr {$total + $area($unit,$k)}]
    set sum($k) [expr {$sum($k) + $area($unit,$k)}]
  }
  if {$total == 0.0} continue
  puts $report [format "%-36s %10s %10s %10s %10s %10s %10.0f" $unit {*}$values $total]
}
puts $report [string repeat - [string length $line]]
set total 0.0
set values {}
foreach k $kinds {
  lappend values [format %.0f $sum($k)]
  set total [expr {$total + $sum($k)}]
}
puts $report [format "%-36s %10s %10s %10s %10s %10s %10.0f" total {*}$values $total]
close $report
