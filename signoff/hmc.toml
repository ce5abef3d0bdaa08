# ============================================================================
# hmc.toml : sign-off configuration of the hmc level
# ============================================================================

include = ["signoff/hmc.limits.toml", "signoff/hmc_impl.toml", "signoff/hmc_supplies.toml"]
design  = "design.json"
patience = 3

[vars]
build = "build/hmc"

[files]
synth = "$build/synth/hmc.v"
def   = "$build/final/hmc.def"
gds   = "$build/final/hmc.gds"
