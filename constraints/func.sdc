# =============================================================================
# func.sdc : functional mode constraints
# =============================================================================

set clk_period      8.333
set sens_clk_period 40.0
set scan_enable     0
set test_enable     0

source constraints/hmc_common.sdc
