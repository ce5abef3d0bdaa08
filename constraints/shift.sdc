# =============================================================================
# shift.sdc : scan shift mode constraints
# =============================================================================

set clk_period      40.0
set sens_clk_period 40.0
set scan_enable     1
set test_enable     1

source constraints/hmc_common.sdc
