# ============================================================================
# tie_share.tcl : tie cells shared by nearby loads
# ============================================================================
# Sourced after global placement and before legalisation. Floorplan repair
# leaves one tie cell per tied pin. Here the loads of each tie master are
# clustered and every cluster gets one tie cell at its centroid.

proc cell_centre {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc check_ties {master_name pin_name max_loads} {
  set block [ord::get_db_block]
  set cells 0
  set loads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    incr cells
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      error "tie_share: [$inst getName] drives no net"
    }
    set fanout [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$fanout > $max_loads} {
      error "tie_share: [$inst getName] drives $fanout loads, more than $max_loads"
    }
    incr loads $fanout
  }

  # Every formerly tied pin is driven by a tie cell of the same master
  foreach iterm $::tie_share_loads($master_name) {
    set net [$iterm getNet]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      error "tie_share: $name is unconnected"
    }
    set driven 0
    foreach driver [$net getITerms] {
      if {[[[$driver getInst] getMaster] getName] eq $master_name && [[$driver getMTerm] getName] eq $pin_name} {
        incr driven
      }
    }
    if {$driven != 1} {
      error "tie_share: $name is not driven by exactly one $master_name"
    }
  }
  return [list $cells $loads]
}

proc share_ties {master_name pin_name max_loads max_span} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set span  [expr {round($max_span * $dbu)}]
  set core  [$block getCoreArea]

  # Loads and their tie cells
  set ties {}
  set loads {}
  set ::tie_share_loads($master_name) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set output [$inst findITerm $pin_name]
    set net [$output getNet]
    if {$net eq "NULL"} {
      error "tie_share: [$inst getName] drives no net"
    }
    # A tie cell that reaches a port stays as it is.
    if {[llength [$net getBTerms]] > 0} continue
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      if {[$iterm isOutputSignal]} {
        error "tie_share: [$net getName] has a second driver"
      }
      set xy [cell_centre [$iterm getInst]]
      if {$xy eq {}} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "tie_share: no pin shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set xy [list $x $y]
      }
      lappend loads [list $iterm {*}$xy $inst]
      lappend ::tie_share_loads($master_name) $iterm
    }
  }
  lassign [check_ties $master_name $pin_name $max_loads] cells_before loads_before

  # Buckets of one span, so a cluster's members lie in the 3 x 3 around its seed
  array set bucket {}
  set index 0
  foreach load $loads {
    lassign $load iterm x y
    lappend bucket([expr {$x / $span}],[expr {$y / $span}]) $index
    incr index
  }

  # Clusters grow from the westmost free load, nearest loads first
  set order {}
  set index 0
  foreach load $loads {
    lappend order [list $index [lindex $load 1] [lindex $load 2]]
    incr index
  }
  set clusters {}
  array set taken {}
  foreach seed [lsort -integer -index 1 $order] {
    lassign $seed seed_index sx sy
    if {[info exists taken($seed_index)]} continue
    set bx [expr {$sx / $span}]
    set by [expr {$sy / $span}]
    set candidates {}
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key [expr {$bx + $i}],[expr {$by + $j}]
        if {![info exists bucket($key)]} continue
        foreach other $bucket($key) {
          if {$other == $seed_index || [info exists taken($other)]} continue
          lassign [lindex $loads $other] iterm x y
          lappend candidates [list $other [expr {abs($x - $sx) + abs($y - $sy)}] $x $y]
        }
      }
    }
    set members [list $seed_index]
    set taken($seed_index) 1
    lassign [list $sx $sy $sx $sy] x1 y1 x2 y2
    foreach candidate [lsort -integer -index 1 $candidates] {
      if {[llength $members] >= $max_loads} break
      lassign $candidate other distance x y
      set nx1 [expr {min($x1, $x)}]
      set ny1 [expr {min($y1, $y)}]
      set nx2 [expr {max($x2, $x)}]
      set ny2 [expr {max($y2, $y)}]
      if {$nx2 - $nx1 + $ny2 - $ny1 > $span} continue
      lassign [list $nx1 $ny1 $nx2 $ny2] x1 y1 x2 y2
      lappend members $other
      set taken($other) 1
    }
    lappend clusters $members
  }

  # Macro boxes, to keep the new tie cells off the SRAMs
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Reconnect every load to its cluster's tie cell
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  array set used {}
  set spare {}
  foreach inst $ties {
    lappend spare $inst
  }
  foreach members $clusters {
    set seed_tie [lindex [lindex $loads [lindex $members 0]] 3]
    if {![info exists used($seed_tie)]} {
      set tie $seed_tie
    } else {
      while {[llength $spare] > 0 && [info exists used([lindex $spare 0])]} {
        set spare [lrange $spare 1 end]
      }
      set tie [lindex $spare 0]
    }

    # A second pass can need more clusters than there are tie cells.
    if {$tie eq ""} {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "tie_share_[incr ::tie_share_created]"]
      [$tie findITerm $pin_name] connect [odb::dbNet_create $block "tie_share_net_$::tie_share_created"]
    }
    set used($tie) 1
    set net [[$tie findITerm $pin_name] getNet]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [lindex $loads $member] iterm x y
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }

    set master [$tie getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set count  [llength $members]
    set lx [expr {$sum_x / $count - $width / 2}]
    set ly [expr {$sum_y / $count - $height / 2}]
    foreach box $macro_boxes {
      lassign $box mx1 my1 mx2 my2
      if {$lx + $width <= $mx1 || $lx >= $mx2 || $ly + $height <= $my1 || $ly >= $my2} continue
      set moves [list \
        [list [expr {$mx1 - $width - $lx}] 0] [list [expr {$mx2 - $lx}] 0] \
        [list 0 [expr {$my1 - $height - $ly}]] [list 0 [expr {$my2 - $ly}]]]
      set best [lindex [lsort -integer -index 2 [lmap move $moves {
        list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]
      }]] 0]
      set lx [expr {$lx + [lindex $best 0]}]
      set ly [expr {$ly + [lindex $best 1]}]
    }
    set lx [expr {max([$core xMin], min($lx, [$core xMax] - $width))}]
    set ly [expr {max([$core yMin], min($ly, [$core yMax] - $height))}]
    $tie setLocation $lx $ly
    $tie setPlacementStatus PLACED
  }

  # Freed tie cells and their nets
  set freed 0
  foreach inst $ties {
    if {[info exists used($inst)]} continue
    set net [[$inst findITerm $pin_name] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr freed
  }

  lassign [check_ties $master_name $pin_name $max_loads] cells_after loads_after
  if {$loads_after != $loads_before} {
    error "tie_share: $master_name loads $loads_before before and $loads_after after"
  }
  set master [[ord::get_db] findMaster $master_name]
  set area [expr {$freed * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  puts [format "tie_share: %-13s loads %6d  cells %6d -> %6d  freed %6d (%.1f um2)" \
    $master_name $loads_before $cells_before $cells_after $freed $area]
}

# Fanout and span limits
# Liberty gives no limit of its own on the tie outputs, so the library's
# default fanout of eight applies.
set tie_share_fanout [expr {[info exists ::env(TIE_SHARE_FANOUT)] ? $::env(TIE_SHARE_FANOUT) : 8}]
set tie_share_span   [expr {[info exists ::env(TIE_SHARE_SPAN)] ? $::env(TIE_SHARE_SPAN) : 30.0}]

foreach {master_name pin_name} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  share_ties $master_name $pin_name $tie_share_fanout $tie_share_span
}
