# ============================================================================
# hmc_impl.toml : modes, macros, scan, crossings and supplies of hmc
# ============================================================================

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
# Supplies
# ----------------------------------------------------------------------------

# Each TopMetal1 strap is fed at its two ends alone, on the north and south
# edges, which is the least that a chip grid over the block can give. The
# points lie on the centers of the 23 straps of each net, 75.6 um apart.
[power]
sources.VDD = [
  ["TopMetal1",    66.78,    1.00], ["TopMetal1",    66.78, 1117.88],
  ["TopMetal1",   142.38,    1.00], ["TopMetal1",   142.38, 1117.88],
  ["TopMetal1",   217.98,    1.00], ["TopMetal1",   217.98, 1117.88],
  ["TopMetal1",   293.58,    1.00], ["TopMetal1",   293.58, 1117.88],
  ["TopMetal1",   369.18,    1.00], ["TopMetal1",   369.18, 1117.88],
  ["TopMetal1",   444.78,    1.00], ["TopMetal1",   444.78, 1117.88],
  ["TopMetal1",   520.38,    1.00], ["TopMetal1",   520.38, 1117.88],
  ["TopMetal1",   595.98,    1.00], ["TopMetal1",   595.98, 1117.88],
  ["TopMetal1",   671.58,    1.00], ["TopMetal1",   671.58, 1117.88],
  ["TopMetal1",   747.18,    1.00], ["TopMetal1",   747.18, 1117.88],
  ["TopMetal1",   822.78,    1.00], ["TopMetal1",   822.78, 1117.88],
  ["TopMetal1",   898.38,    1.00], ["TopMetal1",   898.38, 1117.88],
  ["TopMetal1",   973.98,    1.00], ["TopMetal1",   973.98, 1117.88],
  ["TopMetal1",  1049.58,    1.00], ["TopMetal1",  1049.58, 1117.88],
  ["TopMetal1",  1125.18,    1.00], ["TopMetal1",  1125.18, 1117.88],
  ["TopMetal1",  1200.78,    1.00], ["TopMetal1",  1200.78, 1117.88],
  ["TopMetal1",  1276.38,    1.00], ["TopMetal1",  1276.38, 1117.88],
  ["TopMetal1",  1351.98,    1.00], ["TopMetal1",  1351.98, 1117.88],
  ["TopMetal1",  1427.58,    1.00], ["TopMetal1",  1427.58, 1117.88],
  ["TopMetal1",  1503.18,    1.00], ["TopMetal1",  1503.18, 1117.88],
  ["TopMetal1",  1578.78,    1.00], ["TopMetal1",  1578.78, 1117.88],
  ["TopMetal1",  1654.38,    1.00], ["TopMetal1",  1654.38, 1117.88],
  ["TopMetal1",  1729.98,    1.00], ["TopMetal1",  1729.98, 1117.88]
]
sources.VSS = [
  ["TopMetal1",    28.98,    1.00], ["TopMetal1",    28.98, 1117.88],
  ["TopMetal1",   104.58,    1.00], ["TopMetal1",   104.58, 1117.88],
  ["TopMetal1",   180.18,    1.00], ["TopMetal1",   180.18, 1117.88],
  ["TopMetal1",   255.78,    1.00], ["TopMetal1",   255.78, 1117.88],
  ["TopMetal1",   331.38,    1.00], ["TopMetal1",   331.38, 1117.88],
  ["TopMetal1",   406.98,    1.00], ["TopMetal1",   406.98, 1117.88],
  ["TopMetal1",   482.58,    1.00], ["TopMetal1",   482.58, 1117.88],
  ["TopMetal1",   558.18,    1.00], ["TopMetal1",   558.18, 1117.88],
  ["TopMetal1",   633.78,    1.00], ["TopMetal1",   633.78, 1117.88],
  ["TopMetal1",   709.38,    1.00], ["TopMetal1",   709.38, 1117.88],
  ["TopMetal1",   784.98,    1.00], ["TopMetal1",   784.98, 1117.88],
  ["TopMetal1",   860.58,    1.00], ["TopMetal1",   860.58, 1117.88],
  ["TopMetal1",   936.18,    1.00], ["TopMetal1",   936.18, 1117.88],
  ["TopMetal1",  1011.78,    1.00], ["TopMetal1",  1011.78, 1117.88],
  ["TopMetal1",  1087.38,    1.00], ["TopMetal1",  1087.38, 1117.88],
  ["TopMetal1",  1162.98,    1.00], ["TopMetal1",  1162.98, 1117.88],
  ["TopMetal1",  1238.58,    1.00], ["TopMetal1",  1238.58, 1117.88],
  ["TopMetal1",  1314.18,    1.00], ["TopMetal1",  1314.18, 1117.88],
  ["TopMetal1",  1389.78,    1.00], ["TopMetal1",  1389.78, 1117.88],
  ["TopMetal1",  1465.38,    1.00], ["TopMetal1",  1465.38, 1117.88],
  ["TopMetal1",  1540.98,    1.00], ["TopMetal1",  1540.98, 1117.88],
  ["TopMetal1",  1616.58,    1.00], ["TopMetal1",  1616.58, 1117.88],
  ["TopMetal1",  1692.18,    1.00], ["TopMetal1",  1692.18, 1117.88]
]
