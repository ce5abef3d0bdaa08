# =============================================================================
# shift.sdc : scan mode constraints, shift and capture
# =============================================================================

set clk_period      40.0
set sens_clk_period 40.0

# The tester runs both clocks at the shift period, in shift and in capture,
# with each rising edge of sens_clk a quarter period (10 ns) ahead of one of
# clk. Inputs that the tester changes after a clk edge then settle before
# the next sens_clk edge, and no edge of one domain is near one of the other.
set sens_clk_offset 30.0
set scan_enable     free
set test_enable     1

source constraints/hmc_common.sdc
