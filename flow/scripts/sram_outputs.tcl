# ============================================================================
# sram_outputs.tcl : output buffers beside the SRAM data pins
# ============================================================================
# An SRAM output may drive 64 fF (Liberty), and a data bit that leaves its
# channel drove up to 87 fF on the routed base. Each output whose farthest
# load lies beyond the pin's neighbourhood gets a buffer just outside the
# macro's pin edge, so the SRAM sees one short net. Repair sizes the buffers.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set sram_output_reach [expr {round(30.0 * $dbu)}]
set sram_output_offset 3.0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

set buffered 0
set local 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set reach 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set load_box [[$load getInst] getBBox]
      set lx [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
      set ly [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
      set reach [expr {max($reach, abs($lx - $px) + abs($ly - $py))}]
    }
    if {[llength [$net getBTerms]] > 0} { set reach $sram_output_reach }
    if {$reach < $sram_output_reach} {
      incr local
      continue
    }

    # Pins face the channel: south for R0, north for MX.
    set x_um [expr {$px / double($dbu)}]
    if {$orient eq "MX"} {
      set y_um [expr {[$box yMax] / double($dbu) + $sram_output_offset}]
    } else {
      set y_um [expr {[$box yMin] / double($dbu) - $sram_output_offset}]
    }
    set pin [[$iterm getMTerm] getName]
    regsub -all {[^A-Za-z0-9_]} "[$inst getName]_$pin" _ suffix
    set buffer [odb::dbInst_create $block $buffer_master "sram_out_$suffix"]
    set output [odb::dbNet_create $block "sram_out_net_$suffix"]
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      $load disconnect
      $load connect $output
    }
    foreach port [$net getBTerms] {
      $port disconnect
      $port connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
}
if {$buffered == 0} {
  puts "ERROR sram_outputs.tcl: no SRAM output buffered"
  exit 1
}
puts "sram_outputs: $buffered SRAM outputs buffered, $local left with local loads"
