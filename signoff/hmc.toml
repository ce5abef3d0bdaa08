# ============================================================================
# hmc.toml : sign-off configuration of the hmc level
# ============================================================================

include = "signoff/hmc.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/hmc/synth/hmc.v"
def   = "build/hmc/final/hmc.def"
gds   = "build/hmc/final/hmc.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and their simulation models
# ----------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped after the floorplan and the chains stitched after global placement"
