# ============================================================================
# hmc_b.toml : sign-off configuration of revision B
# ============================================================================

include = ["signoff/hmc_b.limits.toml", "signoff/hmc_impl.toml", "signoff/hmc_supplies.toml"]
name    = "hmc_b"
design  = "build/hmc_b/design.json"
patience = 3

[vars]
build       = "build/hmc_b"
clk_period  = "8.333"
crossing_ns = "8.0"

# The synthesis netlist is that of the patched RTL, which the equivalence
# check compares with the changed layout
[files]
synth = "$build/synth/hmc.v"
def   = "$build/final/hmc.def"
gds   = "$build/final/hmc.gds"

# ----------------------------------------------------------------------------
# Metal-only change of revision A's final layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/hmc/final/hmc.def"
keep   = ["ports", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision B changes only wires and vias on Metal1 to Metal5 and reuses placed spare cells, so the layers above Metal5 stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
