# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period 8.695  [get_ports clk]
create_clock -name smp_clk -period 16.276 [get_ports smp_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Scan controls are static in this mode. scan_en low keeps every flop on its
# functional input and every clock gate on its own enable; scan_mode low keeps
# the reset synchronizers between the reset pins and the reset trees.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk]
set sample_clock [at_mean_arrival smp_clk]

# ============================================================================
# Sample interface (smp_clk)
# ============================================================================

set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$sample_clock -max 6.5 $sample_inputs
set_input_delay {*}$sample_clock -min 0.0 $sample_inputs

# ============================================================================
# Descriptor interface (clk)
# ============================================================================

set descriptor_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$core_clock -max 5.65 $descriptor_inputs
set_input_delay  {*}$core_clock -min 0.0  $descriptor_inputs
set_output_delay {*}$core_clock -max 5.65 [get_ports desc_ready]
set_output_delay {*}$core_clock -min 0.0  [get_ports desc_ready]

# ============================================================================
# Soft-symbol interface (clk)
# ============================================================================

set symbol_outputs [get_ports {sym_valid sym_data[*]}]
set_input_delay  {*}$core_clock -max 3.5 [get_ports sym_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports sym_ready]
set_output_delay {*}$core_clock -max 3.5 $symbol_outputs
set_output_delay {*}$core_clock -min 0.0 $symbol_outputs

# ============================================================================
# Test interface
# ============================================================================

# Chains 0 to 6 shift on clk and chain 7 on smp_clk. The ports keep their
# shift budgets here, so hold is checked in both modes.
set core_scan_inputs    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock   -max 10.0 $core_scan_inputs
set_input_delay  {*}$core_clock   -min 0.0  $core_scan_inputs
set_output_delay {*}$core_clock   -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock   -min 0.0  $core_scan_outputs
set_input_delay  {*}$sample_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$sample_clock -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$sample_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$sample_clock -min 0.0  [get_ports {scan_out[7]}]

# Scan data is captured only while scan_en is high, which never happens in this
# mode, so setup from scan_in and to scan_out is false here. Hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]

# ============================================================================
# Asynchronous reset inputs
# ============================================================================

# rst_n and smp_rst_n assert asynchronously and are released through a
# reset_sync in their own domain, and the clk domain reads smp_rst_n only
# through the first stage of a sync_bit. Every path from these pins therefore
# ends at a synchronizer, and the bound keeps the pin-to-synchronizer wire
# short; hold has no meaning for an input that no clock launches.
set reset_inputs [get_ports {rst_n smp_rst_n}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ============================================================================
# Crossings between clk and smp_clk
# ============================================================================

# Gray pointers of the sample FIFO and the level flags cross through sync_bit.
# The bound holds the skew between pointer bits under one period of either
# clock, so at most one bit is in flight; hold is left to the two stages.
set first_stages [get_pins -hierarchical */stage1*/D]
set_max_delay 8.0 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# The FIFO word is written on smp_clk and read on clk only after its write
# pointer has passed two synchronizer stages, so it is stable for at least two
# clk periods when read. The bound keeps the read path inside that window.
set fifo_words [get_cells u_sample_input/u_fifo/storage*]
set_max_delay 8.0 -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
set_false_path -hold -from $fifo_words -to [get_clocks clk]
