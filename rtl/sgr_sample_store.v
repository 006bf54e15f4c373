// Sample store
module sgr_sample_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         wr_en,
    input  wire [10:0]  wr_addr,
    input  wire [63:0]  wr_data,

    input  wire         rd_en,
    input  wire [10:0]  rd_addr,
    output wire [63:0]  rd_data,

    input  wire         bist_en,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [8:0]   bist_addr,
    input  wire [63:0]  bist_din,
    output wire [255:0] bist_dout
);

    wire         control_clk;
    wire [3:0]   data_clk;
    wire [3:0]   write_select;
    wire [3:0]   read_select;
    wire [3:0]   macro_men;
    wire [3:0]   macro_ren;
    wire [35:0]  macro_addr;
    wire [255:0] macro_dout;
    wire         bist_read;

    reg  [3:0]   read_pending;
    reg  [1:0]   read_macro;
    reg  [1:0]   output_macro;
    wire [255:0] read_word;

    // Decode macro selects
    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_select
            assign write_select[m] = wr_en & (wr_addr[10:9] == m);
            assign read_select[m] = rd_en & (rd_addr[10:9] == m) & ~write_select[m];
            assign macro_men[m] = write_select[m] | read_select[m];
            assign macro_ren[m] = read_select[m];
            assign macro_addr[9*m+8:9*m] = write_select[m] ? wr_addr[8:0] : rd_addr[8:0];
        end
    endgenerate

    assign bist_read = bist_en & bist_men & bist_ren;

    // Macros
    sgr_sram_sp512x64 u_sram0 (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (macro_men[0]),
        .wen       (write_select[0]),
        .ren       (macro_ren[0]),
        .addr      (macro_addr[8:0]),
        .din       (wr_data),
        .dout      (macro_dout[63:0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sgr_sram_sp512x64 u_sram1 (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (macro_men[1]),
        .wen       (write_select[1]),
        .ren       (macro_ren[1]),
        .addr      (macro_addr[17:9]),
        .din       (wr_data),
        .dout      (macro_dout[127:64]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sgr_sram_sp512x64 u_sram2 (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (macro_men[2]),
        .wen       (write_select[2]),
        .ren       (macro_ren[2]),
        .addr      (macro_addr[26:18]),
        .din       (wr_data),
        .dout      (macro_dout[191:128]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sgr_sram_sp512x64 u_sram3 (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (macro_men[3]),
        .wen       (write_select[3]),
        .ren       (macro_ren[3]),
        .addr      (macro_addr[35:27]),
        .din       (wr_data),
        .dout      (macro_dout[255:192]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // Gate control clock
    sgr_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (rd_en | bist_en | (|read_pending)),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Track reads in flight
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 4'd0;
            read_macro <= 2'd0;
            output_macro <= 2'd0;
        end else begin
            read_pending <= macro_ren | {4{bist_read}};
            if (rd_en) begin
                read_macro <= rd_addr[10:9];
            end
            if (|(read_pending & ~{4{bist_en}})) begin
                output_macro <= read_macro;
            end
        end
    end

    // Register read data at the macro edge
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_data
            sgr_clock_gate u_data_gate (
                .clk         (clk),
                .enable      (read_pending[m]),
                .test_enable (scan_en),
                .gated_clk   (data_clk[m])
            );

            reg [63:0] word;

            always @(posedge data_clk[m] or negedge rst_n) begin
                if (!rst_n) begin
                    word <= 64'd0;
                end else begin
                    word <= macro_dout[64*m+63:64*m];
                end
            end

            assign read_word[64*m+63:64*m] = word;
        end
    endgenerate

    // Select the word last read
    assign rd_data = read_word[64*output_macro +: 64];
    assign bist_dout = read_word;

endmodule
