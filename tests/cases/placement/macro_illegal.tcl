# ============================================================================
# macro_illegal.tcl : four SRAMs placed against the rules
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc bank {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*/u_$name/u_macro" [$inst getName]]} { return $inst }
  }
  error "no SRAM for bank $name"
}

# rs0 loses its fixed status
[bank rs0] setPlacementStatus PLACED

# desc moves 1 nm off the manufacturing grid
set desc [bank desc]
lassign [$desc getLocation] x y
$desc setPlacementStatus PLACED
$desc setLocation [expr {$x + $dbu / 1000}] $y
$desc setPlacementStatus FIRM

# smp2 moves onto rs4
set smp2 [bank smp2]
lassign [[bank rs4] getLocation] x y
$smp2 setPlacementStatus PLACED
$smp2 setLocation [expr {$x + 100 * $dbu}] [expr {$y + 100 * $dbu}]
$smp2 setPlacementStatus FIRM

# sym0 moves 10 um beyond the east core edge
set sym0 [bank sym0]
lassign [$sym0 getLocation] x y
$sym0 setPlacementStatus PLACED
$sym0 setLocation [expr {$x + 10 * $dbu}] $y
$sym0 setPlacementStatus FIRM

write_db $::env(CASE_OUTPUT)
