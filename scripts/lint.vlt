`verilator_config
// ============================================================================
// lint.vlt : waivers for the kit models in whole-design lint
// ============================================================================
// kit cell and SRAM models are read as delivered, so their style and
// timing-only constructs are waived by file
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule SPECIFYIGN -file "*/sg13g2_stdcell/verilog/*"

// smp_rst_n is also sampled as data by the clk domain's grid synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/alytus_pic.sv" -match "*'smp_rst_n'*"
