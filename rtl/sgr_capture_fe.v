// Front-end sample packer
module sgr_capture_fe (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [1:0]  fe_i,
    input  wire [1:0]  fe_q,

    output reg  [63:0] word,
    output reg         word_toggle
);

    reg  [59:0] partial;
    reg  [3:0]  count;
    wire [3:0]  sample;
    wire        last;
    wire        word_clk;

    assign sample = {fe_i, fe_q};
    assign last = (count == 4'd15);

    // Shift samples and count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial <= 60'd0;
            count <= 4'd0;
            word_toggle <= 1'b0;
        end else begin
            partial <= {sample, partial[59:4]};
            count <= count + 4'd1;
            if (last) begin
                word_toggle <= ~word_toggle;
            end
        end
    end

    // Hold each word for sixteen cycles
    sgr_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (last),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    // Change the word and the toggle on the same edge, so that the last word needs no further fe_clk edge.
    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= 64'd0;
        end else begin
            word <= {sample, partial};
        end
    end

endmodule
