# ============================================================================
# after_global_place.tcl : scan chains, SRAM outputs, shared ties
# ============================================================================

set script_dir [file dirname [info script]]
source [file join $script_dir scan_stitch.tcl]
source [file join $script_dir sram_outputs.tcl]
source [file join $script_dir tie_share.tcl]
