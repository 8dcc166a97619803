# ============================================================================
# cts_balance.tcl : clock delay chains and leaves after the tree builder
# ============================================================================
# The tree builder matches every branch to the latest gated tree with chains
# of delay buffers (delaybuf_*), judged by its own wire model. In run
# route_base_l8_leaves the ungated registers, with eleven at their root,
# came out 0.2 ns after the other registers once routed, and the SRAM clock
# pins up to 0.45 ns after the registers that launch into them. Each chain is
# shortened, to the nearest buffer, until the branch below stands at its
# target: registers at the mean of the other registers, an SRAM clock pin at
# the mean of its launching registers less a lead. A chain shared by several
# branches is cut only as far as its earliest branch allows, and no chain is
# lengthened.

# Late arrival of a clock's rising edge at a pin at one corner, in ns;
# empty if none.
proc clock_pin_arrival {pin clock_name corner} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene clock]} continue
    if {$scene ne $corner || $clock ne $clock_name} continue
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
    if {$found eq "" || $time > $found} { set found $time }
  }
  $paths finish
  return $found
}

# Delay chains above a clock pin, top first: each chain is a list of
# delaybuf_* instances that each drive exactly one load.
proc clock_chains_above {iterm} {
  set chains {}
  set run {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set loads 0
    foreach it [$net getITerms] { if {[$it isInputSignal]} { incr loads } }
    if {[string match "*delaybuf_*" [$inst getName]] && $loads == 1} {
      set run [linsert $run 0 $inst]
    } elseif {[llength $run]} {
      set chains [linsert $chains 0 $run]
      set run {}
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  if {[llength $run]} { set chains [linsert $chains 0 $run] }
  return $chains
}

# Buffer out of a one-load chain: its load moves to its input net.
proc remove_chain_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach it [$out_net getITerms] {
    if {[$it getInst] eq $inst} continue
    $it disconnect
    $it connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc balance_clock_chains {clock_name corner lead} {
  sta::worst_slack_cmd max

  # Arrivals and the chains above every sink
  set registers [dict create]
  set srams [dict create]
  set below [dict create]
  set chain_of [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[string match "*lgcp*" [$master getName]]} continue
    set time [clock_pin_arrival $pin $clock_name $corner]
    if {$time eq ""} continue
    set iterm [$inst findITerm [sta::get_name [$pin port]]]
    set chains [clock_chains_above $iterm]
    if {[$master isBlock]} {
      set key [$iterm getName]
      dict set srams $key [list $time $inst]
    } else {
      set key [$inst getName]
      dict set registers $key $time
    }
    foreach chain $chains {
      dict lappend below [[lindex $chain 0] getName] $key
      dict set chain_of [[lindex $chain 0] getName] $chain
    }
  }
  if {![dict size $registers]} {
    error "balance_clock_chains: no register of $clock_name has a propagated arrival"
  }
  set sum [tcl::mathop::+ {*}[dict values $registers]]
  set count [dict size $registers]
  set mean [expr {$sum / $count}]
  puts [format "balance_clock_chains: %d registers, mean %.3f ns; %d SRAM clock pins; %d delay chains" \
    $count $mean [dict size $srams] [dict size $below]]

  # Targets of the SRAM clock pins
  set target [dict create]
  dict for {key entry} $srams {
    lassign $entry time inst
    set inputs {}
    foreach it [$inst getITerms] {
      if {![$it isInputSignal] || [$it getNet] eq "NULL" || [[$it getNet] getSigType] ne "SIGNAL"} continue
      lappend inputs [sta::find_pin [$it getName]]
    }
    set launch {}
    if {[llength $inputs]} {
      set paths [find_timing_paths -to $inputs -path_delay max -group_path_count 20000 \
        -endpoint_path_count 50 -unique_paths_to_endpoint]
      foreach path_end $paths {
        set start [sta::get_full_name [[get_property $path_end startpoint] instance]]
        if {[dict exists $registers $start]} { dict set launch $start [dict get $registers $start] }
      }
    }
    if {[dict size $launch]} {
      set goal [expr {[tcl::mathop::+ {*}[dict values $launch]] / [dict size $launch] - $lead}]
    } else {
      set goal [expr {$mean - $lead}]
    }
    dict set target $key $goal
    puts [format "balance_clock_chains: %-40s %.3f ns, %d launching registers, target %.3f ns" \
      $key $time [dict size $launch] $goal]
  }

  # Chains in order from the root, each cut by what its branches allow
  set order {}
  dict for {top chain} $chain_of {
    set depth [llength [clock_chains_above [[lindex $chain 0] findITerm A]]]
    lappend order [list $depth $top]
  }
  set shift [dict create]
  set removed 0
  foreach entry [lsort -integer -index 0 $order] {
    set top [lindex $entry 1]
    set chain [dict get $chain_of $top]
    set sinks [dict get $below $top]
    set slack {}
    set own_sum 0.0
    set own_count 0
    foreach key $sinks {
      set earlier [expr {[dict exists $shift $key] ? [dict get $shift $key] : 0.0}]
      if {[dict exists $srams $key]} {
        lappend slack [expr {[lindex [dict get $srams $key] 0] - $earlier - [dict get $target $key]}]
      } else {
        set own_sum [expr {$own_sum + [dict get $registers $key] - $earlier}]
        incr own_count
      }
    }
    if {$own_count} {
      set others [expr {($sum - $own_sum) / max(1, $count - $own_count)}]
      lappend slack [expr {$own_sum / $own_count - $others}]
    }
    set allowed [tcl::mathfunc::min {*}$slack]
    set first [sta::find_pin [[[lindex $chain 0] findITerm A] getName]]
    set last [sta::find_pin [[[lindex $chain end] findITerm X] getName]]
    set step [expr {([clock_pin_arrival $last $clock_name $corner] - [clock_pin_arrival $first $clock_name $corner]) / [llength $chain]}]
    set cut [expr {$allowed > 0 && $step > 0 ? min([llength $chain], int(round($allowed / $step))) : 0}]
    puts [format "balance_clock_chains: chain %-36s %2d buffers of %.3f ns, %5d sinks, late by %6.3f ns, %2d removed" \
      $top [llength $chain] $step [llength $sinks] $allowed $cut]
    if {$cut == 0} continue
    # Evenly spaced, so no single net of the chain grows long.
    set picks {}
    for {set i 0} {$i < $cut} {incr i} {
      lappend picks [expr {int(($i + 0.5) * [llength $chain] / $cut)}]
    }
    foreach i [lsort -unique -integer $picks] {
      remove_chain_buffer [lindex $chain $i]
      incr removed
    }
    foreach key $sinks {
      set earlier [expr {[dict exists $shift $key] ? [dict get $shift $key] : 0.0}]
      dict set shift $key [expr {$earlier + $cut * $step}]
    }
  }
  puts "balance_clock_chains: $removed delay buffers removed"
  return $removed
}

# ----------------------------------------------------------------------------
# Leaf buffers behind an SRAM
# ----------------------------------------------------------------------------
# Metal1 to Metal4 are blocked over every SRAM and Metal5 runs only east to
# west, so a clock net cannot cross an SRAM north to south. The tree builder
# does not know this. In run route_base_l8_leaves the leaf buffers of the
# symbol output registers, in the east top strip, hung on a buffer in the
# symbol channel below sym0, and the routed net went round the column
# (0.42 pF, 0.63 ns in the leaf stage). Such a leaf buffer is moved to the
# buffer of the same tree and depth with the shortest route to it, if that
# is shorter than the way round from its own parent.

proc sram_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# True when every north-south leg between the two points crosses an SRAM.
proc behind_sram {boxes ax ay bx by} {
  return [expr {[clock_route_length $boxes $ax $ay $bx $by] > abs($ax - $bx) + abs($ay - $by)}]
}

# Length of a route between two points whose north-south leg runs in the
# nearest column of the core, 10 um wide, that no SRAM blocks between their
# heights.
proc column_blocked {boxes x ay by} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x + 5000 > $x0 && $x - 5000 < $x1 && $ay < $y1 && $by > $y0} { return 1 }
  }
  return 0
}

