# Height-map correction engine, eight multiply-add units in a compact outline: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 76000                  # ceiling: twice the estimated 38,000 cells with eight units

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # block grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[timing]
max_delay_ns = 8.0             # longest bound on a crossing or an asynchronous input

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333              # core clock, 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "sens_clk"
modes = ["func"]
period_ns = 40.0               # sensor clock, 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz, on every clock
uncertainty_ns = [0.05, 0.25]

# Port budgets by interface
[[timing.port]]
name = "shot_*"                # west edge, pattern data path abuts
modes = ["func", "shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "corr_*"                # east edge, deflection driver across the die
modes = ["func", "shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "sens_*"                # north edge, on sens_clk
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_*"                # tester pins, 40% of the clock in each mode
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"                     # every mode: drivers and loads
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and latency, from the workload's FIGURE lines
[[goal]]
figure = "bench_mac_units"     # FIGURE mac_units: the unit count read back from the status word
min = 8
max = 8

[[goal]]
figure = "mac_slots_per_shot"  # 8 units every 4 cycles
value = "bench_shot_cycles * bench_mac_units"
max = 32

[[goal]]
figure = "bench_shot_cycles"   # FIGURE shot_cycles: cycles between accepted shots, sustained (30 Mshots/s)
max = 4

[[goal]]
figure = "bench_latency_cycles" # FIGURE latency_cycles: shot accepted to correction valid
min = 28
max = 28

# Outline, area recovery: at most 90% of hmc8's die of 2,096,546 um2, about 1.6 : 1,
# fixed at die 1,739.04 x 1,084.86 um = 1,886,615 um2
[[goal]]
figure = "die_area_um2"
min = 1885500
max = 1886800
