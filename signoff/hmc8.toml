# ============================================================================
# hmc8.toml : sign-off configuration of the derivative hmc8
# ============================================================================

include = ["signoff/hmc8.limits.toml", "signoff/hmc_impl.toml", "signoff/hmc8_supplies.toml"]
name    = "hmc8"
design  = "build/hmc8/design.json"
patience = 3

[vars]
build       = "build/hmc8"
clk_period  = "8.333"
crossing_ns = "8.0"

[files]
synth = "$build/synth/hmc.v"
def   = "$build/final/hmc.def"
gds   = "$build/final/hmc.gds"
