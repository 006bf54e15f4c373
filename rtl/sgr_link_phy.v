// Host link interface
module sgr_link_phy (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       link_clear_n,
    input  wire       hl_clk,
    input  wire       hl_rst_n,
    input  wire       hl_entry_rst_n,
    input  wire       scan_en,

    input  wire       hl_rx_valid,
    input  wire [3:0] hl_rx_data,
    output wire       hl_tx_valid,
    output wire [3:0] hl_tx_data,

    output wire       rx_valid,
    output wire [5:0] rx_entry,
    input  wire       tx_write,
    input  wire [4:0] tx_entry,
    output wire       tx_full
);

    reg        pin_valid;
    reg  [3:0] pin_data;
    reg        previous_valid;
    reg        in_packet;
    wire       packet_start;
    wire       packet_continue;
    wire       packet_end;
    wire       tx_valid;
    wire [4:0] tx_data;
    wire       tx_pop;
    reg        gap_done;

    // Register the pins
    // Valid resets high, so that after a reset only a low-to-high change of valid opens a packet.
    always @(posedge hl_clk or negedge hl_rst_n) begin
        if (!hl_rst_n) begin
            pin_valid <= 1'b1;
            pin_data <= 4'd0;
            previous_valid <= 1'b1;
            in_packet <= 1'b0;
        end else begin
            pin_valid <= hl_rx_valid;
            pin_data <= hl_rx_data;
            previous_valid <= pin_valid;
            in_packet <= packet_start | packet_continue;
        end
    end

    // Frame the packet
    assign packet_start = pin_valid & ~previous_valid;
    assign packet_continue = pin_valid & previous_valid & in_packet;
    assign packet_end = ~pin_valid & in_packet;

    // Pass entries to the core
    // An entry holds a first-nibble flag, an end flag and the nibble.
    sgr_async_fifo #(
        .WIDTH        (6),
        .ADDRESS_BITS (3)
    ) u_rx_fifo (
        .scan_en       (scan_en),
        .write_clk     (hl_clk),
        .write_rst_n   (hl_rst_n),
        .entry_rst_n   (hl_entry_rst_n),
        .write_clear_n (1'b1),
        .write_enable  (packet_start | packet_continue | packet_end),
        .write_data    ({packet_start, packet_end, pin_data}),
        .write_full    (),
        .read_clk      (clk),
        .read_rst_n    (rst_n),
        .read_clear_n  (link_clear_n),
        .read_enable   (1'b1),
        .read_valid    (rx_valid),
        .read_data     (rx_entry)
    );

    // Pass response nibbles to the link
    // An entry holds a last-nibble flag and the nibble.
    sgr_async_fifo #(
        .WIDTH        (5),
        .ADDRESS_BITS (3)
    ) u_tx_fifo (
        .scan_en       (scan_en),
        .write_clk     (clk),
        .write_rst_n   (rst_n),
        .entry_rst_n   (rst_n),
        .write_clear_n (link_clear_n),
        .write_enable  (tx_write),
        .write_data    (tx_entry),
        .write_full    (tx_full),
        .read_clk      (hl_clk),
        .read_rst_n    (hl_rst_n),
        .read_clear_n  (1'b1),
        .read_enable   (tx_pop),
        .read_valid    (tx_valid),
        .read_data     (tx_data)
    );

    // Send responses with a gap of two cycles
    always @(posedge hl_clk or negedge hl_rst_n) begin
        if (!hl_rst_n) begin
            gap_done <= 1'b0;
        end else begin
            gap_done <= ~tx_valid;
        end
    end

    assign tx_pop = tx_valid ? ~tx_data[4] : gap_done;
    assign hl_tx_valid = tx_valid;
    assign hl_tx_data = tx_data[3:0];

endmodule
