# ============================================================================
# tie_report.tcl : tied pins by module and by master pin
# ============================================================================
# openroad -no_init -exit scripts/tie_report.tcl, with TIE_DB naming the
# database. Exits with 1 when a tie cell or a tied pin is not accounted for.

if {![info exists ::env(TIE_DB)] || ![file exists $::env(TIE_DB)]} {
  puts "ERROR tie_report.tcl: TIE_DB names no database"
  exit 1
}
read_db $::env(TIE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tie_masters {sg13g2_tiehi L_HI hi sg13g2_tielo L_LO lo}

proc fail {message} {
  puts "ERROR tie_report.tcl: $message"
  exit 1
}

proc module_of {name} {
  set name [string map {\\ {}} $name]
  set cut [string last / $name]
  if {$cut < 0} {
    return (top)
  }
  return [string range $name 0 [expr {$cut - 1}]]
}

# Tie cells by master
set db [ord::get_db]
foreach {master_name pin polarity} $tie_masters {
  if {[$db findMaster $master_name] eq "NULL"} {
    fail "no master $master_name in the database"
  }
  set output($master_name) $pin
  set polarity_of($master_name) $polarity
  set cells($polarity) 0
  set area($polarity) 0.0
  set loads($polarity) 0
}

set ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists output([$master getName])]} continue
  lappend ties $inst
  set polarity $polarity_of([$master getName])
  incr cells($polarity)
  set area($polarity) [expr {$area($polarity) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Loads of every tie cell
set counted 0
set unaccounted {}
set max_fanout 0
array set fanout_count {}
array set by_module {}
array set by_pin {}
foreach inst $ties {
  set master_name [[$inst getMaster] getName]
  set polarity $polarity_of($master_name)
  set iterm [$inst findITerm $output($master_name)]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL"} {
    lappend unaccounted "[$inst getName] (output unconnected)"
    continue
  }
  set fanout 0
  set drivers 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      incr drivers
      continue
    }
    set load_inst [$load getInst]
    set key "[module_of [$load_inst getName]]\t$polarity"
    set pin_name [regsub {\[[0-9]+\]$} [[$load getMTerm] getName] {[*]}]
    set pin_key "[[$load_inst getMaster] getName]/$pin_name\t$polarity"
    if {![info exists by_module($key)]} { set by_module($key) 0 }
    if {![info exists by_pin($pin_key)]} { set by_pin($pin_key) 0 }
    incr by_module($key)
    incr by_pin($pin_key)
    incr fanout
  }
  foreach bterm [$net getBTerms] {
    set key "(port)\t$polarity"
    set pin_key "port/[$bterm getName]\t$polarity"
    if {![info exists by_module($key)]} { set by_module($key) 0 }
    if {![info exists by_pin($pin_key)]} { set by_pin($pin_key) 0 }
    incr by_module($key)
    incr by_pin($pin_key)
    incr fanout
  }
  if {$drivers != 1} {
    lappend unaccounted "[$inst getName] ($drivers drivers on [$net getName])"
    continue
  }
  if {$fanout == 0} {
    lappend unaccounted "[$inst getName] (no load on [$net getName])"
    continue
  }
  incr loads($polarity) $fanout
  set max_fanout [expr {max($max_fanout, $fanout)}]
  if {![info exists fanout_count($fanout)]} { set fanout_count($fanout) 0 }
  incr fanout_count($fanout)
  incr counted
}

# Tables
proc print_table {title table_name} {
  upvar $table_name table
  array set row {}
  foreach key [array names table] {
    lassign [split $key \t] name polarity
    if {![info exists row($name)]} { set row($name) {0 0} }
    set index [expr {$polarity eq "hi" ? 0 : 1}]
    lset row($name) $index [expr {[lindex $row($name) $index] + $table($key)}]
  }
  set lines {}
  foreach name [array names row] {
    lassign $row($name) hi lo
    lappend lines [list [expr {$hi + $lo}] $hi $lo $name]
  }
  puts ""
  puts [format "%-64s %7s %7s %7s" $title "tied" "high" "low"]
  foreach line [lsort -integer -decreasing -index 0 $lines] {
    lassign $line total hi lo name
    puts [format "%-64s %7d %7d %7d" $name $total $hi $lo]
  }
}

print_table "Module" by_module
print_table "Master/pin" by_pin

puts ""
puts "Tie cells and loads"
puts [format "  %-8s %7s %7s %12s" polarity cells loads "area (um2)"]
foreach polarity {hi lo} {
  puts [format "  %-8s %7d %7d %12.1f" $polarity $cells($polarity) $loads($polarity) $area($polarity)]
}
set total_cells [expr {$cells(hi) + $cells(lo)}]
set total_loads [expr {$loads(hi) + $loads(lo)}]
puts [format "  %-8s %7d %7d %12.1f" total $total_cells $total_loads [expr {$area(hi) + $area(lo)}]]
puts "  Loads per tie cell:"
foreach fanout [lsort -integer [array names fanout_count]] {
  puts [format "    %3d %7d" $fanout $fanout_count($fanout)]
}

# Every tie cell must drive its own loads
if {[llength $unaccounted] > 0} {
  foreach entry [lrange $unaccounted 0 19] {
    puts "  not accounted for: $entry"
  }
  fail "[llength $unaccounted] of $total_cells tie cells not accounted for"
}
if {$counted != $total_cells} {
  fail "$counted of $total_cells tie cells counted"
}
puts "tie_report: $total_cells tie cells, $total_loads tied pins, at most $max_fanout loads per tie cell"
