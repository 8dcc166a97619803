# ============================================================================
# clock_insertion.tcl : clock arrival at register and SRAM clock pins
# ============================================================================

# Run through the flow's run target with CORNERS=slow and
#   INSERTION_ODB       database with a built tree
#   INSERTION_SDC       functional constraints, read with the tree built
#   INSERTION_SPEF      extracted parasitics, or
#   INSERTION_GLOBAL    1 for global-route estimates, on a database that
#                       holds its global routes (5_1_grt.odb);
#                       placement estimates when neither is given
#   INSERTION_LIMIT_NS  largest allowed arrival (3.0 ns)
# The figure is the late arrival of the active edge, OCV derate included.
# Anything that cannot be read or measured fails.

proc fail {message} {
  puts "FAIL  clock insertion  $message"
  exit 1
}

proc in_ns {seconds} {
  return [expr {$seconds * 1e9}]
}

if {[catch {
  set limit $::env(INSERTION_LIMIT_NS)
  if {![string is double -strict $limit]} { fail "limit '$limit' is not a number" }

  # ==========================================================================
  # Design and constraints
  # ==========================================================================

  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(INSERTION_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl

  if {[llength [sta::scenes]] != 1} {
    fail "[llength [sta::scenes]] corners loaded, run with CORNERS=slow"
  }

  set ::clock_tree_built 1
  read_sdc $::env(INSERTION_SDC)
  if {[info exists ::env(INSERTION_SPEF)] && $::env(INSERTION_SPEF) ne ""} {
    read_spef $::env(INSERTION_SPEF)
  } elseif {[info exists ::env(INSERTION_GLOBAL)] && $::env(INSERTION_GLOBAL) eq "1"} {
    # Guides read from a file give no parasitics (GRT-0008), so the routes
    # must come with the database.
    if {![grt::have_routes]} { fail "no global routes in $::env(INSERTION_ODB)" }
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max

  # ==========================================================================
  # Arrivals
  # ==========================================================================

  # Clock gates are part of the tree, not its sinks.
  set arrivals [dict create]
  set unclocked {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[$pin instance] cell]
    if {[string match *lgcp* [$cell name]]} continue
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set kind [expr {[$master isBlock] ? "SRAM" : "register"}]

    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
      set time [in_ns [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
        dict set found $clock $time
      }
    }
    $paths finish

    if {[dict size $found] == 0} {
      set net [$pin net]
      set tied 0
      if {$net ne "NULL"} {
        set driver [[sta::sta_to_db_net $net] getFirstOutput]
        set tied [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
      }
      if {!$tied} { lappend unclocked [sta::get_full_name $pin] }
      continue
    }
    dict for {clock time} $found {
      dict lappend arrivals [list $clock $kind] [list $time [sta::get_full_name $pin]]
    }
  }
} message]} {
  fail "could not measure: $message"
}

# ============================================================================
# Report
# ============================================================================

if {[dict size $arrivals] == 0} { fail "no clock pin has a propagated clock arrival" }

puts [format "%-10s %-9s %6s %9s %9s %9s  %s" clock sinks count "min (ns)" "max (ns)" "mean (ns)" "latest pin"]
set worst -1e9
set worst_pin ""
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock kind
  set entries [lsort -real -index 0 [dict get $arrivals $key]]
  set times {}
  foreach entry $entries { lappend times [lindex $entry 0] }
  lassign [lindex $entries end] latest latest_pin
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-10s %-9s %6d %9.3f %9.3f %9.3f  %s" $clock $kind [llength $times] \
    [lindex $times 0] $latest $mean $latest_pin]
  if {$latest > $worst} {
    set worst $latest
    set worst_pin $latest_pin
  }
}

set failed 0
if {[llength $unclocked] > 0} {
  puts "FAIL  clock insertion  [llength $unclocked] clock pins without a clock: [join [lrange $unclocked 0 4] {, }]"
  set failed 1
}
if {$worst > $limit} {
  puts [format "FAIL  clock insertion  %.3f ns at %s, above %.3f ns" $worst $worst_pin $limit]
  set failed 1
} else {
  puts [format "PASS  clock insertion  %.3f ns at %s, within %.3f ns" $worst $worst_pin $limit]
}
exit $failed
