# Seaway-PIMC branch partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                      # twice the planned 18,000 cells

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the top's drop adds to it

[timing]
max_delay_ns = 5.0                 # each Gray pointer bit, and every other crossing

# Functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.2338                 # 138.24 MHz
uncertainty_ns = [0.05, 0.22]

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
name = ["lane_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# One sample every four core cycles
[[goal]]
figure = "bench_sample_interval_cycles"
max = 4.0

# Outline fixed at RTL freeze: 52% utilization, 2804.64 x 540.54 um
[[goal]]
figure = "die_area_um2"
max = 1516100.0
