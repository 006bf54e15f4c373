# sgr_core, functional mode
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 8.695 [get_ports clk]

# Host-link clock and the copy forwarded with responses
create_clock -name clk_hl -period 20.0 [get_ports hl_rx_clk]
create_generated_clock -name clk_hl_tx -source [get_ports hl_rx_clk] -divide_by 1 [get_ports hl_tx_clk]

# Front-end sample clock
create_clock -name clk_fe -period 488.28 [get_ports fe_clk]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins are low in use, so every tree is clocked from its own pin
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The scan inputs are held low in use and timed in the shift mode
set_case_analysis 0 [get_ports scan_in*]

# The BIST select is low in use; the bist mode times the macros' BIST side with it high
set bist_select [get_pins u_mbist.bist_en_reg/Q]
set_case_analysis 0 $bist_select

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.1 [all_outputs]

# Host-link receive
set link_clock [at_mean_arrival clk_hl]
set_input_delay {*}$link_clock -max 9.0 [get_ports {hl_rx_valid hl_rx_data*}]
set_input_delay {*}$link_clock -min 0.0 [get_ports {hl_rx_valid hl_rx_data*}]

# Host-link send
# A response nibble may change until 8 ns after an edge of hl_tx_clk, and the host samples at the next edge
set_output_delay -clock clk_hl_tx -max 12.0 [get_ports {hl_tx_valid hl_tx_data*}]
set_output_delay -clock clk_hl_tx -min 0.0 [get_ports {hl_tx_valid hl_tx_data*}]

# Front end
set sample_clock [at_mean_arrival clk_fe]
set_input_delay {*}$sample_clock -max 200.0 [get_ports {fe_i* fe_q*}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {fe_i* fe_q*}]

# Interrupt
# The host reads hl_irq as a level without a clock, so its path is bounded to one core period instead of timed
set_max_delay 8.695 -to [get_ports hl_irq]
set_false_path -hold -to [get_ports hl_irq]

# Scan outputs
# In use each scan output shows the last flop of its chain and nothing samples it, so its path is bounded to one core period
set_max_delay 8.695 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Resets
# Each reset pin is asynchronous and reaches only reset synchronisers, so its path is bounded to one core period
set_max_delay 8.695 -from [get_ports {rst_n hl_rst_n fe_rst_n}]
set_false_path -hold -from [get_ports {rst_n hl_rst_n fe_rst_n}]

# Crossings
# The three primary clocks are unrelated; their paths stay timed so that the bounds below apply
set_clock_groups -asynchronous -allow_paths -group clk_core -group {clk_hl clk_hl_tx} -group clk_fe
# Every crossing ends in a synchroniser or in a word that a synchronised pointer or toggle qualifies, so each is bounded to one core period with no hold check
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_hl]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_hl] -to [get_clocks clk_core]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_hl]
set_false_path -hold -from [get_clocks {clk_hl clk_fe}] -to [get_clocks clk_core]
