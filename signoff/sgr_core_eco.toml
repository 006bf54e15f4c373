# asolo-sgr core partition after the hl_irq ECO
include = "signoff/sgr_core.limits.toml"
design = "designs/sgr_core_eco.json"

# The flow's build folder, which a trial run may move with -D build=PATH
[vars]
build = "build/flow"

[files]
synth = "$build/sgr_core_eco/1_synth.v"
odb = "$build/sgr_core_eco/6_final.odb"
gds = "$build/sgr_core_eco/6_final.gds"

# The ECO rewires one spare inverter and routes its nets again, so everything on the base layers stays as routed
[frozen]
start = "$build/sgr_core/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO changes connections and wires only"

# Hold the ECO to metal: no cell may be added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The kit's corners, with the pads' Liberty beside the cells'
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The power workload runs the front end at its own 488.28 ns, where the bench's other runs use 60 ns to keep short
[power]
workload = "test=workload +fe_period_ns=488.28 +watchdog_us=30000"

[[mode]]
name = "func"
sdc = ["flow/sgr_core/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sgr_core/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sgr_core/bist.sdc"]

# The bench's models add a stuck-at fault that +sram_fault arms in one instance
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

# Port budgets at the core's edge, where the pads' delays on clock and data cancel; each port sees a buffer's drive and
# an output pad's input with the wire to it
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 100
[[timing.port]]
name = "hl_rx_data*"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "hl_rx_valid"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "hl_tx_data*"
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = "hl_tx_valid"
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = "fe_i*"
modes = ["func", "bist"]
input_ns = [0.0, 200.0]

[[timing.port]]
name = "fe_q*"
modes = ["func", "bist"]
input_ns = [0.0, 200.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# In shift the tester drives and strobes the functional ports like the scan ports

[[timing.port]]
name = "hl_rx_data*"
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "hl_rx_valid"
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "fe_i*"
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "fe_q*"
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "hl_irq"
modes = ["shift"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "hl_tx_data*"
modes = ["shift"]
output_ns = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = "hl_tx_valid"
modes = ["shift"]
output_ns = [0.0, 25.0]
against = "pin"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement"

# Crossings
# The netlist names each Gray pointer register after the synchroniser input that it drives
[[crossing]]
scheme = "synchroniser"
from = ["u_capture_fe.word_toggle_reg", "u_link_phy.u_rx_fifo.g_pointer_sync[*].u_read_sync.d_reg", "u_link_phy.u_rx_fifo.g_pointer_sync[*].u_write_sync.d_reg", "u_link_phy.u_tx_fifo.g_pointer_sync[*].u_read_sync.d_reg", "u_link_phy.u_tx_fifo.g_pointer_sync[*].u_write_sync.d_reg"]
reason = "Gray-coded FIFO pointers and the front end's word toggle, each bit through sgr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_link_phy.u_rx_fifo.entries[*]_reg", "u_link_phy.u_tx_fifo.entries[*]_reg", "u_capture_fe.word[*]_reg"]
reason = "a FIFO entry is read only behind the synchronised write pointer, and the packed word is held until its toggle has crossed"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hl_rst_n", "fe_rst_n"]
to = ["u_core_reset_sync.stage*_reg", "u_hl_reset_sync.stage*_reg", "u_fe_reset_sync.stage*_reg", "u_hl_entry_reset_sync.stage*_reg", "u_link_clear_sync.stage1_reg", "u_fe_clear_sync.stage1_reg"]
modes = ["func", "bist"]
reason = "outside pins, into the synchronisers' own flops only: released through sgr_reset_sync in every domain that they reset, and brought to core logic as clears through sgr_clear_sync, whose first stage alone the pin clears"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en", "scan_in"]
modes = ["func", "bist"]
reason = "test pins, held low in use"
