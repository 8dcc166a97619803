# ============================================================================
# supply_connect.tcl : supply pins of cells added after the grid
# ============================================================================

# Timing repair and scan stitching add cells after the power grid is built,
# and the stock flow joins their supply pins only in its final report, so
# every stage that adds cells ends with this.
global_connect
