# ============================================================================
# pdn.tcl : Metal1 rails, TopMetal1 straps and SRAM Metal5 grids
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The SRAM periphery (VDD!) and array (VDDARRAY!) both run from VDD.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins; TopMetal2 is left to the
# chip, whose straps cross them from above. The offset keeps every strap
# either over whole rows or over an SRAM: at 18.9 um one strap half covered
# the rail ends beside smp2 and desc, and those rails got no via.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -spacing 35.6 -offset 16.8
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAM supply pins stand upright on Metal4. Metal5 straps cross them every
# 10 um, alternating VDD and VSS, and reach up to the TopMetal1 straps. VDD!
# covers only the 39 to 47 um beside the pins, which the 20 um repeat always
# meets.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
