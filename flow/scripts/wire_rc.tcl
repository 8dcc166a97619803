# ============================================================================
# wire_rc.tcl : wire RC fitted to sign-off extraction
# ============================================================================

# Least-squares fit to the slow-corner SPEF of run route_base_l8_leaves
# over 2,351 routed signal nets longer than 200 um, by routed length per
# layer and via count. Units are kohm/um and pF/um, at the slow corner.
#
#   layer    C fit / platform   R fit / platform
#   Metal2         1.02               0.17
#   Metal3         1.07               0.29
#   Metal4         1.11               0.70
#   Metal5         2.43               0.64
#   Via1-4           -               10.0   (20 ohm a cut, as extracted)
#
# Long nets in the channels beside the SRAM strips read more than this on
# Metal4 and Metal5 (about 0.22 and 0.21 fF/um, coupling to the buses next
# to them), and field nets less (0.16 and 0.19 fF/um).

# ----------------------------------------------------------------------------
# Routing layers and placement estimate, by corner
# ----------------------------------------------------------------------------

# Sign-off's SPEF has the same numbers at every corner under a capacitance
# unit of 1.12 pF (slow), 1.0 (typical) and 0.88 (fast), and the same
# resistance, so the fast corner gets 0.88 / 1.12 of the slow capacitance.
# With the slow values at the fast corner, hold repair saw 27% too much wire
# load on the data paths.
set corner_scale {slow 1.0 typ 0.892857 fast 0.785714}
set corner_names [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}]
if {[llength $corner_names] == 0} {
  set corner_names {{}}
}

foreach corner $corner_names {
  set corner_arg {}
  set scale 1.0
  if {$corner ne {}} {
    if {![dict exists $corner_scale $corner]} {
      error "wire_rc.tcl: no capacitance scale for corner $corner"
    }
    set corner_arg [list -corner $corner]
    set scale [dict get $corner_scale $corner]
  }

  # Metal1 capacitance is kept at a minuscule positive value, as in the kit.
  set_layer_rc {*}$corner_arg -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc {*}$corner_arg -layer Metal2 -resistance 4.40E-04 -capacitance [expr {1.73E-04 * $scale}]
  set_layer_rc {*}$corner_arg -layer Metal3 -resistance 4.40E-04 -capacitance [expr {1.96E-04 * $scale}]
  set_layer_rc {*}$corner_arg -layer Metal4 -resistance 4.40E-04 -capacitance [expr {1.85E-04 * $scale}]
  set_layer_rc {*}$corner_arg -layer Metal5 -resistance 4.40E-04 -capacitance [expr {2.08E-04 * $scale}]

  # Averages over nets longer than 200 um, via resistance included.
  set_wire_rc {*}$corner_arg -signal -resistance 1.12E-03 -capacitance [expr {1.94E-04 * $scale}]
  set_wire_rc {*}$corner_arg -clock  -resistance 1.43E-03 -capacitance [expr {1.95E-04 * $scale}]

  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc {*}$corner_arg -via $via -resistance 2.0E-2
  }
  set_layer_rc {*}$corner_arg -via TopVia1 -resistance 0.4E-3
  set_layer_rc {*}$corner_arg -via TopVia2 -resistance 0.22E-3
}
