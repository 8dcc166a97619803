# ============================================================================
# check_routed.tcl : routing and grid layers of the routed block
# ============================================================================

# Run as: openroad -no_init -exit scripts/check_routed.tcl, with ROUTED_ODB
# set to the routed database (6_final.odb). Every failed item prints FAIL and
# the run exits 1; anything that cannot be read or measured fails the same way.

# ============================================================================
# Targets
# ============================================================================

set signal_top_layer  Metal5
set chip_layer        TopMetal2
set grid_wire_layers  {Metal1 Metal5 TopMetal1}
set grid_bottom_layer Metal1
set grid_top_layer    TopMetal1
set sram_grid_layer   Metal5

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

proc first_few {names} {
  set text [join [lrange $names 0 4] {, }]
  if {[llength $names] > 5} { append text ", ..." }
  return $text
}

proc inside {box x1 y1 x2 y2} {
  return [expr {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2}]
}

# Layer names of a box: its own layer, or both metals of a via.
proc box_layers {box} {
  if {![$box isVia]} { return [list [[$box getTechLayer] getName]] }
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set path_iterator [odb::dbWirePathItr]
set wire_path     [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]

# Segment length and up-via count by layer over the shapes of one wire, and
# the layers that it touches. Vias and layers are looked up once each, since
# a routed block has millions of shapes.
proc walk_wire {wire} {
  set lengths [dict create]
  set vias [dict create]
  set touched [dict create]
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::wire_path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {![info exists ::via_bottom($via)]} {
          set ::via_bottom($via) [[$via getBottomLayer] getName]
          set ::via_top($via) [[$via getTopLayer] getName]
        }
        dict incr vias $::via_bottom($via)
        dict set touched $::via_bottom($via) 1
        dict set touched $::via_top($via) 1
      } else {
        set layer [$::path_shape cget -layer]
        if {![info exists ::layer_name($layer)]} { set ::layer_name($layer) [$layer getName] }
        dict incr lengths $::layer_name($layer) [$shape getLength]
        dict set touched $::layer_name($layer) 1
      }
    }
  }
  return [list $lengths $vias [dict keys $touched]]
}

proc check_all {} {
  global signal_top_layer chip_layer grid_wire_layers grid_bottom_layer grid_top_layer sram_grid_layer

  if {![info exists ::env(ROUTED_ODB)] || ![file readable $::env(ROUTED_ODB)]} {
    error "ROUTED_ODB is not set or not readable"
  }
  read_db $::env(ROUTED_ODB)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set ::dbu [$block getDbUnitsPerMicron]
  foreach name [list $signal_top_layer $chip_layer {*}$grid_wire_layers $grid_bottom_layer $grid_top_layer] {
    if {[$tech findLayer $name] eq "NULL"} { error "layer $name not in the technology" }
  }
  foreach layer [$tech getLayers] {
    set level([$layer getName]) [$layer getRoutingLevel]
  }
  set signal_top $level($signal_top_layer)

  # ==========================================================================
  # Signal wires
  # ==========================================================================

  set routed 0
  set open {}
  set high {}
  set chip_shapes {}
  set lengths [dict create]
  set vias [dict create]
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {!$supply && [$net getITermCount] + [$net getBTermCount] > 1} { lappend open [$net getName] }
      continue
    }
    lassign [walk_wire $wire] net_lengths net_vias used
    if {!$supply} {
      if {[llength $used] == 0} {
        lappend open [$net getName]
        continue
      }
      incr routed
      dict for {name length} $net_lengths { dict incr lengths $name $length }
      dict for {name count} $net_vias { dict incr vias $name $count }
    }
    foreach name $used {
      if {!$supply && $level($name) > $signal_top} { lappend high "[$net getName] on $name" }
      if {$name eq $chip_layer} { lappend chip_shapes "wire of [$net getName]" }
    }
  }
  verdict [expr {$routed > 0 && [llength $open] == 0}] "signal routing" \
    "$routed nets routed, [llength $open] unrouted [first_few $open]"

  # Signal pins and special wires
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach name [box_layers $box] {
          if {$level($name) > $signal_top} { lappend high "[$net getName] special wire on $name" }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        foreach name [box_layers $box] {
          if {$level($name) > $signal_top} { lappend high "pin [$bterm getName] on $name" }
        }
      }
    }
  }
  set high [lsort -unique $high]
  verdict [expr {[llength $high] == 0}] "signal layers" \
    "[llength $high] above $signal_top_layer [first_few $high]"

  # Length by layer
  puts [format "      %-12s %14s %10s" layer "wire um" "vias up"]
  set total 0
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] ne "ROUTING"} continue
    set length [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0}]
    set count [expr {[dict exists $vias $name] ? [dict get $vias $name] : 0}]
    incr total $length
    puts [format "      %-12s %14.1f %10d" $name [um $length] $count]
  }
  puts [format "      %-12s %14.1f" total [um $total]]

  # ==========================================================================
  # Supply grid
  # ==========================================================================

  set supply_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend supply_nets $net }
  }
  set straps {}
  foreach net $supply_nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $grid_top_layer} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set srams {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Metal5 carries the SRAM straps, and the patches that pdngen adds to the
  # rail via stacks under each TopMetal1 strap, nothing else.
  set stray {}
  foreach net $supply_nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set names [box_layers $box]
        if {[$box isVia]} {
          lassign $names bottom top
          if {$level($bottom) < $level($grid_bottom_layer) || $level($top) > $level($grid_top_layer)} {
            dict incr stray "[$net getName] via $bottom to $top"
          }
          continue
        }
        set name [lindex $names 0]
        if {$name ni $grid_wire_layers} {
          dict incr stray "[$net getName] wire on $name"
        } elseif {$name eq $sram_grid_layer} {
          set placed 0
          foreach area [concat $srams $straps] {
            if {[inside $box {*}$area]} {
              set placed 1
              break
            }
          }
          if {!$placed} { dict incr stray "[$net getName] $name outside the SRAMs and straps" }
        }
      }
    }
  }
  set found {}
  set stray_shapes 0
  dict for {what count} $stray {
    lappend found "$what ($count)"
    incr stray_shapes $count
  }
  verdict [expr {[llength $supply_nets] > 0 && [llength $straps] > 0 && $stray_shapes == 0}] "grid layers" \
    "[llength $supply_nets] nets, [llength $straps] $grid_top_layer straps, $stray_shapes stray [first_few $found]"

  # ==========================================================================
  # Chip layer
  # ==========================================================================

  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {$chip_layer in [box_layers $box]} { lappend chip_shapes "special wire of [$net getName]" }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {$chip_layer in [box_layers $box]} { lappend chip_shapes "pin [$bterm getName]" }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $chip_layer} { lappend chip_shapes "obstruction" }
  }
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] eq $chip_layer} { lappend chip_shapes "fill" }
  }
  # Masters of every cell and SRAM
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
  dict for {name master} $masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach pin [$mterm getMPins] { lappend boxes {*}[$pin getGeometry] }
    }
    foreach box $boxes {
      if {$chip_layer in [box_layers $box]} { lappend chip_shapes "master $name" }
    }
  }
  set counted [dict create]
  foreach what $chip_shapes { dict incr counted $what }
  set found {}
  dict for {what count} $counted { lappend found [expr {$count > 1 ? "$what ($count)" : $what}] }
  verdict [expr {[llength $chip_shapes] == 0}] "chip layer" "[llength $chip_shapes] on $chip_layer [first_few $found]"
}

# ============================================================================
# Run
# ============================================================================

if {[catch check_all message]} {
  puts "FAIL  check could not run: $message"
  exit 1
}
puts "check_routed: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