proc clock_route_length {boxes ax ay bx by} {
  set low [expr {min($ay, $by)}]
  set high [expr {max($ay, $by)}]
  set west [expr {min($ax, $bx)}]
  set east [expr {max($ax, $bx)}]
  set step 10000
  set core [[ord::get_db_block] getCoreArea]
  for {set x $west} {$x <= $east} {incr x $step} {
    if {![column_blocked $boxes $x $low $high]} { return [expr {$east - $west + $high - $low}] }
  }
  if {![column_blocked $boxes $east $low $high]} { return [expr {$east - $west + $high - $low}] }
  for {set reach $step} {$reach < [$core dx]} {incr reach $step} {
    foreach x [list [expr {$west - $reach}] [expr {$east + $reach}]] {
      if {$x < [$core xMin] || $x > [$core xMax]} continue
      if {![column_blocked $boxes $x $low $high]} {
        return [expr {$east - $west + 2 * $reach + $high - $low}]
      }
    }
  }
  return [expr {$east - $west + 2 * [$core dx] + $high - $low}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# First clock gate or port above a net.
proc clock_tree_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {[string match "*lgcp*" [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return [$inst getName] }
    set net [$input getNet]
  }
  return ""
}

proc clock_loads {net} {
  set loads {}
  foreach it [$net getITerms] { if {[$it isInputSignal]} { lappend loads $it } }
  return $loads
}

proc rehang_leaves_behind_srams {max_fanout} {
  set block [ord::get_db_block]
  set boxes [sram_boxes]

  # Leaf buffers, and the buffers that can take them
  set drivers {}
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
    set leaf 1
    foreach it [clock_loads [$out getNet]] {
      if {[string match "clkload*" [[$it getInst] getName]]} continue
      set master [[[$it getInst] getMaster] getName]
      if {[string match "sg13g2_buf_*" $master] || [string match "*lgcp*" $master]} { set leaf 0; break }
      # SRAM branches are left to the chain balance.
      if {[[[$it getInst] getMaster] isBlock]} { set leaf -1 }
    }
    if {$leaf == 1} { lappend leaves $inst } elseif {$leaf == 0} { lappend drivers $inst }
  }

  set moved 0
  set kept 0
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    set parent_net [$input getNet]
    set parent_driver [$parent_net getFirstOutput]
    if {$parent_driver eq "NULL"} continue
    set parent [$parent_driver getInst]
    lassign [inst_centre $leaf] lx ly
    lassign [inst_centre $parent] px py
    if {![behind_sram $boxes $px $py $lx $ly]} continue

    # Same tree, same depth, fanout to spare, reachable
    # Only a parent whose route is shorter than the way round the SRAM.
    set root [clock_tree_root $parent_net]
    set best ""
    set best_distance [clock_route_length $boxes $px $py $lx $ly]
    foreach candidate $drivers {
      if {$candidate eq $parent} continue
      set net [[$candidate findITerm X] getNet]
      if {[llength [clock_loads $net]] >= $max_fanout} continue
      lassign [inst_centre $candidate] cx cy
      if {abs($cx - $lx) + abs($cy - $ly) >= $best_distance} continue
      set distance [clock_route_length $boxes $cx $cy $lx $ly]
      if {$distance >= $best_distance} continue
      if {[clock_tree_root $net] ne $root} continue
      if {[string match "*delaybuf_*" [$candidate getName]]} continue
      if {[clock_tree_depth $candidate] != [clock_tree_depth $parent]} continue
      set best $candidate
      set best_distance $distance
    }
    if {$best eq ""} {
      incr kept
      puts "rehang_leaves_behind_srams: [$leaf getName] behind an SRAM from [$parent getName], no other parent"
      continue
    }
    $input disconnect
    $input connect [[$best findITerm X] getNet]
    incr moved
    puts "rehang_leaves_behind_srams: [$leaf getName] from [$parent getName] to [$best getName]"
  }
  puts "rehang_leaves_behind_srams: $moved leaf buffers moved, $kept left"
  return $moved
}

