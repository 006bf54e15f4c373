// Peak list insertion
module sgr_peak_rank #(
    parameter BY_INDEX = 1
) (
    input  wire [175:0] list,
    input  wire [43:0]  candidate,
    output wire [175:0] next_list
);

    // Entries are {valid, magnitude, index}, best first
    function ahead;
        input [43:0] first;
        input [43:0] second;
        begin
            if (BY_INDEX != 0) begin
                ahead = ({first[43:11], ~first[10:0]} > {second[43:11], ~second[10:0]});
            end else begin
                ahead = (first[43:11] > second[43:11]);
            end
        end
    endfunction

    wire [3:0] beaten;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_slot
            assign beaten[k] = ahead(candidate, list[44*k+43:44*k]);

            // Take the candidate at the first beaten slot, shift the rest down
            if (k == 0) begin : g_head
                assign next_list[43:0] = beaten[0] ? candidate : list[43:0];
            end else begin : g_tail
                assign next_list[44*k+43:44*k] = !beaten[k] ? list[44*k+43:44*k]
                                               : (beaten[k-1] ? list[44*k-1:44*(k-1)] : candidate);
            end
        end
    endgenerate

endmodule
