// Peak search lane
module sgr_peak_lane #(
    parameter HEAD = 0
) (
    input  wire        clk,
    input  wire        free_clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        clear,
    input  wire        in_valid,
    input  wire [10:0] in_index,
    input  wire [31:0] in_data,

    input  wire        shift,
    input  wire [43:0] shift_in,
    output wire [43:0] head,
    output wire [175:0] entries,
    output wire        active
);

    reg          sample_valid;
    reg  [10:0]  sample_index;
    reg  [31:0]  sample;
    reg          square_valid;
    reg  [10:0]  square_index;
    reg  [63:0]  square_rows;
    reg          magnitude_valid;
    reg  [43:0]  magnitude_entry;
    reg  [171:0] list_data;
    wire [175:0] list;

    // The sign offsets of the fourteen rows are folded into one constant.
    localparam [31:0] OFFSET = 32'hBBBBBBC0;

    // Square by radix-4 digits
    // x^2 is the sum over k of d_k 4^k (d_k 4^k + 2 L_k), where L_k is the value of the bits below digit k.
    wire [607:0] rows;

    genvar part;
    genvar k;
    generate
        for (part = 0; part < 2; part = part + 1) begin : g_part
            wire [15:0] x = sample[16*part+15:16*part];
            wire [16:0] bits = {x, 1'b0};
            wire [31:0] digit_squares;
            wire [31:0] corrections;

            for (k = 0; k < 8; k = k + 1) begin : g_digit
                wire one = bits[2*k+1] ^ bits[2*k];
                wire two = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
                wire negate = bits[2*k+2];

                assign digit_squares[4*k] = one;
                assign digit_squares[4*k+1] = 1'b0;
                assign digit_squares[4*k+2] = two;
                assign digit_squares[4*k+3] = 1'b0;
                assign corrections[2*k] = (k == 0) ? 1'b0 : negate;
                assign corrections[2*k+1] = 1'b0;

                // Select 2 L_k or 4 L_k, sign bit inverted
                if (k > 0) begin : g_row
                    wire [2*k+1:0] double_low = {x[2*k-1], x[2*k-1:0], 1'b0};
                    wire [2*k+1:0] quadruple_low = {x[2*k-1:0], 2'b00};
                    wire [2*k+1:0] magnitude = one ? double_low : (two ? quadruple_low : {(2*k+2){1'b0}});
                    wire [2*k+1:0] row = magnitude ^ {(2*k+2){negate}};
                    wire [31:0]    placed = {{(30-2*k){1'b0}}, ~row[2*k+1], row[2*k:0]} << (2 * k);

                    assign rows[32*(9*part+k-1) +: 32] = placed;
                end
            end

            assign corrections[31:16] = 16'd0;
            assign rows[32*(9*part+7) +: 32] = digit_squares;
            assign rows[32*(9*part+8) +: 32] = corrections;
        end
    endgenerate

    assign rows[607:576] = OFFSET;

    wire [31:0] row_sum;
    wire [31:0] row_carry;

    sgr_carry_save #(
        .ROWS  (19),
        .WIDTH (32)
    ) u_tree (
        .rows  (rows),
        .sum   (row_sum),
        .carry (row_carry)
    );

    // Register the stream, reduce the squares, then add
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_index <= 11'd0;
            sample <= 32'd0;
            square_valid <= 1'b0;
            square_index <= 11'd0;
            square_rows <= 64'd0;
            magnitude_valid <= 1'b0;
            magnitude_entry <= 44'd0;
        end else begin
            sample_valid <= in_valid;
            sample_index <= in_index;
            sample <= in_data;
            square_valid <= sample_valid;
            square_index <= sample_index;
            square_rows <= {row_carry, row_sum};
            magnitude_valid <= square_valid;
            magnitude_entry <= {1'b1, square_rows[31:0] + square_rows[63:32], square_index};
        end
    end

    // Keep the best four
    // Entries arrive in rising index, so a tie keeps the earlier one. The head lane also ranks the other
    // lanes' entries during the merge, so it compares indices too.
    wire [43:0]  candidate = (HEAD != 0) && shift ? shift_in : magnitude_entry;
    wire [175:0] ranked;

    sgr_peak_rank #(
        .BY_INDEX (HEAD)
    ) u_rank (
        .list      (list),
        .candidate (candidate),
        .next_list (ranked)
    );

    // Clear only the valid bits
    // The list's gate takes the ungated clock, because its enable already implies the unit's and a nested gate
    // would clock the list a gate delay after the registers that feed it.
    wire list_clk;

    sgr_clock_gate u_list_gate (
        .clk         (free_clk),
        .enable      (shift | magnitude_valid),
        .test_enable (scan_en),
        .gated_clk   (list_clk)
    );

    wire [175:0] next_list = (HEAD == 0) && shift ? {shift_in, list[175:44]} : ranked;

    reg [3:0] valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 4'd0;
        end else begin
            if (clear) begin
                valid <= 4'd0;
            end else if (shift | magnitude_valid) begin
                valid <= {next_list[175], next_list[131], next_list[87], next_list[43]};
            end
        end
    end

    integer slot;

    always @(posedge list_clk or negedge rst_n) begin
        if (!rst_n) begin
            list_data <= 172'd0;
        end else begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                list_data[43*slot +: 43] <= next_list[44*slot +: 43];
            end
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            assign list[44*entry+43:44*entry] = {valid[entry], list_data[43*entry+42:43*entry]};
        end
    endgenerate

    assign head = list[43:0];
    assign entries = list;
    assign active = sample_valid | square_valid | magnitude_valid;

endmodule
