# ============================================================================
# hmc8c.toml : sign-off configuration of the compact outline hmc8c
# ============================================================================

# hmc8 in a die of at most 90% of hmc8's, with the supply points of its own
# outline
include = ["signoff/hmc8c.limits.toml", "signoff/hmc_impl.toml", "signoff/hmc8c_supplies.toml"]
name    = "hmc8c"
design  = "build/hmc8c/design.json"
patience = 3

[vars]
build       = "build/hmc8c"
clk_period  = "8.333"
crossing_ns = "8.0"

[files]
synth = "$build/synth/hmc.v"
def   = "$build/final/hmc.def"
gds   = "$build/final/hmc.gds"
