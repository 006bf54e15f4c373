// Carry-save adder tree
module sgr_carry_save #(
    parameter ROWS = 15,
    parameter WIDTH = 30
) (
    input  wire [ROWS*WIDTH-1:0] rows,
    output wire [WIDTH-1:0]      sum,
    output wire [WIDTH-1:0]      carry
);

    // Rows left after a level of three-to-two compressors
    function integer after;
        input integer count;
        begin
            after = 2 * (count / 3) + (count % 3);
        end
    endfunction

    function integer rows_at;
        input integer total;
        input integer level;
        integer i;
        begin
            rows_at = total;
            for (i = 0; i < level; i = i + 1) begin
                rows_at = after(rows_at);
            end
        end
    endfunction

    function integer levels_for;
        input integer total;
        integer count;
        begin
            levels_for = 0;
            count = total;
            while (count > 2) begin
                count = after(count);
                levels_for = levels_for + 1;
            end
        end
    endfunction

    localparam LEVELS = levels_for(ROWS);

    genvar l;
    genvar j;
    generate
        for (l = 0; l < LEVELS; l = l + 1) begin : g_level
            localparam COUNT = rows_at(ROWS, l);
            localparam GROUPS = COUNT / 3;
            localparam NEXT = after(COUNT);

            wire [COUNT*WIDTH-1:0] source;
            wire [NEXT*WIDTH-1:0]  result;

            if (l == 0) begin : g_first
                assign source = rows;
            end else begin : g_next
                assign source = g_level[l-1].result;
            end

            // Compress each group of three rows
            for (j = 0; j < GROUPS; j = j + 1) begin : g_group
                wire [WIDTH-1:0] a = source[(3*j)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = source[(3*j+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = source[(3*j+2)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

                assign result[(2*j)*WIDTH +: WIDTH] = a ^ b ^ c;
                assign result[(2*j+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            // Pass leftover rows on
            if (COUNT > 3 * GROUPS) begin : g_pass
                assign result[NEXT*WIDTH-1:2*GROUPS*WIDTH] = source[COUNT*WIDTH-1:3*GROUPS*WIDTH];
            end
        end
    endgenerate

    assign sum = g_level[LEVELS-1].result[WIDTH-1:0];
    assign carry = g_level[LEVELS-1].result[2*WIDTH-1:WIDTH];

endmodule
