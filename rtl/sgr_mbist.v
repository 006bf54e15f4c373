// Memory BIST controller
module sgr_mbist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         start,
    output wire         done,
    output reg  [9:0]   fail,
    output reg          ended,

    output reg          bist_en,
    output reg          sample_men,
    output reg          code_men,
    output reg          period_a_men,
    output reg          period_b_men,
    output reg          bist_wen,
    output reg          bist_ren,
    output reg  [8:0]   bist_addr,
    output reg          bist_data,

    input  wire [255:0] sample_dout,
    input  wire [127:0] code_dout,
    input  wire [127:0] period_a_dout,
    input  wire [127:0] period_b_dout
);

    // Name the controller phases
    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] ENTER  = 3'd1;
    localparam [2:0] RUN    = 3'd2;
    localparam [2:0] LEAVE  = 3'd3;
    localparam [2:0] DRAIN  = 3'd4;
    localparam [2:0] EXIT   = 3'd5;
    localparam [2:0] FINISH = 3'd6;

    reg  [2:0] phase;
    reg        pass;
    reg  [2:0] element;
    reg        second;
    reg  [8:0] counter;
    reg  [1:0] read_pipe;
    reg  [1:0] expect_pipe;
    reg  [1:0] pass_pipe;
    wire       unit_clk;
    wire       issue;
    wire       two_operations;
    wire       descending;
    wire       read_value;
    wire       op_read;
    wire       op_data;
    wire       last_address;
    wire       last_operation;
    wire       compare;
    wire       expected;
    wire [9:0] mismatch;

    genvar index;

    // Gate the controller while idle
    sgr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (start | (phase != IDLE)),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // Decode the March C- element
    // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
    assign issue = (phase == ENTER) | (phase == RUN);
    assign two_operations = (element != 3'd0) & (element != 3'd5);
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign read_value = (element == 3'd2) | (element == 3'd4);
    assign op_read = (element == 3'd5) | (two_operations & ~second);
    assign op_data = (element == 3'd0) | (element == 3'd5) ? 1'b0 : (second ? ~read_value : read_value);
    assign last_address = (counter == 9'd511);
    assign last_operation = last_address & (~two_operations | second) & (element == 3'd5) & pass;

    // Walk the elements, the addresses and the two passes
    // Pass 0 tests the single-port macros and port A of the banks, pass 1 port B, since the banks share one BIST address.
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            pass <= 1'b0;
            element <= 3'd0;
            second <= 1'b0;
            counter <= 9'd0;
        end else begin
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= ENTER;
                        pass <= 1'b0;
                        element <= 3'd0;
                        second <= 1'b0;
                        counter <= 9'd0;
                    end
                end
                ENTER, RUN: begin
                    phase <= last_operation ? LEAVE : RUN;
                    if (two_operations & ~second) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        counter <= counter + 9'd1;
                        if (last_address) begin
                            if (element == 3'd5) begin
                                element <= 3'd0;
                                pass <= 1'b1;
                            end else begin
                                element <= element + 3'd1;
                            end
                        end
                    end
                end
                LEAVE: begin
                    phase <= DRAIN;
                end
                DRAIN: begin
                    phase <= EXIT;
                end
                EXIT: begin
                    phase <= FINISH;
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    assign done = (phase == FINISH);

    // Drive the macro pins
    // BIST_EN rises one cycle before the first enable and falls one cycle after the last, as the macro requires.
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en <= 1'b0;
            sample_men <= 1'b0;
            code_men <= 1'b0;
            period_a_men <= 1'b0;
            period_b_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_addr <= 9'd0;
            bist_data <= 1'b0;
        end else begin
            bist_en <= (phase == IDLE) ? start : (phase != DRAIN) & (phase != EXIT) & (phase != FINISH);
            sample_men <= issue & ~pass;
            code_men <= issue & ~pass;
            period_a_men <= issue & ~pass;
            period_b_men <= issue & pass;
            bist_wen <= issue & ~op_read;
            bist_ren <= issue & op_read;
            bist_addr <= descending ? ~counter : counter;
            bist_data <= op_data;
        end
    end

    // Follow reads to their data
    // Read data is registered inside the stores, so it is compared two cycles after the read.
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe <= 2'b00;
            expect_pipe <= 2'b00;
            pass_pipe <= 2'b00;
        end else begin
            read_pipe <= {read_pipe[0], bist_ren};
            expect_pipe <= {expect_pipe[0], bist_data};
            pass_pipe <= {pass_pipe[0], period_b_men};
        end
    end

    assign compare = read_pipe[1];
    assign expected = expect_pipe[1];

    // Compare each macro against the background
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_sample
            assign mismatch[index] = expected ? ~&sample_dout[64 * index +: 64] : |sample_dout[64 * index +: 64];
        end
        for (index = 0; index < 4; index = index + 1) begin : g_period
            assign mismatch[4 + index] = pass_pipe[1]
                ? (expected ? ~&period_b_dout[32 * index +: 32] : |period_b_dout[32 * index +: 32])
                : (expected ? ~&period_a_dout[32 * index +: 32] : |period_a_dout[32 * index +: 32]);
        end
        for (index = 0; index < 2; index = index + 1) begin : g_code
            assign mismatch[8 + index] = expected ? ~&code_dout[64 * index +: 64] : |code_dout[64 * index +: 64];
        end
    endgenerate

    // Record failures per macro
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 10'd0;
            ended <= 1'b0;
        end else if ((phase == IDLE) & start) begin
            fail <= 10'd0;
            ended <= 1'b0;
        end else begin
            if (compare) begin
                fail <= fail | (mismatch & {{2{~pass_pipe[1]}}, 4'b1111, {4{~pass_pipe[1]}}});
            end
            if (phase == FINISH) begin
                ended <= 1'b1;
            end
        end
    end

endmodule
