# ============================================================================
# hmc8f.toml : sign-off configuration of the speed grade hmc8f
# ============================================================================

# hmc8 at 135 MHz in hmc8's outline, with hmc8's supply points
include = ["signoff/hmc8f.limits.toml", "signoff/hmc_impl.toml", "signoff/hmc8_supplies.toml"]
name    = "hmc8f"
design  = "build/hmc8f/design.json"
patience = 3

[vars]
build       = "build/hmc8f"
clk_period  = "7.407"
crossing_ns = "7.0"

[files]
synth = "$build/synth/hmc.v"
def   = "$build/final/hmc.def"
gds   = "$build/final/hmc.gds"
