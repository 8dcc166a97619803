# ============================================================================
# routing_layers.tcl : signal layers and global-route capacity
# ============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The routability-driven placer reads this reduction too, and inflates cells
# by it, so one moderate figure serves up to placement. Per-layer figures for
# global routing belong in the routing stage's own hook.
set_global_routing_layer_adjustment Metal2-Metal5 0.30
