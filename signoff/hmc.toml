# ============================================================================
# hmc.toml : sign-off configuration of the hmc level
# ============================================================================

include = ["signoff/hmc.limits.toml", "signoff/hmc_impl.toml", "signoff/hmc_supplies.toml"]
design  = "design.json"
patience = 3

[vars]
build       = "build/hmc"
clk_period  = "8.333"
crossing_ns = "8.0"

[files]
synth = "$build/synth/hmc.v"
def   = "$build/final/hmc.def"
gds   = "$build/final/hmc.gds"
