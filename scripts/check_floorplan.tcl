# ============================================================================
# check_floorplan.tcl : floorplan, pin and scan targets on a placed database
# ============================================================================

# Run as: openroad -no_init -exit scripts/check_floorplan.tcl, with
#   PLACED_ODB      placed database (3_place.odb)
#   SYNTH_ODB       synthesized database (1_synth.odb), for the utilization
#   PIN_ORDER_FILE  committed pin order
#   FLOW_CONFIG     flow/config.mk
#   UTILIZATION_RANGE  optional bounds, 0.43 0.45 unless given
#   REGION_LIMITS   optional list of region name and density bound pairs,
#                   for the regions whose bound is not the default
# Every failed item prints FAIL and the run exits 1; anything that cannot be
# read or measured fails the same way.

# ============================================================================
# Targets
# ============================================================================

set utilization_range  {0.43 0.45}
if {[info exists ::env(UTILIZATION_RANGE)]} { set utilization_range $::env(UTILIZATION_RANGE) }
set region_density_max 0.625
array set region_limit {}
if {[info exists ::env(REGION_LIMITS)]} { array set region_limit $::env(REGION_LIMITS) }
set pin_keepout_um     7.56
set macro_halo_um      1.0
set scan_chains        8
set chain_clock        {clk clk clk clk clk clk clk smp_clk}
set signal_layers      {Metal2 Metal5}
set supply_pin_layer   TopMetal1
set chip_layer         TopMetal2

set failures 0
proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-28s %s" $item $detail]
  } else {
    puts [format "FAIL  %-28s %s" $item $detail]
    incr failures
  }
}

