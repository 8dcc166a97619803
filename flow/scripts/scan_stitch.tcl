# ============================================================================
# scan_stitch.tcl : eight scan chains ordered by placed location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# The clock pin is traced back through clock gates, buffers and inverters to
# a port. An odd number of inversions marks a falling-edge flop.
proc clock_source {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list {} 0] }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2}]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list {} 0] }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[string match sg13g2_inv* $master]} {
      set iterm [$cell findITerm A]
      incr inversions
    } elseif {[string match sg13g2_buf* $master]} {
      set iterm [$cell findITerm A]
    } else {
      return [list {} 0]
    }
  }
  return [list {} 0]
}

# ----------------------------------------------------------------------------
# Scan units
# ----------------------------------------------------------------------------

# A synchronizer's first stage is followed in the chain by its own second
# stage, so its output never reaches another flop or a scan output.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set follower [dict create]
foreach inst $flops {
  if {![string match */stage1* [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  foreach sink [$net getITerms] {
    if {[[$sink getMTerm] getName] eq "D" && [$sink getInst] ne $inst} {
      dict set follower $inst [$sink getInst]
    }
  }
  if {![dict exists $follower $inst]} {
    utl::error FLW 401 "synchronizer [$inst getName] has no second stage"
  }
}
set second_stages [dict values $follower]

set units [dict create]
foreach inst $flops {
  if {$inst in $second_stages} continue
  lassign [clock_source [$inst findITerm CLK]] port inverted
  if {$port ni {clk smp_clk}} {
    utl::error FLW 402 "[$inst getName] is clocked from '$port', not from clk or smp_clk"
  }
  lassign [$inst getLocation] x y
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  dict lappend units $port [list $x $y $inverted $members]
}

# ----------------------------------------------------------------------------
# Order and chains
# ----------------------------------------------------------------------------

# Units are ordered in a serpentine over 40 um wide columns from west to east,
# and the clk domain is cut into seven runs of nearly equal length, so chains
# 0 to 2 take the west half and 3 to 6 the east half, as their pins do.
# Falling-edge units go last in their domain.
proc serpentine {units} {
  set column_width [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y inverted
    set column [expr {$x / $column_width}]
    set along  [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $inverted $column $along $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc split_runs {units count} {
  set total 0
  foreach unit $units { incr total [llength [lindex $unit 3]] }
  set runs {}
  set run {}
  set filled 0
  foreach unit $units {
    lappend run {*}[lindex $unit 3]
    incr filled [llength [lindex $unit 3]]
    if {[llength $runs] < $count - 1 && $filled >= $total * ([llength $runs] + 1) / double($count)} {
      lappend runs $run
      set run {}
    }
  }
  lappend runs $run
  return $runs
}

set chains [split_runs [serpentine [dict get $units clk]] 7]
lappend chains {*}[split_runs [serpentine [dict get $units smp_clk]] 1]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# A scan input gets a buffer beside its pin. A scan output is tied low in the
# RTL, so its tie cell is removed and the last flop drives the port through
# a buffer beside its pin.
proc pin_location {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

proc flop_output {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set buffer_master [$db findMaster sg13g2_buf_2]
set index 0
foreach chain $chains {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set port_net [$scan_in getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation {*}[pin_location $scan_in]
  $buffer setPlacementStatus PLACED

  set previous $buffered
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    set previous [flop_output $flop]
  }

  # Walk from the port to the tie cell that holds it low.
  set load [$scan_out getNet]
  set net  $load
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set net  [$load getNet]
    set driver [$net getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 403 "scan_out\[$index\] is not tied low, so it is stitched already"
  }
  # buffer_ports leaves a tied output without a buffer, so one is added here.
  if {$load eq [$scan_out getNet]} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    set buffered [odb::dbNet_create $block "scan_out_buffered_$index"]
    $scan_out disconnect
    $scan_out connect $buffered
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $buffered
    $buffer setLocation {*}[pin_location $scan_out]
    $buffer setPlacementStatus PLACED
  } else {
    $load disconnect
    $load connect $previous
  }

  utl::info FLW 404 "scan chain $index: [llength $chain] flops"
  incr index
}

# ----------------------------------------------------------------------------
# Control port buffers
# ----------------------------------------------------------------------------

# buffer_ports skips inputs under case analysis, and both modes hold scan_en
# and scan_mode constant, so these two get their buffer here.
foreach port {scan_en scan_mode} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "${port}_input_buffer"]
  set buffered [odb::dbNet_create $block "${port}_buffered"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation {*}[pin_location $bterm]
  $buffer setPlacementStatus PLACED
}

# Tie cells left without a load go.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set loaded 1
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}
