# ============================================================================
# scan_replace.tcl : swap every flop for its scan twin
# ============================================================================

# This runs before the power grid is built, where the tool's own scan_replace
# crashes on this kit. The scan data input stays open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin [dict create \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} continue
  lappend plain_flops $inst
}

foreach inst $plain_flops {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  $inst rename "${name}_unscanned"
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# The exceptions loaded with the netlist lost the old flops' pins, and
# OpenSTA applies an exception whose list has emptied to every path, so the
# constraints are read again on the swapped netlist.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# Both modes hold scan_en constant, and repair leaves a constant net alone.
# The flow frees it, so that its tree to the scan enables is buffered to the
# fanout and slew limits; scan_mode drives only the reset muxes and stays.
unset_case_analysis [get_ports scan_en]

# Anything still clocked and not scanned is reported and stops the flow.
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] \
      && ![string match sg13g2_slgcp* [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left] > 0} {
  utl::error FLW 301 "sequential cells without a scan twin: [join $left {, }]"
}
utl::info FLW 302 "scan replace: $swapped flops"
