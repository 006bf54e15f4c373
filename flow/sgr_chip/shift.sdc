# sgr_chip, scan shift and capture
source /opt/signoff/sdc.tcl

# Scan clock
create_clock -name clk_core -period 50.0 [get_ports clk]
create_generated_clock -name clk_hl_tx -source [get_ports clk] -divide_by 1 [get_ports hl_tx_clk]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test_mode puts the link and front-end trees on clk through their muxes; scan_en stays free, so that shift and the capture paths between the trees are both timed here
set_case_analysis 1 [get_ports test_mode]
# With test_mode high the reset pins reach the flops directly, so the tester holds them inactive
set_case_analysis 1 [get_ports {rst_n hl_rst_n fe_rst_n}]
# The muxes take clk in place of the link and front-end clocks, so the tester holds those pins low
set_case_analysis 0 [get_ports {hl_rx_clk fe_clk}]

# Drivers and board loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Scan ports, half the shift period, against the clock at the pin
set_input_delay -clock clk_core -max 25.0 [get_ports {scan_in* scan_en}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay -clock clk_core -max 25.0 [get_ports scan_out*]
set_output_delay -clock clk_core -min 0.0 [get_ports scan_out*]

# Functional ports, driven and strobed by the tester like the scan ports
set_input_delay -clock clk_core -max 25.0 [get_ports {hl_rx_valid hl_rx_data* fe_i* fe_q*}]
set_input_delay -clock clk_core -min 0.0 [get_ports {hl_rx_valid hl_rx_data* fe_i* fe_q*}]
set_output_delay -clock clk_core -max 25.0 [get_ports hl_irq]
set_output_delay -clock clk_core -min 0.0 [get_ports hl_irq]
set_output_delay -clock clk_hl_tx -max 25.0 [get_ports {hl_tx_valid hl_tx_data*}]
set_output_delay -clock clk_hl_tx -min 0.0 [get_ports {hl_tx_valid hl_tx_data*}]
