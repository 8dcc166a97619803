# ============================================================================
# alytus_pic.toml : sign-off configuration of the base revision
# ============================================================================

include = ["signoff/alytus_pic.limits.toml", "signoff/alytus_pic.sources.toml",
           "signoff/alytus_pic.common.toml"]
name    = "alytus_pic-$variant"
design  = "design.json"
patience = 4.0

[vars]
variant = "base"

[files]
synth = "build/flow/$variant/results/ihp-sg13g2/alytus_pic/base/1_2_yosys.v"
odb   = "build/flow/$variant/results/ihp-sg13g2/alytus_pic/base/6_final.odb"
gds   = "build/flow/$variant/results/ihp-sg13g2/alytus_pic/base/6_final.gds"

