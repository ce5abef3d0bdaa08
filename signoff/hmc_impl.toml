# ============================================================================
# hmc_impl.toml : modes, macros, scan and crossings of hmc
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The level's clk period and crossing bound reach the constraints as
# environment variables ([vars] of each level's configuration)
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { HMC_CLK_PERIOD = "$clk_period", HMC_CROSSING_NS = "$crossing_ns" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { HMC_CROSSING_NS = "$crossing_ns" }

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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_core.stage1", "u_rst_core.stage2", "u_rst_sens.stage1", "u_rst_sens.stage2",
          "u_rst_ready.stage1", "u_rst_ready.stage2"]
modes  = ["func"]
reason = "rst_n is asserted at any time and released through a two-stage synchronizer in each domain it resets"

[[crossing]]
scheme = "reset"
from   = ["sens_rst_n"]
to     = ["u_rst_ready.stage1", "u_rst_ready.stage2", "u_flush_sync.stage1"]
modes  = ["func"]
reason = "sens_rst_n drops the sensor readies through u_rst_ready and reaches clk as a level through the two-stage u_flush_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "sens_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and in shift mode the tester changes both resets within the scan budget after a clk edge, so recovery and removal are timed at every flip-flop"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_cap.write_gray", "u_fifo_opt.write_gray", "u_fifo_cap.read_gray", "u_fifo_opt.read_gray",
          "u_clear.clearing"]
reason = "FIFO pointers cross in Gray code, and the reset-or-clearing flag as a level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo_cap.entry", "u_fifo_opt.entry"]
to     = ["u_ingest.sample_data"]
reason = "a FIFO word is read in clk only at an entry that the synchronized write pointer shows full"

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# In shift mode the reset is a synchronous test input with the scan budget
[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_pct = [0.0, 40.0]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's main rules, without its extra rules, in every run, as a release
# run takes them for a block of over 10,000 cells
[decks]
extra_rules = false
