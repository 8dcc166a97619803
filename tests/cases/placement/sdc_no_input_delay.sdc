# ============================================================================
# sdc_no_input_delay.sdc : functional constraints without the sym_ready delay
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow constraints func.sdc]

unset_input_delay -clock clk [get_ports sym_ready]
