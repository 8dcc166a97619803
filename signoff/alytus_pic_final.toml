# ============================================================================
# alytus_pic_final.toml : sign-off configuration of the final revision
# ============================================================================

include = ["signoff/alytus_pic.limits.toml", "signoff/alytus_pic.sources.toml",
           "signoff/alytus_pic.common.toml"]
name    = "alytus_pic-$variant"
design  = "build/final/design.json"
patience = 4.0

[vars]
variant = "final"

# The design file names the patched RTL and bench under build/final, which
# make final-design writes from design.json.

[files]
synth = "build/flow/final/results/ihp-sg13g2/alytus_pic/base/1_2_yosys.v"
odb   = "build/flow/final/results/ihp-sg13g2/alytus_pic/base/6_final.odb"
gds   = "build/flow/final/results/ihp-sg13g2/alytus_pic/base/6_final.gds"

# ============================================================================
# Frozen against the base revision
# ============================================================================

[frozen]
start  = "build/flow/base/results/ihp-sg13g2/alytus_pic/base/6_final.odb"
keep   = ["outline", "pins", "pin_order"]
reason = "both revisions ship in one outline and pin set, so the final revision keeps the base's die, core, pin shapes and pin order; its logic, placement and routing are new, and its macro placement and supply grid are compared by scripts/compare_floorplans.tcl"
