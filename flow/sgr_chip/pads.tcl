# Pad order along each side: west to east on north and south, south to north on east and west
# The core supply pads of the east and west sides sit at mid-height, where the ring feeds the straps across the
# middle of the block. The pads next to the keep-out stay supply pads.
set pads_north {u_pad_north_vdd0 u_pad_north_vss0 u_pad_clk u_pad_rst_n u_pad_north_vss1 u_pad_north_vdd1}
set pads_east {u_pad_hl_rst_n u_pad_hl_rx_clk u_pad_hl_rx_valid u_pad_hl_rx_data_0 u_pad_hl_rx_data_1 u_pad_hl_rx_data_2 u_pad_hl_rx_data_3 u_pad_east_vdd0 u_pad_east_vss0 u_pad_east_iovdd0 u_pad_east_iovss0 u_pad_east_vss1 u_pad_east_vdd1 u_pad_hl_tx_clk u_pad_hl_tx_valid u_pad_hl_tx_data_0 u_pad_hl_tx_data_1 u_pad_hl_tx_data_2 u_pad_hl_tx_data_3 u_pad_east_iovdd1 u_pad_east_iovss1 u_pad_hl_irq}
set pads_south {u_pad_south_vss0 u_pad_test_mode u_pad_scan_en u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_in_3 u_pad_south_iovdd0 u_pad_south_iovss0 u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2 u_pad_scan_out_3 u_pad_south_vdd0}
set pads_west {u_pad_fe_rst_n u_pad_fe_i_1 u_pad_fe_i_0 u_pad_fe_clk u_pad_west_vss0 u_pad_west_vdd0 u_pad_fe_q_1 u_pad_fe_q_0 u_pad_west_iovdd0 u_pad_west_iovss0}
