# ============================================================================
# cts_fanout.tcl : clock buffers within the fanout limit and beside their loads
# ============================================================================
# The tree builder's top buffer of a gated clock can drive sixteen branch
# buffers (clkbuf_0_u_symbol_path/processor_clk in run route_base_l8), where
# Liberty allows eight. Such a buffer is cloned beside itself, on the same
# input net, and the clone takes the eastern half of the loads, so both
# halves keep one stage and about the same wire.

proc split_clock_fanout {max_fanout} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "sg13g2_buf_*" [$master getName]]} continue
    set out [$inst findITerm X]
    if {$out eq "NULL"} continue
    set net [$out getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach it [$net getITerms] {
      if {[$it isInputSignal]} { lappend loads $it }
    }
    if {[llength $loads] <= $max_fanout} continue
    # Loads in order of x, the eastern half to the clone.
    set keyed {}
    foreach it $loads {
      set b [[$it getInst] getBBox]
      lappend keyed [list [$b xMin] $it]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    incr count
    set name "clksplit_${count}"
    set clone [odb::dbInst_create $block $master $name]
    set loc [$inst getLocation]
    $clone setLocation [lindex $loc 0] [lindex $loc 1]
    $clone setOrient [$inst getOrient]
    $clone setPlacementStatus PLACED
    set src_net [[$inst findITerm A] getNet]
    [$clone findITerm A] connect $src_net
    set new_net [odb::dbNet_create $block "${name}_net"]
    $new_net setSigType CLOCK
    [$clone findITerm X] connect $new_net
    foreach pair [lrange $keyed $half end] {
      set it [lindex $pair 1]
      $it disconnect
      $it connect $new_net
    }
    puts "split_clock_fanout: [$inst getName] drove [llength $loads], [expr {[llength $loads] - $half}] moved to $name"
  }
  puts "split_clock_fanout: $count buffers cloned"
}

# ----------------------------------------------------------------------------
# Leaf buffers beside their registers
# ----------------------------------------------------------------------------
# Positions are those of the clock pins, not of the cells: an SRAM's clock
# pin lies up to 400 um from its centre, and a first version that used the
# centre moved the SRAMs' own clock drivers away from their pins (hold at
# the descriptor SRAM's data pins fell to -1.49 ns after the tree).
# Legalisation after the tree moved leaf buffers up to 305 um, out of the
# channels between SRAMs to the next free rows beyond a macro, so that their
# nets reached 0.3 pF and 137 register clock pins had a slew of up to 275 ps
# at the typical corner, against 150 ps (run route_base_l8). Every leaf
# buffer (one that drives no other clock buffer) that lies more than
# max_um outside the box of its registers goes back to their centre, with
# its dummy loads, and is legalised there again.
proc pull_clock_leaves {max_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$max_um * $dbu}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
    set out [$inst findITerm X]
    if {$out eq "NULL"} continue
    set net [$out getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sinks {}
    set dummies {}
    set leaf 1
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set load [$it getInst]
      set master [[$load getMaster] getName]
      if {[string match "clkload*" [$load getName]]} { lappend dummies $load; continue }
      if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_*lgcp*" $master]} { set leaf 0; break }
      lappend sinks $it
    }
    if {!$leaf || [llength $sinks] == 0} continue
    set xs {}; set ys {}
    foreach it $sinks {
      set b [$it getBBox]
      lappend xs [expr {([$b xMin] + [$b xMax]) / 2}]
      lappend ys [expr {([$b yMin] + [$b yMax]) / 2}]
    }
    set x0 [tcl::mathfunc::min {*}$xs]; set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]; set y1 [tcl::mathfunc::max {*}$ys]
    set b [$inst getBBox]
    set bx [expr {([$b xMin] + [$b xMax]) / 2}]
    set by [expr {([$b yMin] + [$b yMax]) / 2}]
    set dx [expr {$bx < $x0 ? $x0 - $bx : ($bx > $x1 ? $bx - $x1 : 0)}]
    set dy [expr {$by < $y0 ? $y0 - $by : ($by > $y1 ? $by - $y1 : 0)}]
    if {$dx + $dy <= $limit} continue
    set cx [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
    set cy [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
    foreach cell [concat [list $inst] $dummies] {
      set w [expr {[[$cell getBBox] xMax] - [[$cell getBBox] xMin]}]
      $cell setPlacementStatus PLACED
      $cell setLocation [expr {$cx - $w / 2}] $cy
    }
    incr moved
  }
  puts "pull_clock_leaves: $moved leaf buffers moved back to their registers"
  return $moved
}

# Leaf buffers further than max_um outside their registers' box, counted.
proc count_far_clock_leaves {max_um} {
  set block [ord::get_db_block]
  set limit [expr {$max_um * [$block getDbUnitsPerMicron]}]
  set far 0
  foreach inst [$block getInsts] {
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
    set out [$inst findITerm X]
    if {$out eq "NULL"} continue
    set net [$out getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set xs {}; set ys {}; set leaf 1
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set load [$it getInst]
      set master [[$load getMaster] getName]
      if {[string match "clkload*" [$load getName]]} continue
      if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_*lgcp*" $master]} { set leaf 0; break }
      set b [$it getBBox]
      lappend xs [expr {([$b xMin] + [$b xMax]) / 2}]
      lappend ys [expr {([$b yMin] + [$b yMax]) / 2}]
    }
    if {!$leaf || [llength $xs] == 0} continue
    set b [$inst getBBox]
    set bx [expr {([$b xMin] + [$b xMax]) / 2}]
    set by [expr {([$b yMin] + [$b yMax]) / 2}]
    set x0 [tcl::mathfunc::min {*}$xs]; set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]; set y1 [tcl::mathfunc::max {*}$ys]
    set dx [expr {$bx < $x0 ? $x0 - $bx : ($bx > $x1 ? $bx - $x1 : 0)}]
    set dy [expr {$by < $y0 ? $y0 - $by : ($by > $y1 ? $by - $y1 : 0)}]
    if {$dx + $dy > $limit} { incr far }
  }
  puts "count_far_clock_leaves: $far leaf buffers more than $max_um um outside their registers' box"
  return $far
}
