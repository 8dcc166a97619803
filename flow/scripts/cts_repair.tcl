# ============================================================================
# cts_repair.tcl : constraints after the tree, then timing repair
# ============================================================================

# Constraints on the built tree
# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so both the flag and the SDC are set again here.
# ORFS has unset SDC_FILE by this stage, so the path comes as FLOW_SDC_FILE.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# The functional SDC holds scan_en at 0, which would leave the shift paths
# into every SDI pin without hold repair. The flow frees it, as placement did.
unset_case_analysis [get_ports scan_en]

# Clock buffers over the fanout limit are split, and leaf buffers that
# legalisation moved away from their registers are brought back, before any
# repair.
source [file join [file dirname [info script]] cts_fanout.tcl]
split_clock_fanout 8
count_far_clock_leaves 20
pull_clock_leaves 20
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
count_far_clock_leaves 20

# Leaves behind an SRAM, far registers, then delay chains to the mean
# The SRAM clock pins lead their launching registers by 0.4 ns in this
# estimate. With a lead of 0.1 ns the routed rs0 clock pin came 0.2 ns after
# the gated registers that write it, whose long wires the estimate reads
# 0.3 ns slow, and hold at its data pins missed by 0.09 ns (run
# route_base_l8_closure). The SRAM inputs' setup times are negative, so the
# specification allows a lead of up to 0.5 ns.
# Registers more than 200 um from their clock buffer are moved to a nearer
# leaf. At 300 um, a branch buffer of the symbol processor's gated tree kept
# two registers 268 um away, whose clock pins read 178 ps of slew at the
# typical corner (run route_base_l8_corners).
source [file join [file dirname [info script]] cts_balance.tcl]
rehang_leaves_behind_srams 8
rehang_far_clock_sinks 200 8
estimate_parasitics -placement
balance_clock_chains clk [lindex $::env(CORNERS) 0] 0.4

estimate_parasitics -placement

# Before repair
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# Setup and hold at both corners, with HOLD_SLACK_MARGIN on hold.
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Repair buffers join the supply nets
global_connect

# After repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
