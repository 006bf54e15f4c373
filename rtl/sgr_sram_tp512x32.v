// Two-port 512x32 SRAM
module sgr_sram_tp512x32 (
    input  wire        clk,
    input  wire        scan_en,

    input  wire        a_men,
    input  wire        a_wen,
    input  wire        a_ren,
    input  wire [8:0]  a_addr,
    input  wire [31:0] a_din,
    output wire [31:0] a_dout,

    input  wire        b_men,
    input  wire        b_wen,
    input  wire        b_ren,
    input  wire [8:0]  b_addr,
    input  wire [31:0] b_din,
    output wire [31:0] b_dout,

    input  wire        bist_en,
    input  wire        bist_a_men,
    input  wire        bist_a_wen,
    input  wire        bist_a_ren,
    input  wire        bist_b_men,
    input  wire        bist_b_wen,
    input  wire        bist_b_ren,
    input  wire [8:0]  bist_addr,
    input  wire [31:0] bist_din
);

    wire macro_clk;

    // One gated net feeds all four clock pins, so BIST reads are timed from A_CLK and B_CLK too
    sgr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (a_men | b_men | bist_en),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (macro_clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (macro_clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_a_men),
        .A_BIST_WEN  (bist_a_wen),
        .A_BIST_REN  (bist_a_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (macro_clk),
        .B_MEN       (b_men),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (macro_clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_b_men),
        .B_BIST_WEN  (bist_b_wen),
        .B_BIST_REN  (bist_b_ren),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (bist_din),
        .B_BIST_BM   ({32{1'b1}})
    );

endmodule
