# =============================================================================
# func.sdc : functional mode constraints
# =============================================================================

# The core clock of the level: 8.333 ns (120 MHz) unless the level sets
# HMC_CLK_PERIOD, as the 135 MHz speed grade hmc8f does (7.407 ns). The
# build and the sign-off's mode variables give it in the environment.
if {[info exists ::env(HMC_CLK_PERIOD)] && $::env(HMC_CLK_PERIOD) ne ""} {
  set clk_period $::env(HMC_CLK_PERIOD)
} else {
  set clk_period 8.333
}
set sens_clk_period 40.0
set sens_clk_offset 0.0
set scan_enable     0
set test_enable     0

source constraints/hmc_common.sdc
