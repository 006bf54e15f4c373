// Period buffer
module sgr_period_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         fold_rd_en,
    input  wire [8:0]   fold_rd_addr,
    input  wire         fold_wr_en,
    input  wire [8:0]   fold_wr_addr,
    input  wire [127:0] fold_wr_data,

    input  wire [3:0]   fft_rd_en,
    input  wire [35:0]  fft_rd_addr,
    input  wire [3:0]   fft_wr_en,
    input  wire [35:0]  fft_wr_addr,
    input  wire [127:0] fft_wr_data,

    output wire [127:0] rd_data,

    input  wire         bist_en,
    input  wire         bist_a_men,
    input  wire         bist_a_wen,
    input  wire         bist_a_ren,
    input  wire         bist_b_men,
    input  wire         bist_b_wen,
    input  wire         bist_b_ren,
    input  wire [8:0]   bist_addr,
    input  wire [31:0]  bist_din,
    output wire [127:0] bist_a_dout,
    output wire [127:0] bist_b_dout
);

    wire         control_clk;
    wire [3:0]   read_clk;
    wire [3:0]   check_clk;
    wire [3:0]   read_en;
    wire [3:0]   write_en;
    wire [35:0]  read_addr;
    wire [35:0]  write_addr;
    wire [127:0] write_data;
    wire [127:0] a_dout;
    wire [127:0] b_dout;
    wire         bist_a_read;
    wire         bist_b_read;

    reg  [3:0]   read_pending;
    reg  [3:0]   check_pending;
    wire [127:0] read_word;
    wire [127:0] check_word;

    // Select fold or transform per bank
    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_port
            assign read_en[m] = fft_rd_en[m] | fold_rd_en;
            assign read_addr[9*m+8:9*m] = fft_rd_en[m] ? fft_rd_addr[9*m+8:9*m] : fold_rd_addr;
            assign write_en[m] = fft_wr_en[m] | fold_wr_en;
            assign write_addr[9*m+8:9*m] = fft_wr_en[m] ? fft_wr_addr[9*m+8:9*m] : fold_wr_addr;
            assign write_data[32*m+31:32*m] = fft_wr_en[m] ? fft_wr_data[32*m+31:32*m] : fold_wr_data[32*m+31:32*m];
        end
    endgenerate

    assign bist_a_read = bist_en & bist_a_men & bist_a_ren;
    assign bist_b_read = bist_en & bist_b_men & bist_b_ren;

    // Banks
    sgr_sram_tp512x32 u_sram0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .a_men      (read_en[0]),
        .a_wen      (1'b0),
        .a_ren      (read_en[0]),
        .a_addr     (read_addr[8:0]),
        .a_din      (32'd0),
        .a_dout     (a_dout[31:0]),
        .b_men      (write_en[0]),
        .b_wen      (write_en[0]),
        .b_ren      (1'b0),
        .b_addr     (write_addr[8:0]),
        .b_din      (write_data[31:0]),
        .b_dout     (b_dout[31:0]),
        .bist_en    (bist_en),
        .bist_a_men (bist_a_men),
        .bist_a_wen (bist_a_wen),
        .bist_a_ren (bist_a_ren),
        .bist_b_men (bist_b_men),
        .bist_b_wen (bist_b_wen),
        .bist_b_ren (bist_b_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din)
    );

    sgr_sram_tp512x32 u_sram1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .a_men      (read_en[1]),
        .a_wen      (1'b0),
        .a_ren      (read_en[1]),
        .a_addr     (read_addr[17:9]),
        .a_din      (32'd0),
        .a_dout     (a_dout[63:32]),
        .b_men      (write_en[1]),
        .b_wen      (write_en[1]),
        .b_ren      (1'b0),
        .b_addr     (write_addr[17:9]),
        .b_din      (write_data[63:32]),
        .b_dout     (b_dout[63:32]),
        .bist_en    (bist_en),
        .bist_a_men (bist_a_men),
        .bist_a_wen (bist_a_wen),
        .bist_a_ren (bist_a_ren),
        .bist_b_men (bist_b_men),
        .bist_b_wen (bist_b_wen),
        .bist_b_ren (bist_b_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din)
    );

    sgr_sram_tp512x32 u_sram2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .a_men      (read_en[2]),
        .a_wen      (1'b0),
        .a_ren      (read_en[2]),
        .a_addr     (read_addr[26:18]),
        .a_din      (32'd0),
        .a_dout     (a_dout[95:64]),
        .b_men      (write_en[2]),
        .b_wen      (write_en[2]),
        .b_ren      (1'b0),
        .b_addr     (write_addr[26:18]),
        .b_din      (write_data[95:64]),
        .b_dout     (b_dout[95:64]),
        .bist_en    (bist_en),
        .bist_a_men (bist_a_men),
        .bist_a_wen (bist_a_wen),
        .bist_a_ren (bist_a_ren),
        .bist_b_men (bist_b_men),
        .bist_b_wen (bist_b_wen),
        .bist_b_ren (bist_b_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din)
    );

    sgr_sram_tp512x32 u_sram3 (
        .clk        (clk),
        .scan_en    (scan_en),
        .a_men      (read_en[3]),
        .a_wen      (1'b0),
        .a_ren      (read_en[3]),
        .a_addr     (read_addr[35:27]),
        .a_din      (32'd0),
        .a_dout     (a_dout[127:96]),
        .b_men      (write_en[3]),
        .b_wen      (write_en[3]),
        .b_ren      (1'b0),
        .b_addr     (write_addr[35:27]),
        .b_din      (write_data[127:96]),
        .b_dout     (b_dout[127:96]),
        .bist_en    (bist_en),
        .bist_a_men (bist_a_men),
        .bist_a_wen (bist_a_wen),
        .bist_a_ren (bist_a_ren),
        .bist_b_men (bist_b_men),
        .bist_b_wen (bist_b_wen),
        .bist_b_ren (bist_b_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din)
    );

    // Gate control clock
    sgr_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (fold_rd_en | (|fft_rd_en) | bist_en | (|read_pending) | (|check_pending)),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Track reads in flight
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 4'd0;
            check_pending <= 4'd0;
        end else begin
            read_pending <= read_en | {4{bist_a_read}};
            check_pending <= {4{bist_b_read}};
        end
    end

    // Register read data at the bank edge
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_data
            sgr_clock_gate u_read_gate (
                .clk         (clk),
                .enable      (read_pending[m]),
                .test_enable (scan_en),
                .gated_clk   (read_clk[m])
            );

            reg [31:0] word;
            reg [31:0] check;

            always @(posedge read_clk[m] or negedge rst_n) begin
                if (!rst_n) begin
                    word <= 32'd0;
                end else begin
                    word <= a_dout[32*m+31:32*m];
                end
            end

            assign read_word[32*m+31:32*m] = word;

            // Port B is read only by BIST
            sgr_clock_gate u_check_gate (
                .clk         (clk),
                .enable      (check_pending[m]),
                .test_enable (scan_en),
                .gated_clk   (check_clk[m])
            );

            always @(posedge check_clk[m] or negedge rst_n) begin
                if (!rst_n) begin
                    check <= 32'd0;
                end else begin
                    check <= b_dout[32*m+31:32*m];
                end
            end

            assign check_word[32*m+31:32*m] = check;
        end
    endgenerate

    assign rd_data = read_word;
    assign bist_a_dout = read_word;
    assign bist_b_dout = check_word;

endmodule
