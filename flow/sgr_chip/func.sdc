# sgr_chip, functional mode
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

# Drivers and board loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Host-link receive, against the clock at the pin
set_input_delay -clock clk_hl -max 9.0 [get_ports {hl_rx_valid hl_rx_data*}]
set_input_delay -clock clk_hl -min 0.0 [get_ports {hl_rx_valid hl_rx_data*}]

# Host-link send
# A response nibble may change until 8 ns after an edge of hl_tx_clk, and the host samples at the next edge
set_output_delay -clock clk_hl_tx -max 12.0 [get_ports {hl_tx_valid hl_tx_data*}]
set_output_delay -clock clk_hl_tx -min 0.0 [get_ports {hl_tx_valid hl_tx_data*}]

# Front end
set_input_delay -clock clk_fe -max 200.0 [get_ports {fe_i* fe_q*}]
set_input_delay -clock clk_fe -min 0.0 [get_ports {fe_i* fe_q*}]

# Interrupt
# The host reads hl_irq as a level without a clock, through a synchroniser on its link clock, so the path is bounded
# instead of timed. At the core's port the bound is one core period (sgr_core's func.sdc). At this pin it is one
# host-link period: a change then reaches the host before its next link edge but one. The pin's path adds the clock
# pad, the core's clock tree and the output pad into the board's 10 pF, which alone takes about 5 ns at slow, so one
# core period cannot hold here.
set_max_delay 20.0 -to [get_ports hl_irq]
set_false_path -hold -to [get_ports hl_irq]

# Scan outputs
# In use each scan output shows the last flop of its chain and nobody samples it, so its path is bounded by the
# tester's budget of the shift mode (half the 50 ns shift period) instead of a core period
set_max_delay 25.0 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Resets
# Each reset pin is asynchronous and reaches only reset synchronisers in sgr_core, so its path is bounded to one core period
set_max_delay 8.695 -from [get_ports {rst_n hl_rst_n fe_rst_n}]
set_false_path -hold -from [get_ports {rst_n hl_rst_n fe_rst_n}]
