// Radix-2 butterfly
module sgr_butterfly (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        forward,
    input  wire        spectrum,
    input  wire        shift,
    input  wire [31:0] upper,
    input  wire [31:0] lower,
    input  wire [23:0] twiddle,
    input  wire [15:0] code,

    output wire [31:0] upper_out,
    output wire [31:0] lower_out,
    output wire [1:0]  saturations
);

    // Limit to 16 bits
    function [15:0] sat16;
        input signed [18:0] value;
        begin
            if (value > 19'sd32767) begin
                sat16 = 16'h7FFF;
            end else if (value < -19'sd32768) begin
                sat16 = 16'h8000;
            end else begin
                sat16 = value[15:0];
            end
        end
    endfunction

    function outside16;
        input signed [18:0] value;
        begin
            outside16 = (value > 19'sd32767) || (value < -19'sd32768);
        end
    endfunction

    // Add and subtract before the product
    wire signed [15:0] upper_re = upper[15:0];
    wire signed [15:0] upper_im = upper[31:16];
    wire signed [15:0] lower_re = lower[15:0];
    wire signed [15:0] lower_im = lower[31:16];
    wire signed [16:0] upper_re_wide = {upper_re[15], upper_re};
    wire signed [16:0] upper_im_wide = {upper_im[15], upper_im};
    wire signed [16:0] lower_re_wide = {lower_re[15], lower_re};
    wire signed [16:0] lower_im_wide = {lower_im[15], lower_im};
    wire signed [16:0] sum_re = upper_re + lower_re;
    wire signed [16:0] sum_im = upper_im + lower_im;
    wire signed [16:0] difference_re = upper_re - lower_re;
    wire signed [16:0] difference_im = upper_im - lower_im;
    wire signed [16:0] scaled_sum_re = shift ? (sum_re >>> 1) : sum_re;
    wire signed [16:0] scaled_sum_im = shift ? (sum_im >>> 1) : sum_im;
    wire signed [16:0] scaled_difference_re = shift ? (difference_re >>> 1) : difference_re;
    wire signed [16:0] scaled_difference_im = shift ? (difference_im >>> 1) : difference_im;

    reg signed [16:0] factor_re;
    reg signed [16:0] factor_im;
    reg signed [16:0] pass_re;
    reg signed [16:0] pass_im;
    reg signed [11:0] weight_re;
    reg signed [11:0] weight_im;
    reg               factor_forward;
    reg               factor_spectrum;
    reg               factor_shift;

    // The spectrum entry enters as 16 G, conjugated like a forward twiddle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor_re <= 17'sd0;
            factor_im <= 17'sd0;
            pass_re <= 17'sd0;
            pass_im <= 17'sd0;
            weight_re <= 12'sd0;
            weight_im <= 12'sd0;
            factor_forward <= 1'b0;
            factor_spectrum <= 1'b0;
            factor_shift <= 1'b0;
        end else begin
            if (forward) begin
                factor_re <= scaled_difference_re;
                factor_im <= scaled_difference_im;
                pass_re <= scaled_sum_re;
                pass_im <= scaled_sum_im;
            end else if (spectrum) begin
                factor_re <= upper_re_wide;
                factor_im <= upper_im_wide;
                pass_re <= lower_re_wide;
                pass_im <= lower_im_wide;
            end else begin
                factor_re <= lower_re_wide;
                factor_im <= lower_im_wide;
                pass_re <= upper_re_wide;
                pass_im <= upper_im_wide;
            end
            weight_re <= spectrum ? {code[7:0], 4'd0} : twiddle[11:0];
            weight_im <= spectrum ? {code[15:8], 4'd0} : twiddle[23:12];
            factor_forward <= forward;
            factor_spectrum <= spectrum;
            factor_shift <= shift;
        end
    end

    // Multiply while the other operand waits
    wire [37:0] product;

    sgr_complex_multiplier u_multiplier (
        .clk       (clk),
        .rst_n     (rst_n),
        .factor    ({factor_im, factor_re}),
        .weight    ({weight_im, weight_re}),
        .conjugate (factor_forward | factor_spectrum),
        .product   (product)
    );

    wire signed [18:0] product_re = product[18:0];
    wire signed [18:0] product_im = product[37:19];

    reg signed [16:0] partial_pass_re;
    reg signed [16:0] partial_pass_im;
    reg               partial_forward;
    reg               partial_spectrum;
    reg               partial_shift;
    reg signed [16:0] product_pass_re;
    reg signed [16:0] product_pass_im;
    reg               product_forward;
    reg               product_spectrum;
    reg               product_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_pass_re <= 17'sd0;
            partial_pass_im <= 17'sd0;
            partial_forward <= 1'b0;
            partial_spectrum <= 1'b0;
            partial_shift <= 1'b0;
            product_pass_re <= 17'sd0;
            product_pass_im <= 17'sd0;
            product_forward <= 1'b0;
            product_spectrum <= 1'b0;
            product_shift <= 1'b0;
        end else begin
            partial_pass_re <= pass_re;
            partial_pass_im <= pass_im;
            partial_forward <= factor_forward;
            partial_spectrum <= factor_spectrum;
            partial_shift <= factor_shift;
            product_pass_re <= partial_pass_re;
            product_pass_im <= partial_pass_im;
            product_forward <= partial_forward;
            product_spectrum <= partial_spectrum;
            product_shift <= partial_shift;
        end
    end

    // Saturate the product where the arithmetic asks for it
    wire product_outside = outside16(product_re) | outside16(product_im);
    wire [15:0] limited_re = sat16(product_re);
    wire [15:0] limited_im = sat16(product_im);

    reg signed [17:0] first_re;
    reg signed [17:0] first_im;
    reg signed [17:0] second_re;
    reg signed [17:0] second_im;
    reg               choose_forward;
    reg               choose_shift;
    reg               choose_saturated;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_re <= 18'sd0;
            first_im <= 18'sd0;
            second_re <= 18'sd0;
            second_im <= 18'sd0;
            choose_forward <= 1'b0;
            choose_shift <= 1'b0;
            choose_saturated <= 1'b0;
        end else begin
            if (product_forward) begin
                first_re <= {product_pass_re[16], product_pass_re};
                first_im <= {product_pass_im[16], product_pass_im};
                second_re <= {{2{limited_re[15]}}, limited_re};
                second_im <= {{2{limited_im[15]}}, limited_im};
            end else if (product_spectrum) begin
                first_re <= {{2{limited_re[15]}}, limited_re};
                first_im <= {{2{limited_im[15]}}, limited_im};
                second_re <= {product_pass_re[16], product_pass_re};
                second_im <= {product_pass_im[16], product_pass_im};
            end else begin
                first_re <= {product_pass_re[16], product_pass_re};
                first_im <= {product_pass_im[16], product_pass_im};
                second_re <= product_re[17:0];
                second_im <= product_im[17:0];
            end
            choose_forward <= product_forward;
            choose_shift <= product_shift;
            choose_saturated <= (product_forward | product_spectrum) & product_outside;
        end
    end

    // Combine for the inverse, pass the forward results
    wire signed [18:0] total_re = first_re + second_re;
    wire signed [18:0] total_im = first_im + second_im;
    wire signed [18:0] delta_re = first_re - second_re;
    wire signed [18:0] delta_im = first_im - second_im;
    wire signed [18:0] upper_re_final = choose_forward ? first_re : (choose_shift ? (total_re >>> 1) : total_re);
    wire signed [18:0] upper_im_final = choose_forward ? first_im : (choose_shift ? (total_im >>> 1) : total_im);
    wire signed [18:0] lower_re_final = choose_forward ? second_re : (choose_shift ? (delta_re >>> 1) : delta_re);
    wire signed [18:0] lower_im_final = choose_forward ? second_im : (choose_shift ? (delta_im >>> 1) : delta_im);
    wire upper_outside = outside16(upper_re_final) | outside16(upper_im_final);
    wire lower_outside = outside16(lower_re_final) | outside16(lower_im_final);

    reg [31:0] upper_result;
    reg [31:0] lower_result;
    reg [1:0]  saturation_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_result <= 32'd0;
            lower_result <= 32'd0;
            saturation_count <= 2'd0;
        end else begin
            upper_result <= {sat16(upper_im_final), sat16(upper_re_final)};
            lower_result <= {sat16(lower_im_final), sat16(lower_re_final)};
            saturation_count <= {1'b0, choose_saturated} + {1'b0, upper_outside} + {1'b0, lower_outside};
        end
    end

    assign upper_out = upper_result;
    assign lower_out = lower_result;
    assign saturations = saturation_count;

endmodule
