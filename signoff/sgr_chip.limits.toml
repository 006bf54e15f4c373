# asolo-sgr chip top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 120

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

# host link, against the forwarded clocks at the pins
[[timing.port]]
name = "hl_rx_data*"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
against = "pin"

[[timing.port]]
name = "hl_rx_valid"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
against = "pin"

[[timing.port]]
name = "hl_tx_data*"
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "hl_tx_valid"
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "hl_tx_clk"
modes = ["func", "bist"]
load_ff = 10000

[[timing.port]]
name = "hl_irq"
modes = ["func", "bist"]
load_ff = 10000

# front end
[[timing.port]]
name = "fe_i*"
modes = ["func", "bist"]
input_ns = [0.0, 200.0]
against = "pin"

[[timing.port]]
name = "fe_q*"
modes = ["func", "bist"]
input_ns = [0.0, 200.0]
against = "pin"

# scan, half the shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 25.0]
against = "pin"

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power]
from_ns = "peak_begin_ns"
to_ns = "peak_end_ns"

[[goal]]
figure = "bench_cycles_per_hypothesis"
max = 21000

# Die at RTL freeze: the 53% core with its rows, core ring, pads and bond pads, 3,371 x 2,624 um
[[goal]]
figure = "die_area_um2"
max = 8850000
