# bangkok-bss limits of the 126.72 MHz speed grade (21.12 Mb/s), from the
# specification: the core clock at 1.1 times 115.2 MHz, the source clocks up
# to 21.12 MHz, setup uncertainty 3% of each period, the same port budgets in
# percent, ring and scan shift unchanged

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks in functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.89
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["src_clk*"]
modes = ["func"]
period_ns = 47.35
uncertainty_ns = [0.05, 1.42]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Every clock during scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Source inputs
[[timing.port]]
name = ["src_soft*", "src_valid*"]
modes = ["func"]
input_pct = [0.0, 45.0]

# Combined output
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_pct = [0.0, 40.0]

# Ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained rate, one combined bit per 6 core cycles
[[goal]]
figure = "bench_cycles_per_bit"
max = 6.0

# Rejoin within 2,048 bits of lock
[[goal]]
figure = "bench_max_rejoin_bits"
max = 2048

# The outline of the 115.2 MHz grade
[[goal]]
figure = "die_area_um2"
max = 3574000
