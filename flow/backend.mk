# ============================================================================
# backend.mk : ORFS settings of the clock tree, routing and fill
# ============================================================================
# Included by config.mk. flow.mk clears the stages from the clock tree on
# when this file changes, and keeps synthesis, floorplan and placement.


# Liberty limits every fanout to eight, clock nets included, so leaf clusters
# hold eight sinks at most and the trunk is buffered every 600 um. The leaf
# diameter is bounded because the latest registers sat at the ends of leaf
# nets of up to 0.22 pF, spread along the channels.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE     = 600

# The tree builder times clock wires as Metal4, on which they are routed.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_tree.tcl

# The port budgets follow the built tree, so the stage's own repair is skipped
# and the hook repairs after reading the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_repair.tcl
# A margin of 0.03 ns at the tree left 130 endpoints missing hold by up to
# 0.41 ns after routing (run route_base_l8), at SRAM data and enable pins.
export HOLD_SLACK_MARGIN      = 0.08

export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/scripts/route_capacity.tcl

# Slew, load and timing are repaired again on global-route parasitics before
# detailed routing. Without it (run route_base_l8) the routed layout had 304
# pins over the slew limit, up to 6.6 ns, and setup at -4.19 ns at sign-off,
# on long nets of the symbol output path.
export SKIP_INCREMENTAL_REPAIR      = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# The stage's repair runs before its own incremental reroutes, which lengthen
# some nets round the SRAMs; the hook repairs slew and load again on the
# final global routes (runs route_base_l8_hold and route_final_l8_hold).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_recheck.tcl

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
