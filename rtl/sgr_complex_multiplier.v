// Complex multiplier, 17 by 12 bits
module sgr_complex_multiplier (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [33:0] factor,
    input  wire [23:0] weight,
    input  wire        conjugate,

    output wire [37:0] product
);

    // The rounding 1024 and the sign offsets of the twelve rows are folded into one constant.
    localparam [29:0] OFFSET = 30'h2AAC0400;

    // Recode three weight bits into a radix-4 digit {negate, two, one}
    function [2:0] recode;
        input [2:0] bits;
        begin
            recode[0] = bits[1] ^ bits[0];
            recode[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
            recode[2] = bits[2];
        end
    endfunction

    // Select a partial product row, sign bit inverted
    function [17:0] select_row;
        input [16:0] value;
        input        one;
        input        two;
        input        negate;
        reg   [17:0] magnitude;
        reg   [17:0] row;
        begin
            magnitude = one ? {value[16], value} : (two ? {value, 1'b0} : 18'd0);
            row = magnitude ^ {18{negate}};
            select_row = {~row[17], row[16:0]};
        end
    endfunction

    wire [16:0] factor_re = factor[16:0];
    wire [16:0] factor_im = factor[33:17];
    wire [11:0] weight_re = weight[11:0];
    wire [11:0] weight_im = weight[23:12];

    // Recode both weights
    wire [17:0] digits_re;
    wire [17:0] digits_im;

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_recode
            if (k == 0) begin : g_first
                assign digits_re[2:0] = recode({weight_re[1:0], 1'b0});
                assign digits_im[2:0] = recode({weight_im[1:0], 1'b0});
            end else begin : g_next
                assign digits_re[3*k+2:3*k] = recode(weight_re[2*k+1:2*k-1]);
                assign digits_im[3*k+2:3*k] = recode(weight_im[2*k+1:2*k-1]);
            end
        end
    endgenerate

    // Form partial product rows
    // The real part is re Wre + im Wim' and the imaginary part im Wre - re Wim'. Wim' is -Wim unless
    // conjugating, which only flips the sign of its digits.
    wire [449:0] rows_real;
    wire [449:0] rows_imaginary;
    wire [29:0]  corrections_re;
    wire [29:0]  corrections_real_im;
    wire [29:0]  corrections_imaginary_im;

    generate
        for (k = 0; k < 6; k = k + 1) begin : g_row
            wire one_re = digits_re[3*k];
            wire two_re = digits_re[3*k+1];
            wire negate_re = digits_re[3*k+2];
            wire one_im = digits_im[3*k];
            wire two_im = digits_im[3*k+1];
            wire negate_real_im = digits_im[3*k+2] ^ ~conjugate;
            wire negate_imaginary_im = ~negate_real_im;

            assign rows_real[30*k+29:30*k] = {12'd0, select_row(factor_re, one_re, two_re, negate_re)} << (2 * k);
            assign rows_real[30*(k+6)+29:30*(k+6)] = {12'd0, select_row(factor_im, one_im, two_im, negate_real_im)} << (2 * k);
            assign rows_imaginary[30*k+29:30*k] = {12'd0, select_row(factor_im, one_re, two_re, negate_re)} << (2 * k);
            assign rows_imaginary[30*(k+6)+29:30*(k+6)] = {12'd0, select_row(factor_re, one_im, two_im, negate_imaginary_im)} << (2 * k);
            assign corrections_re[2*k] = negate_re;
            assign corrections_re[2*k+1] = 1'b0;
            assign corrections_real_im[2*k] = negate_real_im;
            assign corrections_real_im[2*k+1] = 1'b0;
            assign corrections_imaginary_im[2*k] = negate_imaginary_im;
            assign corrections_imaginary_im[2*k+1] = 1'b0;
        end
    endgenerate

    assign corrections_re[29:12] = 18'd0;
    assign corrections_real_im[29:12] = 18'd0;
    assign corrections_imaginary_im[29:12] = 18'd0;

    assign rows_real[449:360] = {OFFSET, corrections_real_im, corrections_re};
    assign rows_imaginary[449:360] = {OFFSET, corrections_imaginary_im, corrections_re};

    // Reduce fifteen rows to two
    wire [119:0] reduced;

    sgr_carry_save #(
        .ROWS  (15),
        .WIDTH (30)
    ) u_real_tree (
        .rows  (rows_real),
        .sum   (reduced[29:0]),
        .carry (reduced[59:30])
    );

    sgr_carry_save #(
        .ROWS  (15),
        .WIDTH (30)
    ) u_imaginary_tree (
        .rows  (rows_imaginary),
        .sum   (reduced[89:60]),
        .carry (reduced[119:90])
    );

    reg [119:0] partial;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial <= 120'd0;
        end else begin
            partial <= reduced;
        end
    end

    // Add sum and carry, keep bits 29 to 11 after rounding
    wire [29:0] total_real = partial[29:0] + partial[59:30];
    wire [29:0] total_imaginary = partial[89:60] + partial[119:90];

    reg [37:0] result;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= 38'd0;
        end else begin
            result <= {total_imaginary[29:11], total_real[29:11]};
        end
    end

    assign product = result;

endmodule
