# =============================================================================
# hmc_common.sdc : clocks, port budgets and crossings of both modes
# =============================================================================

# -----------------------------------------------------------------------------
# Level
# -----------------------------------------------------------------------------

# Bound on every crossing and asynchronous input: 8.0 ns unless the level
# sets HMC_CROSSING_NS, as hmc8f does (7.0 ns, under its clk period, so that
# no Gray pointer bit arrives a whole clk cycle after another)
if {[info exists ::env(HMC_CROSSING_NS)] && $::env(HMC_CROSSING_NS) ne ""} {
  set crossing_bound $::env(HMC_CROSSING_NS)
} else {
  set crossing_bound 8.0
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# sens_clk rises sens_clk_offset after clk: zero in functional mode, where
# the two clocks are unrelated, and the tester's phase in shift mode
create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name sens_clk -period $sens_clk_period \
  -waveform [list $sens_clk_offset [expr {$sens_clk_offset + $sens_clk_period / 2.0}]] [get_ports sens_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Propagated once the trees exist
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode leaves scan_en free, so that its tree to every SE pin and its
# fall ahead of a capture edge are timed, with the functional side of every
# scan multiplexer, at the shift period
if {$scan_enable ne "free"} {
  # scan_en selects the scan path of every flip-flop, so the mode fixes it
  set_case_analysis $scan_enable [get_ports scan_en]
}

# test_mode bypasses the reset synchronizers and forces the clock gates and
# SRAM enables, so the mode fixes it
set_case_analysis $test_enable [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core   [at_mean_arrival clk]
set sensor [at_mean_arrival sens_clk]

set shot_inputs   [get_ports {shot_valid shot_tag[*] shot_data[*]}]
set shot_outputs  [get_ports shot_ready]
set corr_outputs  [get_ports {corr_valid corr_tag[*] corr_data[*]}]
set sens_inputs   [get_ports {sens_cap_valid sens_cap_data[*] sens_opt_valid sens_opt_data[*]}]
set sens_outputs  [get_ports {sens_cap_ready sens_opt_ready}]
set scan_inputs   [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_budget   [expr {0.4 * $clk_period}]
set sensor_budget [expr {0.4 * $sens_clk_period}]

# Shots
set_input_delay  {*}$core -max 3.8 $shot_inputs
set_input_delay  {*}$core -min 0.0 $shot_inputs
set_output_delay {*}$core -max 3.8 $shot_outputs
set_output_delay {*}$core -min 0.0 $shot_outputs

# Corrections
set_output_delay {*}$core -max 4.2 $corr_outputs
set_output_delay {*}$core -min 0.0 $corr_outputs

# Sensors
set_input_delay  {*}$sensor -max 16.0 $sens_inputs
set_input_delay  {*}$sensor -min 0.0  $sens_inputs
set_output_delay {*}$sensor -max 16.0 $sens_outputs
set_output_delay {*}$sensor -min 0.0  $sens_outputs

# Scan and test, chains 0 to 6 on clk
set_input_delay  {*}$core -max $scan_budget $scan_inputs
set_input_delay  {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs

# Scan chain 7 on sens_clk
set_input_delay  {*}$sensor -max $sensor_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$sensor -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$sensor -max $sensor_budget [get_ports {scan_out[7]}]
set_output_delay {*}$sensor -min 0.0 [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

set reset_ports [get_ports {rst_n sens_rst_n}]

# With test_mode set the synchronizers are bypassed, and the tester changes
# both resets within the scan budget after a clk edge, so their recovery and
# removal are timed at every flip-flop. Functional mode bounds them as
# asynchronous inputs instead.
if {$test_enable} {
  set_input_delay {*}$core -max $scan_budget $reset_ports
  set_input_delay {*}$core -min 0.0 $reset_ports
} else {
  # A zero input delay lets the reset paths be timed, and the bound below
  # takes the place of the clock's
  set_input_delay 0.0 -clock clk      [get_ports rst_n]
  set_input_delay 0.0 -clock sens_clk [get_ports sens_rst_n]

  # Both resets are asserted at any time and released through two-stage
  # synchronizers, and sens_rst_n reaches clk through u_flush_sync, so only
  # their delay across the die is bounded
  set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports

  # The resets change at any time, so no hold check applies to them
  set_false_path -hold -from $reset_ports
}

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

set write_gray  [get_cells {u_fifo_cap.write_gray* u_fifo_opt.write_gray*}]
set write_sync  [get_pins {u_fifo_cap.u_write_sync.stage1*/D u_fifo_opt.u_write_sync.stage1*/D}]
set read_gray   [get_cells {u_fifo_cap.read_gray* u_fifo_opt.read_gray*}]
set read_sync   [get_pins {u_fifo_cap.u_read_sync.stage1*/D u_fifo_opt.u_read_sync.stage1*/D}]
set entries     [get_cells {u_fifo_cap.entry* u_fifo_opt.entry*}]
set clearing    [get_cells u_clear.clearing*]
set block_sync  [get_pins u_block_sync.stage1*/D]

# Every crossing keeps its bound in both modes. In functional mode the two
# clocks are unrelated, so no hold check applies. In shift mode both come
# from the tester at one period with sens_clk a quarter period ahead of
# clk, so the hold of each crossing is timed against that relation.

# Write pointers reach clk in Gray code through two-stage synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from $write_gray -to $write_sync

# Read pointers reach sens_clk in Gray code through two-stage synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from $read_gray -to $read_sync

# A FIFO entry is read in clk only once the synchronized write pointer shows
# it full, so it has been stable for at least two clk edges
set_max_delay $crossing_bound -ignore_clock_latency -from $entries -to [get_clocks clk]

# The reset-or-clearing flag is a level that reaches sens_clk through
# u_block_sync
set_max_delay $crossing_bound -ignore_clock_latency -from $clearing -to $block_sync

if {!$test_enable} {
  # Gray pointer crossing, launched and captured by unrelated clocks
  set_false_path -hold -from $write_gray -to $write_sync

  # Gray pointer crossing, launched and captured by unrelated clocks
  set_false_path -hold -from $read_gray -to $read_sync

  # FIFO entries are held while they are read, whatever the two unrelated
  # clocks do
  set_false_path -hold -from $entries -to [get_clocks clk]

  # Level synchronizer input, launched and captured by unrelated clocks
  set_false_path -hold -from $clearing -to $block_sync
}
