// Single-port 512x64 SRAM
module sgr_sram_sp512x64 (
    input  wire        clk,
    input  wire        scan_en,

    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [8:0]  addr,
    input  wire [63:0] din,
    output wire [63:0] dout,

    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_din
);

    wire macro_clk;

    // One gated net feeds both clock pins, so BIST reads are timed from A_CLK too
    sgr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (men | bist_en),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (macro_clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (macro_clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({64{1'b1}})
    );

endmodule
