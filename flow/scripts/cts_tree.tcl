# ============================================================================
# cts_tree.tcl : clock wire model for the tree builder
# ============================================================================

# Clock wires as Metal4
# The tree builder balances its branches, and the repair after it times
# them, with this model. With the platform's clock model (2.49 ohm/um, near
# Metal2) the estimate put the wide gated trees 0.6 to 0.9 ns later than the
# routed layout and the ungated tree only 0.3 to 0.4 ns later, so the
# ungated tree was delayed too far. With the platform's Metal4 figures every
# group's estimate lies 0.2 to 0.3 ns above its routed arrival (run
# route_base_l8_leaves). They are written out here, not read from the layer
# table, which the flow may replace.
set_wire_rc -clock -resistance 6.31424E-04 -capacitance 1.66454E-04
