# ============================================================================
# grid_open.tcl : a VDD strap on Metal3 and one unrouted net
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# A 2 um Metal3 strap across the core at mid-height, on VDD
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer Metal3] [$core xMin] [expr {$y - $dbu}] [$core xMax] [expr {$y + $dbu}] STRIPE
puts "VDD has a Metal3 strap at y [expr {$y / double($dbu)}]"

# The first routed signal net loses its wire
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "[$net getName] unrouted"
    break
  }
}

write_db $::env(CASE_OUTPUT)