# Buffers between an instance and its tree root.
proc clock_tree_depth {inst} {
  set depth 0
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set above [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$above getMaster] getName]]} break
    incr depth
    set net [[$above findITerm A] getNet]
  }
  return $depth
}

# ----------------------------------------------------------------------------
# Registers far from their clock driver
# ----------------------------------------------------------------------------

# The tree builder hung u_sequencer/sweep[12] straight on a branch buffer
# 1,270 um away, and its long-wire repair, timing clock wires as Metal4, left
# the net unbuffered: 301.6 ps of clock slew at the typical corner in run
# route_base_l8_closure. Such a register moves to the nearest leaf buffer of
# the same tree with fanout to spare, within the distance given or half its
# present one, or else gets a leaf buffer of its own
# beside it, driven by the nearest buffer of the same tree that drives leaf
# buffers.
# The tree builder names each buffer after its tree (clkbuf_6_26_0_clk_regs
# is in clk_regs), which tells the register tree from the macro tree that
# shares its root.
proc clock_tree_name {inst} {
  regsub {^clkbuf_(leaf_)?([0-9]+_)+(_f_)?} [$inst getName] {} name
  return $name
}

proc rehang_far_clock_sinks {max_distance_um max_fanout} {
  set block [ord::get_db_block]
  set max_distance [expr {round($max_distance_um * [$block getDbUnitsPerMicron])}]

  set clock_buffers {}
  set leaves {}
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
    lappend clock_buffers $inst
    if {[string match "*delaybuf_*" [$inst getName]]} continue
    set registers 0
    set buffers 0
    foreach it [clock_loads [$out getNet]] {
      set master [[$it getInst] getMaster]
      if {[string match "sg13g2_buf_*" [$master getName]]} {
        incr buffers
      } elseif {![string match "*lgcp*" [$master getName]] && ![$master isBlock]} {
        incr registers
      }
    }
    if {$registers > 0 && [string match "clkbuf_leaf_*" [$inst getName]]} { lappend leaves $inst }
    if {$buffers > 0 && $registers == 0} { lappend branches $inst }
  }

  set moved 0
  set added 0
  set kept 0
  foreach driver $clock_buffers {
    set net [[$driver findITerm X] getNet]
    lassign [inst_centre $driver] dx dy
    foreach load [clock_loads $net] {
      set sink [$load getInst]
      set master [$sink getMaster]
      if {[$master isBlock] || [string match "sg13g2_buf_*" [$master getName]] || [string match "*lgcp*" [$master getName]]} continue
      if {[string match "clkload*" [$sink getName]]} continue
      lassign [inst_centre $sink] sx sy
      set reach [expr {abs($sx - $dx) + abs($sy - $dy)}]
      if {$reach <= $max_distance} continue
      set root [clock_tree_root $net]
      set tree [clock_tree_name $driver]

      # Nearest leaf with room
      set best ""
      set best_distance $reach
      foreach leaf $leaves {
        if {$leaf eq $driver} continue
        lassign [inst_centre $leaf] lx ly
        set distance [expr {abs($sx - $lx) + abs($sy - $ly)}]
        if {$distance >= $best_distance || $distance > max($max_distance, $reach / 2)} continue
        set leaf_net [[$leaf findITerm X] getNet]
        if {[llength [clock_loads $leaf_net]] >= $max_fanout} continue
        if {[clock_tree_root $leaf_net] ne $root || [clock_tree_name $leaf] ne $tree} continue
        set best $leaf
        set best_distance $distance
      }
      if {$best ne ""} {
        $load disconnect
        $load connect [[$best findITerm X] getNet]
        incr moved
        puts "rehang_far_clock_sinks: [$sink getName] from [$driver getName] to [$best getName]"
        continue
      }

      # Own leaf buffer under the nearest branch with room, at the depth of
      # the buffer that drove the register, so that the register keeps its
      # place in the tree. A branch one level up or down serves when none at
      # that depth has room: the register then moves by one buffer delay,
      # which the repair after the tree sees.
      set depth [clock_tree_depth $driver]
      set parent ""
      foreach allowed [list 0 1] {
        set parent_distance $reach
        foreach branch $branches {
          if {abs([clock_tree_depth $branch] - $depth) != $allowed} continue
          lassign [inst_centre $branch] bx by
          set distance [expr {abs($sx - $bx) + abs($sy - $by)}]
          if {$distance >= $parent_distance} continue
          set branch_net [[$branch findITerm X] getNet]
          if {[llength [clock_loads $branch_net]] >= $max_fanout} continue
          if {[clock_tree_root $branch_net] ne $root || [clock_tree_name $branch] ne $tree} continue
          set parent $branch
          set parent_distance $distance
        }
        if {$parent ne ""} break
      }
      if {$parent eq ""} {
        incr kept
        puts "rehang_far_clock_sinks: [$sink getName] [expr {$reach / [$block getDbUnitsPerMicron]}] um from its clock, no leaf or branch with room"
        continue
      }
      incr added
      set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_leaf_[expr {9000 + $added}]_$tree"]
      set leaf_net [odb::dbNet_create $block "clknet_leaf_[expr {9000 + $added}]_$tree"]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect [[$parent findITerm X] getNet]
      [$buffer findITerm X] connect $leaf_net
      $load disconnect
      $load connect $leaf_net
      $buffer setLocation $sx $sy
      $buffer setPlacementStatus PLACED
      lappend leaves $buffer
      puts "rehang_far_clock_sinks: [$sink getName] from [$driver getName] to new [$buffer getName] under [$parent getName]"
    }
  }
  puts "rehang_far_clock_sinks: $moved registers moved, $added leaf buffers added, $kept left"
  return [expr {$moved + $added}]
}
