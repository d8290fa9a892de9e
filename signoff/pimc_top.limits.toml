# Seaway-PIMC top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                      # twice the planned 11,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; each branch's own drop adds to it

[timing]
max_delay_ns = 5.0                 # each Gray pointer bit, and every other crossing

# Functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.2338                 # 138.24 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 14.4676                # core_clk divided by 2
uncertainty_ns = [0.05, 0.43]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func"]
period_ns = 32.5521                # 30.72 MHz
uncertainty_ns = [0.05, 1.0]

# Scan shift at 25 MHz on every clock pin
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.43]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# North: PHY lanes, timed from the lane clock edge at the pin
[[timing.port]]
name = ["lane0_*", "lane1_*", "lane2_*", "lane3_*"]
modes = ["func"]
input_ns = [2.0, 14.0]
against = "pin"

# West: TX reference from the DFE
[[timing.port]]
name = ["txref*"]
modes = ["func"]
input_ns = [0.0, 3.3]

# East: corrected RX to the CPRI framer
[[timing.port]]
name = ["rxout*"]
modes = ["func"]
output_ns = [0.0, 3.6]

# South: AXI4-Lite register bus
[[timing.port]]
name = ["s_axi_*", "cfg_irq"]
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

# South: SYSREF
[[timing.port]]
name = ["sysref"]
modes = ["func"]
input_ns = [0.0, 3.3]

# Tester budget in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# One sample every four core cycles
[[goal]]
figure = "bench_sample_interval_cycles"
max = 4.0

# Buffer release to corrected output
[[goal]]
figure = "bench_max_release_latency_cycles"
max = 6.0

# Lane-pin-to-output latency over link restarts
[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 1.0

# Outline fixed at RTL freeze: partitions at 52% utilization, 3:2,
# 3430.56 x 2286.90 um
[[goal]]
figure = "die_area_um2"
max = 7845400.0
