# ============================================================================
# hmc8lp.toml : sign-off configuration of the low-power grade hmc8lp
# ============================================================================

# hmc8 in its outline, pins and grid, with the clock gates of hmc8lp/
include = ["signoff/hmc8lp.limits.toml", "signoff/hmc_impl.toml", "signoff/hmc8_supplies.toml"]
name    = "hmc8lp"
design  = "build/hmc8lp/design.json"
patience = 3

[vars]
build       = "build/hmc8lp"
clk_period  = "8.333"
crossing_ns = "8.0"

[files]
synth = "$build/synth/hmc.v"
def   = "$build/final/hmc.def"
gds   = "$build/final/hmc.gds"
