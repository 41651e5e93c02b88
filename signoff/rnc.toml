# ============================================================================
# rnc.toml : sign-off configuration of the rnc block
# ============================================================================

include = "signoff/rnc.limits.toml"
design  = "design.json"

[files]
synth = "build/rnc/synth/1_2_yosys.v"
odb   = "build/rnc/final/6_final.odb"
gds   = "build/rnc/final/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x21"
