# Jasper-JTP sign-off limits

kind = "block"
kit = "asap7"

# Planned size of the requirements: about 84,000 standard-cell instances
cells = 84000

[limits]
ir_drop_pct = 2.5

# Stack cut to M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Corners
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.694444

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.388889

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.021]

# Port budgets in functional mode
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]

[[timing.port]]
name = ["csi_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.347]
output_ns = [0.0, 0.347]

# Port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput at eight lanes
[[goal]]
figure = "bench_cycles_per_precoder"
max = 256
