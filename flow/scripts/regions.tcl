# ============================================================================
# regions.tcl : floorplan regions derived from the placed SRAMs
# ============================================================================

# Returns {name x1 y1 x2 y2} boxes in um. Macros within 100 um of the west or
# east core edge form the columns; each facing pair encloses a channel, and a pair
# narrower than its column leaves a strip beside it. The field lies between
# the columns and between the banks against the south and north edges.
proc floorplan_regions {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_llx [expr {[$core xMin] / double($dbu)}]
  set core_lly [expr {[$core yMin] / double($dbu)}]
  set core_urx [expr {[$core xMax] / double($dbu)}]
  set core_ury [expr {[$core yMax] / double($dbu)}]
  set reach 1.0
  set column_reach 100.0

  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    regexp {u_([a-z]+[0-9]*)/u_macro$} [$inst getName] -> bank
    lappend macros [list $bank [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }

  # Columns and their inner edges
  set inner(west) $core_llx
  set inner(east) $core_urx
  foreach macro $macros {
    lassign $macro bank orient x1 y1 x2 y2
    if {$x1 - $core_llx < $column_reach} {
      set side($bank) west
      set inner(west) [expr {max($inner(west), $x2)}]
    } elseif {$core_urx - $x2 < $column_reach} {
      set side($bank) east
      set inner(east) [expr {min($inner(east), $x1)}]
    } else {
      set side($bank) centre
    }
  }

  set regions {}
  set column_top(west) $core_lly
  set column_top(east) $core_lly
  set field_bottom $core_lly
  set field_top    $core_ury
  foreach lower $macros {
    lassign $lower lower_bank lower_orient lx1 ly1 lx2 ly2
    if {$side($lower_bank) ne "centre"} {
      set column_top($side($lower_bank)) [expr {max($column_top($side($lower_bank)), $ly2)}]
    } elseif {$ly1 - $core_lly < $reach} {
      set field_bottom [expr {max($field_bottom, $ly2)}]
    } else {
      set field_top [expr {min($field_top, $ly1)}]
    }
    if {$lower_orient ne "MX"} continue
    foreach upper $macros {
      lassign $upper upper_bank upper_orient ux1 uy1 ux2 uy2
      if {$upper_orient ne "R0" || $uy1 <= $ly2 || $uy1 - $ly2 > 200.0} continue
      if {$ux2 <= $lx1 || $ux1 >= $lx2} continue
      set x1 [expr {min($lx1, $ux1)}]
      set x2 [expr {max($lx2, $ux2)}]
      lappend regions [list "channel $lower_bank/$upper_bank" $x1 $ly2 $x2 $uy1]
      set column $side($lower_bank)
      if {$column eq "west" && $x2 < $inner(west) - $reach} {
        lappend regions [list "strip $lower_bank/$upper_bank" $x2 $ly1 $inner(west) $uy2]
      } elseif {$column eq "east" && $x1 > $inner(east) + $reach} {
        lappend regions [list "strip $lower_bank/$upper_bank" $inner(east) $ly1 $x1 $uy2]
      }
    }
  }

  if {$core_ury - $column_top(west) > $reach} {
    lappend regions [list "top strip west" $core_llx $column_top(west) $inner(west) $core_ury]
  }
  if {$core_ury - $column_top(east) > $reach} {
    lappend regions [list "top strip east" $inner(east) $column_top(east) $core_urx $core_ury]
  }
  lappend regions [list field $inner(west) $field_bottom $inner(east) $field_top]
  return $regions
}
