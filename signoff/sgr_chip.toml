# asolo-sgr chip top
include = "signoff/sgr_chip.limits.toml"
design = "design.json"

# The top is built around a copy of sgr_core's abstract; block_lef and block_gds name the views that it used
[vars]
build = "build/flow"
block_lef = "$build/sgr_chip/sgr_core.lef"
chip_gds = "$build/sgr_chip/6_final.gds"
block_gds = "$build/sgr_core/6_final.gds"

[files]
synth = "$build/sgr_chip/1_synth.v"
odb = "$build/sgr_chip/6_final.odb"
gds = "$chip_gds"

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
sdc = ["flow/sgr_chip/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sgr_chip/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sgr_chip/bist.sdc"]

[[macro]]
name = "sgr_core"
lef = "$block_lef"
gds = "$block_gds"
lib = { slow = "$build/sgr_core/views/sgr_core_slow_1p08V_125C.lib", typical = "$build/sgr_core/views/sgr_core_typ_1p20V_25C.lib", fast = "$build/sgr_core/views/sgr_core_fast_1p32V_m40C.lib" }

# The bench's models add a stuck-at fault that +sram_fault arms in one instance
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

# Every input is driven like a buffer, and every output carries the board's load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 25.0]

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

[[timing.port]]
name = "hl_tx_valid"
modes = ["shift"]
output_ns = [0.0, 25.0]

[[timing.macro_pin]]
name = ["u_pad_hl_tx_clk/pad", "u_pad_hl_tx_valid/pad", "u_pad_hl_tx_data_*/pad", "u_pad_hl_irq/pad", "u_pad_scan_out_*/pad"]
reason = "the 10 pF board or tester load lies above the output pads' Liberty max_capacitance (2.1 pF at slow) but inside their delay tables, which reach 15 pF"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement"

# Crossings: the synchronisers stand inside sgr_core, whose own run judges them
[[crossing]]
scheme = "other"
from = ["rst_n", "hl_rst_n", "fe_rst_n"]
reason = "outside pins, synchronised inside sgr_core"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en", "scan_in"]
modes = ["func", "bist"]
reason = "test pins, held low in use"
