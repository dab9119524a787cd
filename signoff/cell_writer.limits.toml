# Rawlins-CW sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# The requirements estimate about 50,000 cells; this setting is twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# Clocks: functional
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = "clk_dq"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

# Clocks: scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Arrival lanes from the ingress crossbar
[[timing.port]]
name = ["arr_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Bank writes to the adjacent buffer
[[timing.port]]
name = ["bw_*"]
modes = ["func"]
output_pct = [0, 35]

# Link writes
[[timing.port]]
name = ["lw_*"]
modes = ["func"]
output_pct = [0, 40]

# Free-block refill from the dequeue side
[[timing.port]]
name = ["fr_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Throughput under eight-cell bursts per lane to uniformly random queues
[[goal]]
figure = "bench_cells_per_cycle"
min = 7.0

# Outline fixed at RTL freeze: 46% starting utilization at about 1.5:1
[[goal]]
figure = "die_area_um2"
min = 33000
max = 33100
