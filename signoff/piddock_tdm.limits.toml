# Piddock-TDM sign-off limits, from the specification's targets

kind = "block"
kit = "ihp-sg13g2"

# The planned size is about 105,000 standard cells. Sign-off allows 1.5 times this
# setting, so the ceiling stands at 210,000 synthesized cells, twice the plan.
cells = 140000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# one core period bounds every crossing and asynchronous input
max_delay_ns = 6.25

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# clock ports are driven from the chip's clock tree
[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_8"

# functional port budgets
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cable_in_*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cable_out_*"
modes = ["func"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "frame_sync"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# every other port in functional mode, as the pin buses
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 20

# every port in the test modes, 40% of the 40 ns test period
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

# throughput of the sustained workload, 48 bits per core cycle each way
[[goal]]
figure = "bench_rx_bits_per_cycle"
min = 48.0

[[goal]]
figure = "bench_tx_bits_per_cycle"
min = 48.0

# outline fixed at RTL freeze: die 3086.40 x 2377.62 um (1.30:1), 55% utilized at the
# start of placement
[[goal]]
figure = "die_area_um2"
max = 7338300

# power on the sustained workload at the typical corner, about 15% under the
# 148.2 mW of the first release
[[goal]]
figure = "power_mw"
max = 125.0
