# ============================================================================
# after_global_place.tcl : scan chains, SRAM outputs, shared ties
# ============================================================================

# Partial blockages of place_density.tcl
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

set script_dir [file dirname [info script]]
source [file join $script_dir scan_stitch.tcl]
source [file join $script_dir sram_outputs.tcl]
source [file join $script_dir tie_share.tcl]
