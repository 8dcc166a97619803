# ============================================================================
# sdc_unmatched.sdc : functional constraints plus one unmatched exception
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow constraints func.sdc]

# The FIFO has no register of this name, so the exception matches nothing.
set_false_path -hold -to [get_pins u_sample_input/u_fifo/storage_spare*/D]
