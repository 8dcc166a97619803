# ============================================================================
# check_placed.tcl : constraints, macros and supply after placement
# ============================================================================

# Run through the flow's run target, which reads the flow's libraries and
# corners, with
#   CHECK_ODB         placed database (3_place.odb)
#   CHECK_MODES       mode:file pairs, each SDC read fresh in its own pass
#   CHECK_LOGS        stage logs from synthesis to detailed placement
#   CHECK_REPORT_DIR  folder for the captured SDC logs
# Every failed item prints FAIL and the run exits 1; anything that cannot be
# read or measured fails the same way.

# ============================================================================
# Targets
# ============================================================================

# OpenSTA warnings for an object or list that matched nothing: instance,
# library, library cell, clock, net, pin and port not found, an empty -from,
# -through or -to, and a -clock that names no clock.
set unmatched_ids {STA-0138 STA-0349 STA-0351 STA-0353 STA-0354 STA-0359 STA-0361
                   STA-0363 STA-0366 STA-0471 STA-0472 STA-0473}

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

# Message ids on the lines of a log: {unmatched other}.
proc message_ids {lines} {
  set unmatched {}
  set other {}
  foreach line $lines {
    if {![regexp {\[(?:WARNING|ERROR) ([A-Z]+-\d+)\]\s*(.*)} $line -> id text]} continue
    if {$id in $::unmatched_ids} {
      lappend unmatched "$id $text"
    } else {
      lappend other "$id $text"
    }
  }
  return [list $unmatched $other]
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# An input or output without a port delay passes only when the worst path to
# or from it at every endpoint is bounded by set_max_delay, as the reset
# inputs are. So does an endpoint that the timer calls unconstrained because
# only such an input reaches it (the first stage of the clk domain's
# synchronizer of smp_rst_n).
proc bounded_by_max_delay {port direction} {
  if {[llength $port] == 0} { return 0 }
  set paths [find_timing_paths $direction $port -path_delay max -unconstrained \
               -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return 0 }
  foreach path $paths {
    if {[$path is_unconstrained] || ![$path is_path_delay]} { return 0 }
  }
  return 1
}

proc check_all {} {
  foreach variable {CHECK_ODB CHECK_MODES CHECK_LOGS CHECK_REPORT_DIR SCRIPTS_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      error "$variable is not set"
    }
  }
  if {![file readable $::env(CHECK_ODB)]} { error "$::env(CHECK_ODB) is not readable" }
  file mkdir $::env(CHECK_REPORT_DIR)

  # ==========================================================================
  # Stage logs
  # ==========================================================================

  # Each stage must have finished, and none may have read a constraint that
  # matched nothing.
  set unfinished {}
  set unmatched {}
  foreach log $::env(CHECK_LOGS) {
    if {![file readable $log]} {
      lappend unfinished "[file tail $log] missing"
      continue
    }
    set lines [read_lines $log]
    if {[lsearch -regexp $lines {^Elapsed time: }] < 0} {
      lappend unfinished "[file tail $log] unfinished"
    }
    foreach message [lindex [message_ids $lines] 0] {
      lappend unmatched "[file tail $log]: $message"
    }
  }
  verdict [expr {[llength $unfinished] == 0}] "stage logs" \
    "[llength $::env(CHECK_LOGS)] logs [first_few $unfinished]"
  verdict [expr {[llength $unmatched] == 0}] "stage logs unmatched" \
    "[llength $unmatched] unmatched objects [first_few $unmatched]"

  # ==========================================================================
  # Database
  # ==========================================================================

  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set ::dbu [$block getDbUnitsPerMicron]

  # ==========================================================================
  # Constraints, one pass a mode
  # ==========================================================================

  set first 1
  foreach pair $::env(CHECK_MODES) {
    if {![regexp {^(\w+):(.+)$} $pair -> mode sdc]} { error "CHECK_MODES entry '$pair' is not mode:file" }
    if {![file readable $sdc]} { error "$sdc is not readable" }
    if {!$first} { sta::clear_sta }
    set first 0

    # Read, with the tool's messages captured
    set capture [file join $::env(CHECK_REPORT_DIR) "check_placed_$mode.sdc.log"]
    utl::teeFileBegin $capture
    set failed [catch {read_sdc $sdc} message]
    utl::teeFileEnd
    lassign [message_ids [read_lines $capture]] unmatched other
    if {$failed} { lappend other "read_sdc: $message" }
    verdict [expr {[llength $other] == 0}] "sdc $mode read" "[file tail $sdc] [first_few $other]"
    verdict [expr {[llength $unmatched] == 0}] "sdc $mode unmatched" \
      "[llength $unmatched] objects not found [first_few $unmatched]"
    if {$failed} continue

    # Timing must be live after the read, or every later item passes empty.
    set live 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {![$path is_unconstrained]} { incr live }
    }
    verdict [expr {$live > 0 && [llength [all_clocks]] > 0}] "sdc $mode timed" \
      "[llength [all_clocks]] clocks, [llength [all_registers]] registers, $live path groups"
    if {!$live} continue

    # Timing checks of check_setup
    foreach {item flags} {
      unconstrained {0 0 0 0 1 0 0}
      unclocked     {0 0 0 1 0 0 0}
      "clocks a register" {0 0 1 0 0 0 0}
      loops         {0 0 0 0 0 1 0}
      generated     {0 0 0 0 0 0 1}
    } {
      set names {}
      set bounded {}
      foreach problem [sta::check_timing_cmd {*}$flags] {
        foreach name [lrange $problem 1 end] {
          if {$item eq "unconstrained" && [bounded_by_max_delay [get_pins -quiet $name] -to]} {
            lappend bounded $name
          } else {
            lappend names $name
          }
        }
      }
      set detail "[llength $names] [first_few $names]"
      if {[llength $bounded] > 0} { set detail "[string trim $detail] (max delay only: [join $bounded {, }])" }
      verdict [expr {[llength $names] == 0}] "sdc $mode $item" $detail
    }

    # Ports without a delay
    foreach {item flags direction} {
      "input delays"  {1 0 0 0 0 0 0} -from
      "output delays" {0 1 0 0 0 0 0} -to
    } {
      set missing {}
      set bounded {}
      foreach problem [sta::check_timing_cmd {*}$flags] {
        foreach name [lrange $problem 1 end] {
          if {[bounded_by_max_delay [get_ports $name] $direction]} {
            lappend bounded $name
          } else {
            lappend missing $name
          }
        }
      }
      set detail "[llength $missing] ports without a delay or a max delay [first_few $missing]"
      if {[llength $bounded] > 0} { set detail "[string trim $detail] (max delay only: [join $bounded {, }])" }
      verdict [expr {[llength $missing] == 0}] "sdc $mode $item" $detail
    }
  }

  # ==========================================================================
  # Macros
  # ==========================================================================

  set core [$block getCoreArea]
  set grid [$tech getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  verdict [expr {[llength $macros] > 0}] "macros found" "[llength $macros] block instances"
  foreach inst $macros {
    set box [$inst getBBox]
    set problems {}
    if {![$inst isFixed]} { lappend problems "status [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "outside the core"
    }
    foreach value [list {*}[$inst getOrigin] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$value % $grid} {
        lappend problems "off the [expr {$grid * 1000 / $::dbu}] nm grid"
        break
      }
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set ob [$other getBBox]
      if {min([$box xMax], [$ob xMax]) > max([$box xMin], [$ob xMin]) && min([$box yMax], [$ob yMax]) > max([$box yMin], [$ob yMin])} {
        lappend problems "overlaps [$other getName]"
      }
    }
    verdict [expr {[llength $problems] == 0}] "macro legal" \
      "[$inst getName] [$inst getOrient] at ([format %.3f [um [$box xMin]]], [format %.3f [um [$box yMin]]]) [join $problems {, }]"
  }

  # ==========================================================================
  # Standard cells
  # ==========================================================================

  set unplaced {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
  }
  verdict [expr {[llength $unplaced] == 0}] "instances placed" "[llength $unplaced] unplaced [first_few $unplaced]"
  set failed [catch {check_placement -verbose} message]
  verdict [expr {!$failed}] "cell placement" \
    [expr {$failed ? "check_placement failed ($message), cells listed above" : "check_placement clean"}]

  # ==========================================================================
  # Supply
  # ==========================================================================

  # Every supply pin is on a net of its own kind.
  set open {}
  set wrong {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[$net getSigType] ne $kind} {
        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  verdict [expr {[llength $open] == 0}] "supply pins connected" "[llength $open] open [first_few $open]"
  verdict [expr {[llength $wrong] == 0}] "supply pins on their kind" "[llength $wrong] [first_few $wrong]"

  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend supplies $net }
  }
  verdict [expr {[llength $supplies] >= 2}] "supply nets" [join [lmap net $supplies {$net getName}] {, }]
  foreach net $supplies {
    set name [$net getName]
    set pins 0
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] { incr pins [llength [$pin getBoxes]] }
    }
    set report [file join $::env(CHECK_REPORT_DIR) "check_placed_$name.grid.rpt"]
    set failed [catch {check_power_grid -net $name -error_file $report} result]
    set connected [expr {!$failed && $result == 1}]
    verdict [expr {$connected && $pins > 0}] "grid $name" \
      "[expr {$connected ? "connected" : "not connected: $result"}], $pins pin shapes"
  }
}

# ============================================================================
# Run
# ============================================================================

if {[catch check_all message]} {
  puts "FAIL  check could not run: $message"
  exit 1
}
puts "check_placed: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
