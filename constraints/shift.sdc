# =============================================================================
# shift.sdc : scan mode constraints, shift and capture
# =============================================================================

set clk_period      40.0
set sens_clk_period 40.0
set scan_enable     free
set test_enable     1

source constraints/hmc_common.sdc