proc um {dbu_value} {
  return [expr {$dbu_value / double($::dbu)}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc overlap {ax1 ay1 ax2 ay2 bx1 by1 bx2 by2} {
  set w [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set h [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$w > 0 && $h > 0 ? $w * $h : 0.0}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc check_all {} {
  global utilization_range region_density_max region_limit pin_keepout_um macro_halo_um
  global scan_chains chain_clock signal_layers supply_pin_layer chip_layer

  foreach variable {PLACED_ODB SYNTH_ODB PIN_ORDER_FILE FLOW_CONFIG} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
      error "$variable is not set or not readable"
    }
  }

  # ==========================================================================
  # Utilization at floorplan
  # ==========================================================================

  # Synthesized cell area without the buffers that the floorplan removes,
  # over the core area outside the SRAMs.
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $::env(SYNTH_ODB)
  set ::dbu [[[$synth_db getChip] getBlock] getDbUnitsPerMicron]
  set cell_area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_buffer $inst]} continue
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  odb::dbDatabase_destroy $synth_db

  read_db $::env(PLACED_ODB)
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  lassign $core_box core_llx core_lly core_urx core_ury
  set macro_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
      set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
    }
  }
  set free_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly) - $macro_area}]
  set utilization [expr {$cell_area / $free_area}]
  lassign $utilization_range low high
  verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% (%.0f um2 of cells over %.0f um2 outside the SRAMs; target %.0f to %.0f%%)" \
      [expr {100 * $utilization}] $cell_area $free_area [expr {100 * $low}] [expr {100 * $high}]]

  # ==========================================================================
  # Macros
  # ==========================================================================

  verdict [expr {[llength $macros] == 14}] "macro count" "[llength $macros] SRAMs"
  set reach 1.0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x1 y1 x2 y2
    set orient [$inst getOrient]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
    if {$x1 < $core_llx || $y1 < $core_lly || $x2 > $core_urx || $y2 > $core_ury} { lappend problems "outside the core" }
    if {[$box xMin] % 5 || [$box yMin] % 5} { lappend problems "off the 5 nm grid" }
    if {$orient ni {R0 MX}} { lappend problems "orientation $orient" }
    set flush [expr {$x1 - $core_llx < $reach || $core_urx - $x2 < $reach || $y1 - $core_lly < $reach || $core_ury - $y2 < $reach}]
    # A column may stand off its edge by a passage that a placement blockage
    # fills from the core edge to the macro.
    foreach blockage [$block getBlockages] {
      set bb [$blockage getBBox]
      if {[um [$bb xMin]] - $core_llx < 0.01 && abs([um [$bb xMax]] - $x1) < 0.01 && [um [$bb yMin]] <= $y1 && [um [$bb yMax]] >= $y2} {
        set flush 1
      }
    }
    if {!$flush} { lappend problems "not against a core edge or passage" }

    # The pin edge (south in R0, north in MX) faces free rows, never the core
    # edge, and its keep-out is a placement blockage over the full width.
    if {$orient eq "MX"} {
      set front [list $x1 $y2 $x2 [expr {$y2 + $pin_keepout_um}]]
    } else {
      set front [list $x1 [expr {$y1 - $pin_keepout_um}] $x2 $y1]
    }
    lassign $front fx1 fy1 fx2 fy2
    if {$fy1 < $core_lly - 0.01 || $fy2 > $core_ury + 0.01} { lappend problems "pins face the core edge" }
    foreach other $macros {
      if {$other eq $inst} continue
      set ob [$other getBBox]
      if {[overlap {*}$front [um [$ob xMin]] [um [$ob yMin]] [um [$ob xMax]] [um [$ob yMax]]] > 0} {
        lappend problems "pins face [$other getName]"
      }
      if {[overlap $x1 $y1 $x2 $y2 [um [$ob xMin]] [um [$ob yMin]] [um [$ob xMax]] [um [$ob yMax]]] > 0} {
        lappend problems "overlaps [$other getName]"
      }
    }
    set covered 0.0
    foreach blockage [$block getBlockages] {
      set bb [$blockage getBBox]
      set covered [expr {$covered + [overlap {*}$front [um [$bb xMin]] [um [$bb yMin]] [um [$bb xMax]] [um [$bb yMax]]]}]
    }
    if {$covered < 0.99 * ($fx2 - $fx1) * ($fy2 - $fy1)} { lappend problems "pin keep-out missing" }
    regexp {u_([a-z]+[0-9]*)/u_macro$} $name -> bank
    verdict [expr {[llength $problems] == 0}] "macro $bank" "$orient at ([format %.2f $x1], [format %.2f $y1]) [join $problems {, }]"
  }

  # ==========================================================================
  # Keep-outs
  # ==========================================================================

  # No cell may sit in a macro halo or on a placement blockage.
  set intruders {}
  set keepouts {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[um [$box xMin]] - $macro_halo_um}] [expr {[um [$box yMin]] - $macro_halo_um}] \
      [expr {[um [$box xMax]] + $macro_halo_um}] [expr {[um [$box yMax]] + $macro_halo_um}]]
  }
  foreach blockage [$block getBlockages] {
    set bb [$blockage getBBox]
    lappend keepouts [list blockage [um [$bb xMin]] [um [$bb yMin]] [um [$bb xMax]] [um [$bb yMax]]]
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr cells
    if {![$inst isPlaced]} {
      lappend intruders "[$inst getName] unplaced"
      continue
    }
    set box [$inst getBBox]
    set cell_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach keepout $keepouts {
      if {[overlap {*}$cell_box {*}[lrange $keepout 1 end]] > 1e-6} {
        lappend intruders "[$inst getName] in [lindex $keepout 0]"
        break
      }
    }
  }
  verdict [expr {[llength $intruders] == 0}] keep-outs \
    "[llength $intruders] of $cells cells in halos or blockages [join [lrange $intruders 0 4] {, }]"

  # ==========================================================================
  # Pins against the pin order file
  # ==========================================================================

  set die [$block getDieArea]
  lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_llx die_lly die_urx die_ury
  set expected [dict create]
  set order [dict create]
  set file [open $::env(PIN_ORDER_FILE)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set pins [lassign $line edge layer start end]
    foreach word $pins {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
        set step [expr {$first > $last ? -1 : 1}]
        for {set i $first} {$i != $last + $step} {incr i $step} {
          dict set expected "$base\[$i\]" [list $edge $layer]
          dict lappend order $edge "$base\[$i\]"
        }
      } else {
        dict set expected $word [list $edge $layer]
        dict lappend order $edge $word
      }
    }
  }
  close $file

  set wrong {}
  set along [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $expected $name]} {
      lappend wrong "$name not in the file"
      continue
    }
    lassign [dict get $expected $name] edge layer
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      lappend wrong "$name has [llength $pins] pins"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set actual [expr {$y > $die_ury - 1.0 ? "north" : $y < $die_lly + 1.0 ? "south" : $x < $die_llx + 1.0 ? "west" : $x > $die_urx - 1.0 ? "east" : "inside"}]
    if {$actual ne $edge} { lappend wrong "$name on $actual, not $edge" }
    if {[[$box getTechLayer] getName] ne $layer} { lappend wrong "$name on [[$box getTechLayer] getName], not $layer" }
    dict set along $name [expr {$edge in {north south} ? $x : $y}]
  }
  dict for {edge names} $order {
    set previous -1e9
    foreach name $names {
      if {![dict exists $along $name]} continue
      if {[dict get $along $name] <= $previous} { lappend wrong "$name out of order on $edge" }
      set previous [dict get $along $name]
    }
  }
  verdict [expr {[llength $wrong] == 0}] "pin sides and order" \
    "[dict size $expected] pins [join [lrange $wrong 0 5] {, }]"

  # ==========================================================================
  # Routing layers and supply
  # ==========================================================================

  set tech [[ord::get_db] getTech]
  lassign $signal_layers bottom top
  set settings [dict create]
  set config [open $::env(FLOW_CONFIG)]
  while {[gets $config line] >= 0} {
    if {[regexp {^\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??=\s*(\S+)} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $config
  set problems {}
  if {![dict exists $settings MIN_ROUTING_LAYER] || [dict get $settings MIN_ROUTING_LAYER] ne $bottom} { lappend problems "config MIN_ROUTING_LAYER" }
  if {![dict exists $settings MAX_ROUTING_LAYER] || [dict get $settings MAX_ROUTING_LAYER] ne $top} { lappend problems "config MAX_ROUTING_LAYER" }
  if {[$block getMinRoutingLayer] != [[$tech findLayer $bottom] getRoutingLevel]} { lappend problems "database lowest signal layer" }
  if {[$block getMaxRoutingLayer] != [[$tech findLayer $top] getRoutingLevel]} { lappend problems "database highest signal layer" }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top] getRoutingLevel]} {
            lappend problems "[$bterm getName] above $top"
          }
        }
      }
    }
  }
  verdict [expr {[llength $problems] == 0}] "signal layers" "$bottom to $top [join $problems {, }]"

  set problems {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend problems "no $name net"
      continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
      }
    }
    if {[llength $pin_layers] == 0 || [lsort -unique $pin_layers] ne $supply_pin_layer} { lappend problems "$name pins on [lsort -unique $pin_layers]" }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] eq $chip_layer} { lappend problems "$name on $chip_layer" }
      }
    }
    foreach inst $macros {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          lappend problems "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
      }
    }
  }
  verdict [expr {[llength $problems] == 0}] "supply pins and layers" \
    "pins on $supply_pin_layer, nothing on $chip_layer [join [lsort -unique $problems] {, }]"

  # ==========================================================================
  # Scan chains
  # ==========================================================================

  set scan_flops {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} { lappend scan_flops $inst }
    if {[regexp {^sg13g2_dfrbp} $master]} { lappend plain_flops $inst }
  }
  verdict [expr {[llength $plain_flops] == 0}] "scan replacement" \
    "[llength $scan_flops] scan flops, [llength $plain_flops] without scan"

  set member [dict create]
  for {set index 0} {$index < $scan_chains} {incr index} {
    set problems {}
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set clock [lindex $chain_clock $index]
    set chain {}
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
      verdict 0 "scan chain $index" "ports missing or open"
      continue
    }
    set net [$scan_in getNet]
    set ended 0
    while {!$ended} {
      lassign [scan_successor $net] next_flop reaches_out
      if {$reaches_out && $next_flop eq ""} {
        set ended 1
        break
      }
      if {$next_flop eq ""} {
        lappend problems "broken after [expr {[llength $chain] ? [[lindex $chain end] getName] : {the input}}]"
        break
      }
      if {[dict exists $member $next_flop]} {
        lappend problems "[$next_flop getName] already in chain [dict get $member $next_flop]"
        break
      }
      dict set member $next_flop $index
      lappend chain $next_flop
      set net [[$next_flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend problems "[$next_flop getName] has no output"
        break
      }
    }
    set foreign 0
    foreach flop $chain {
      if {[clock_port $flop] ne $clock} { incr foreign }
    }
    if {$foreign} { lappend problems "$foreign flops not on $clock" }
    if {[llength $chain] > 0 && [string match */stage1* [[lindex $chain end] getName]]} {
      lappend problems "ends on the synchronizer stage [[lindex $chain end] getName]"
    }
    for {set i 0} {$i < [llength $chain]} {incr i} {
      set flop [lindex $chain $i]
      if {![string match */stage1* [$flop getName]]} continue
      set next [lindex $chain [expr {$i + 1}]]
      set d_net [expr {$next eq "" ? "NULL" : [[$next findITerm D] getNet]}]
      if {$d_net eq "NULL" || $d_net ne [[$flop findITerm Q] getNet]} {
        lappend problems "[$flop getName] not followed by its second stage"
      }
    }
    verdict [expr {[llength $problems] == 0 && [llength $chain] > 0}] "scan chain $index" \
      "[llength $chain] flops on $clock [join [lrange $problems 0 3] {, }]"
  }
  set orphans [expr {[llength $scan_flops] - [dict size $member]}]
  verdict [expr {$orphans == 0}] "scan membership" "$orphans scan flops outside the $scan_chains chains"

  # ==========================================================================
  # Region density at placement
  # ==========================================================================

  source [file join [file dirname [info script]] .. flow scripts regions.tcl]
  set rows {}
  foreach row [$block getRows] {
    set rb [$row getBBox]
    lappend rows [list [um [$rb xMin]] [um [$rb yMin]] [um [$rb xMax]] [um [$rb yMax]]]
  }
  set regions [floorplan_regions]
  foreach region $regions {
    set name [lindex $region 0]
    set region_rows($name) 0.0
    set region_cells($name) 0.0
    foreach row $rows {
      set region_rows($name) [expr {$region_rows($name) + [overlap {*}[lrange $region 1 end] {*}$row]}]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach region $regions {
      lassign $region name x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set region_cells($name) [expr {$region_cells($name) + [master_area $master]}]
        break
      }
    }
  }
  # A bound given for a region that does not exist is an error, not a pass
  foreach name [array names region_limit] {
    if {![info exists region_rows($name)]} {
      error "REGION_LIMITS names the unknown region '$name'"
    }
  }
  puts [format "      %-28s %10s %10s %8s %8s" region "rows um2" "cells um2" density bound]
  foreach region $regions {
    set name [lindex $region 0]
    set limit [expr {[info exists region_limit($name)] ? $region_limit($name) : $region_density_max}]
    set density [expr {$region_rows($name) > 0 ? $region_cells($name) / $region_rows($name) : 0.0}]
    verdict [expr {$density <= $limit}] "density $name" \
      [format "%10.0f %10.0f %7.1f%% %7.1f%%" $region_rows($name) $region_cells($name) [expr {100 * $density}] \
         [expr {100 * $limit}]]
  }
}

# ============================================================================
# Tracing helpers
# ============================================================================

# The next scan flop on a net, through any buffers that repair inserted, and
# whether the net reaches a scan output.
proc scan_successor {net} {
  set found ""
  set reaches_out 0
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { set reaches_out 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set found $inst
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return [list $found $reaches_out]
}

# The clock port behind a flop's clock pin, through gates, buffers and inverters.
proc clock_port {flop} {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set iterm [$cell findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# ============================================================================
# Run
# ============================================================================

if {[catch check_all message]} {
  puts "FAIL  check could not run: $message"
  exit 1
}
puts "check_floorplan: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
