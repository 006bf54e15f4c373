// Code spectrum store
module sgr_code_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         wr_en,
    input  wire         wr_buffer,
    input  wire [8:0]   wr_addr,
    input  wire [63:0]  wr_data,

    input  wire         rd_en,
    input  wire         rd_buffer,
    input  wire [8:0]   rd_addr,
    output wire [63:0]  rd_data,

    input  wire         bist_en,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [8:0]   bist_addr,
    input  wire [63:0]  bist_din,
    output wire [127:0] bist_dout
);

    wire         control_clk;
    wire [1:0]   data_clk;
    wire [1:0]   write_select;
    wire [1:0]   read_select;
    wire [17:0]  macro_addr;
    wire [127:0] macro_din;
    wire [127:0] macro_dout;
    wire         bist_read;

    reg  [1:0]   read_pending;
    reg          read_buffer;
    reg          output_buffer;
    wire [127:0] read_word;

    // Decode buffer selects
    assign write_select[0] = wr_en & ~wr_buffer;
    assign write_select[1] = wr_en & wr_buffer;
    assign read_select[0] = rd_en & ~rd_buffer & ~write_select[0];
    assign read_select[1] = rd_en & rd_buffer & ~write_select[1];
    assign macro_addr[8:0] = write_select[0] ? wr_addr : rd_addr;
    assign macro_addr[17:9] = write_select[1] ? wr_addr : rd_addr;
    assign bist_read = bist_en & bist_men & bist_ren;

    // Hold each macro's data pins at zero except in its own write cycle. The loader shifts wr_data at every nibble,
    // and each change of a data pin costs energy in the macro whether or not it writes: 159,675 changes reached
    // both macros in the power window for 307 writes (code0.A and code1.A in runs/macro_enables.rst).
    assign macro_din[63:0] = wr_data & {64{write_select[0]}};
    assign macro_din[127:64] = wr_data & {64{write_select[1]}};

    // Macros
    sgr_sram_sp512x64 u_sram0 (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (write_select[0] | read_select[0]),
        .wen       (write_select[0]),
        .ren       (read_select[0]),
        .addr      (macro_addr[8:0]),
        .din       (macro_din[63:0]),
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
        .men       (write_select[1] | read_select[1]),
        .wen       (write_select[1]),
        .ren       (read_select[1]),
        .addr      (macro_addr[17:9]),
        .din       (macro_din[127:64]),
        .dout      (macro_dout[127:64]),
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
            read_pending <= 2'd0;
            read_buffer <= 1'b0;
            output_buffer <= 1'b0;
        end else begin
            read_pending <= read_select | {2{bist_read}};
            if (rd_en) begin
                read_buffer <= rd_buffer;
            end
            if (|(read_pending & ~{2{bist_en}})) begin
                output_buffer <= read_buffer;
            end
        end
    end

    // Register read data at the macro edge
    genvar m;
    generate
        for (m = 0; m < 2; m = m + 1) begin : g_data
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
    assign rd_data = output_buffer ? read_word[127:64] : read_word[63:0];
    assign bist_dout = read_word;

endmodule
