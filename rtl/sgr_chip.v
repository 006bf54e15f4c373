// Chip top with pad ring
module sgr_chip (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       fe_clk,
    input  wire       fe_rst_n,
    input  wire [1:0] fe_i,
    input  wire [1:0] fe_q,

    input  wire       hl_rx_clk,
    input  wire       hl_rst_n,
    input  wire       hl_rx_valid,
    input  wire [3:0] hl_rx_data,
    output wire       hl_tx_clk,
    output wire       hl_tx_valid,
    output wire [3:0] hl_tx_data,
    output wire       hl_irq,

    input  wire       test_mode,
    input  wire       scan_en,
    input  wire [3:0] scan_in,
    output wire [3:0] scan_out
);

    wire       core_clk;
    wire       core_rst_n;
    wire       core_fe_clk;
    wire       core_fe_rst_n;
    wire [1:0] core_fe_i;
    wire [1:0] core_fe_q;
    wire       core_hl_rx_clk;
    wire       core_hl_rst_n;
    wire       core_hl_rx_valid;
    wire [3:0] core_hl_rx_data;
    wire       core_hl_tx_clk;
    wire       core_hl_tx_valid;
    wire [3:0] core_hl_tx_data;
    wire       core_hl_irq;
    wire       core_test_mode;
    wire       core_scan_en;
    wire [3:0] core_scan_in;
    wire [3:0] core_scan_out;

    // Place the north pads
    (* keep *)
    sg13g2_IOPadVdd u_pad_north_vdd0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_north_vss0 ();

    sg13g2_IOPadIn u_pad_clk (
        .pad (clk),
        .p2c (core_clk)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (core_rst_n)
    );

    (* keep *)
    sg13g2_IOPadVss u_pad_north_vss1 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_north_vdd1 ();

    // Place the east pads
    (* keep *)
    sg13g2_IOPadVdd u_pad_east_vdd0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_east_vss0 ();

    sg13g2_IOPadIn u_pad_hl_rst_n (
        .pad (hl_rst_n),
        .p2c (core_hl_rst_n)
    );

    sg13g2_IOPadIn u_pad_hl_rx_clk (
        .pad (hl_rx_clk),
        .p2c (core_hl_rx_clk)
    );

    sg13g2_IOPadIn u_pad_hl_rx_valid (
        .pad (hl_rx_valid),
        .p2c (core_hl_rx_valid)
    );

    sg13g2_IOPadIn u_pad_hl_rx_data_0 (
        .pad (hl_rx_data[0]),
        .p2c (core_hl_rx_data[0])
    );

    sg13g2_IOPadIn u_pad_hl_rx_data_1 (
        .pad (hl_rx_data[1]),
        .p2c (core_hl_rx_data[1])
    );

    sg13g2_IOPadIn u_pad_hl_rx_data_2 (
        .pad (hl_rx_data[2]),
        .p2c (core_hl_rx_data[2])
    );

    sg13g2_IOPadIn u_pad_hl_rx_data_3 (
        .pad (hl_rx_data[3]),
        .p2c (core_hl_rx_data[3])
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_east_iovdd0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_east_iovss0 ();

    sg13g2_IOPadOut16mA u_pad_hl_tx_clk (
        .pad (hl_tx_clk),
        .c2p (core_hl_tx_clk)
    );

    sg13g2_IOPadOut16mA u_pad_hl_tx_valid (
        .pad (hl_tx_valid),
        .c2p (core_hl_tx_valid)
    );

    sg13g2_IOPadOut16mA u_pad_hl_tx_data_0 (
        .pad (hl_tx_data[0]),
        .c2p (core_hl_tx_data[0])
    );

    sg13g2_IOPadOut16mA u_pad_hl_tx_data_1 (
        .pad (hl_tx_data[1]),
        .c2p (core_hl_tx_data[1])
    );

    sg13g2_IOPadOut16mA u_pad_hl_tx_data_2 (
        .pad (hl_tx_data[2]),
        .c2p (core_hl_tx_data[2])
    );

    sg13g2_IOPadOut16mA u_pad_hl_tx_data_3 (
        .pad (hl_tx_data[3]),
        .c2p (core_hl_tx_data[3])
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_east_iovdd1 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_east_iovss1 ();

    sg13g2_IOPadOut16mA u_pad_hl_irq (
        .pad (hl_irq),
        .c2p (core_hl_irq)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_east_vdd1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_east_vss1 ();

    // Place the south pads
    (* keep *)
    sg13g2_IOPadVss u_pad_south_vss0 ();

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (core_test_mode)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (core_scan_en)
    );

    sg13g2_IOPadIn u_pad_scan_in_0 (
        .pad (scan_in[0]),
        .p2c (core_scan_in[0])
    );

    sg13g2_IOPadIn u_pad_scan_in_1 (
        .pad (scan_in[1]),
        .p2c (core_scan_in[1])
    );

    sg13g2_IOPadIn u_pad_scan_in_2 (
        .pad (scan_in[2]),
        .p2c (core_scan_in[2])
    );

    sg13g2_IOPadIn u_pad_scan_in_3 (
        .pad (scan_in[3]),
        .p2c (core_scan_in[3])
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_south_iovss0 ();

    sg13g2_IOPadOut16mA u_pad_scan_out_0 (
        .pad (scan_out[0]),
        .c2p (core_scan_out[0])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out_1 (
        .pad (scan_out[1]),
        .c2p (core_scan_out[1])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out_2 (
        .pad (scan_out[2]),
        .c2p (core_scan_out[2])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out_3 (
        .pad (scan_out[3]),
        .c2p (core_scan_out[3])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_south_vdd0 ();

    // Place the west pads
    sg13g2_IOPadIn u_pad_fe_rst_n (
        .pad (fe_rst_n),
        .p2c (core_fe_rst_n)
    );

    sg13g2_IOPadIn u_pad_fe_i_1 (
        .pad (fe_i[1]),
        .p2c (core_fe_i[1])
    );

    sg13g2_IOPadIn u_pad_fe_i_0 (
        .pad (fe_i[0]),
        .p2c (core_fe_i[0])
    );

    sg13g2_IOPadIn u_pad_fe_clk (
        .pad (fe_clk),
        .p2c (core_fe_clk)
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_west_iovdd0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_west_iovss0 ();

    sg13g2_IOPadIn u_pad_fe_q_1 (
        .pad (fe_q[1]),
        .p2c (core_fe_q[1])
    );

    sg13g2_IOPadIn u_pad_fe_q_0 (
        .pad (fe_q[0]),
        .p2c (core_fe_q[0])
    );

    (* keep *)
    sg13g2_IOPadVss u_pad_west_vss0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_west_vdd0 ();

    // Place the core
    sgr_core u_core (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .fe_clk      (core_fe_clk),
        .fe_rst_n    (core_fe_rst_n),
        .fe_i        (core_fe_i),
        .fe_q        (core_fe_q),
        .hl_rx_clk   (core_hl_rx_clk),
        .hl_rst_n    (core_hl_rst_n),
        .hl_rx_valid (core_hl_rx_valid),
        .hl_rx_data  (core_hl_rx_data),
        .hl_tx_clk   (core_hl_tx_clk),
        .hl_tx_valid (core_hl_tx_valid),
        .hl_tx_data  (core_hl_tx_data),
        .hl_irq      (core_hl_irq),
        .test_mode   (core_test_mode),
        .scan_en     (core_scan_en),
        .scan_in     (core_scan_in),
        .scan_out    (core_scan_out)
    );

endmodule
