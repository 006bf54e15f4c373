# asolo-sgr core partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[timing]

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_hl"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_hl_tx"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "clk_fe"
modes = ["func", "bist"]
period_ns = 488.28
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[power]
from_ns = "peak_begin_ns"
to_ns = "peak_end_ns"

[[goal]]
figure = "bench_cycles_per_hypothesis"
max = 21000

# Outline at RTL freeze: 53% core utilisation, 2,500.32 x 1,750.14 um of rows inside the block's margins
[[goal]]
figure = "die_area_um2"
max = 4440000
