# ============================================================================
# route_capacity.tcl : global-route capacity by layer
# ============================================================================

# Placement used one flat reduction of 0.30. Routing keeps a little more of
# Metal2 free for the cell pins and the SRAM fan-out, and less of the upper
# layers.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# The final revision's symbol channel needs one more Metal5 track in a few
# gcells (usage 25 of 24 at x 2,059 um, y 1,267 um after 30 extra iterations),
# so its flow reserves less of Metal5 there and everywhere else.
if {[info exists ::env(ROUTE_METAL5_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment Metal5 $::env(ROUTE_METAL5_ADJUSTMENT)
}

# Clock nets run on Metal4 and Metal5, whose resistance is a quarter to a
# half of Metal2's and Metal3's. On Metal2 to Metal5 the latest clock pin
# arrived at 3.52 ns at global route, on Metal4 and Metal5 at 2.93 ns.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# ----------------------------------------------------------------------------
# Timing margins of the repair inside global routing
# ----------------------------------------------------------------------------

# The tree's repair keeps HOLD_SLACK_MARGIN (0.08 ns). Here, with that margin,
# hold rose from -0.306 to +0.029 ns in 130 moves, then stayed at +0.029 on
# u_datapath/gen_lane[1].u_lane/stage_end/SCD for 80 more buffers without a
# gain (run route_base_l8_grtrepair). At 0.02 ns sign-off read -0.077 ns at
# the fast corner, where the wire load was then estimated 27% high; with the
# corner-scaled wire RC, global routing asked for 0.05 ns of hold, and
# sign-off still read -0.017 ns at the fast corner on a scan input whose
# capture clock came 0.28 ns late (u_sample_input/u_packer/fill_word[33]/SCD,
# run route_base_l8_corners). At 0.08 ns the SRAM data pins fell short:
# rs0 A_DIN[30] met 0.08 ns here and read -0.013 ns extracted at the fast
# corner, since its clock pin hangs at the end of a 196 fF leaf and the
# SRAM's hold time grows with that pin's slew (run route_base_l8_release).
# Hold asks for 0.12 ns, and setup 0.10 ns, the gap between estimate and
# extraction on the worst path.
set ::env(HOLD_SLACK_MARGIN)  0.12
set ::env(SETUP_SLACK_MARGIN) 0.10

# ----------------------------------------------------------------------------
# Slew and load margins of the repair inside global routing
# ----------------------------------------------------------------------------

# Detailed routing lengthened the symbol output path's nets well beyond
# their global-route estimate: u_symbol_path/u_output/_1129_ read a slew of
# 2.65 ns at global route and its neighbours 3.5 to 4.3 ns extracted after
# detailed routing, where 2.51 ns is the limit (run route_base_l8_grt). Its
# registers sit on both sides of sym0, whose nets cross the SRAM on Metal5
# alone. The repair at global route therefore aims at half the limits.
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN)  50
