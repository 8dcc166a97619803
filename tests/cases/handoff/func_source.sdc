# ============================================================================
# func_source.sdc : hand-off SDC that still sources the arrival procedures
# ============================================================================

create_clock -name clk -period 8.6950 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
source /opt/signoff/sdc.tcl
set_input_delay 5.6500 -clock [get_clocks {clk}] -max [get_ports {desc_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {desc_valid}]
