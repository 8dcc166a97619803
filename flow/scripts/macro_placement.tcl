# ============================================================================
# macro_placement.tcl : SRAM columns, bank pairs and centre banks
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set site_width 0.48

# ----------------------------------------------------------------------------
# SRAMs by query
# ----------------------------------------------------------------------------

# Every block master in the netlist is an SRAM; its wrapper instance names
# the bank (u_rs4/u_macro is bank rs4).
set ::sram_by_bank [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {![string match RM_IHPSG13_* [$master getName]]} continue
  if {![regexp {(?:^|/)u_([a-z]+[0-9]*)/u_macro$} [$inst getName] -> bank]} {
    utl::error FLW 101 "SRAM [$inst getName] is not inside a bank wrapper"
  }
  dict set ::sram_by_bank $bank $inst
}

proc sram_size {bank} {
  set master [[dict get $::sram_by_bank $bank] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# R0 has the pins on the south edge, MX turns them north.
proc put_sram {bank x y orientation} {
  set inst [dict get $::sram_by_bank $bank]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict unset ::sram_by_bank $bank
}

proc on_site {x origin} {
  return [expr {$origin + floor(($x - $origin) / 0.48 + 1e-6) * 0.48}]
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# The columns stand against the west and east edges. Each pair of banks faces
# one channel with its pins; pairs meet back to back with one row between.
# Listed from the south: replica pair k holds rs k and rs 4+k for tree k.
set back_gap 3.78
set west_column {{rs4 rs0} {rs5 rs1} {smp1 smp0}}
set east_column {{rs6 rs2} {rs7 rs3} {sym1 sym0}}

# The sample channel holds the whole sample input, so it is wider than the
# replica and symbol channels.
set channel [dict create rs4 80.0 rs5 80.0 rs6 80.0 rs7 80.0 sym1 80.0 smp1 120.0]

# The west column stands one passage off the core edge. Vertical routes cannot
# cross an SRAM, and without the passage every west channel would open only
# eastward, so that nets between two channels or between the sample channel
# and the top strip would have to leave through the mouths.
set passage 48.0

foreach {column edge} [list $west_column west $east_column east] {
  set y $core_lly
  foreach pair $column {
    lassign $pair lower upper
    foreach bank $pair orientation {MX R0} {
      lassign [sram_size $bank] width height
      if {$edge eq "west"} {
        set x [on_site [expr {$core_llx + $passage}] $core_llx]
      } else {
        set x [on_site [expr {$core_urx - $width}] $core_llx]
      }
      put_sram $bank $x $y $orientation
      if {$bank eq $lower} {
        set y [expr {$y + $height + [dict get $channel $lower]}]
      } else {
        set y [expr {$y + $height + $back_gap}]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Centre banks
# ----------------------------------------------------------------------------

# smp2 stands on the south edge with its pins up, desc under the north edge
# with its pins down; both are centred between the columns.
lassign [sram_size smp2] width height
set x [on_site [expr {($core_llx + $core_urx - $width) / 2.0}] $core_llx]
put_sram smp2 $x $core_lly MX

lassign [sram_size desc] width height
set x [on_site [expr {($core_llx + $core_urx - $width) / 2.0}] $core_llx]
put_sram desc $x [expr {$core_ury - $height}] R0

if {[dict size $::sram_by_bank] > 0} {
  utl::error FLW 102 "SRAMs left without a place: [dict keys $::sram_by_bank]"
}
