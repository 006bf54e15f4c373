// Peak search
module sgr_peak (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         clear,
    input  wire         in_valid,
    input  wire [43:0]  in_index,
    input  wire [127:0] in_data,

    input  wire         merge_start,
    output wire         merge_done,
    output wire [43:0]  peak_phase,
    output wire [127:0] peak_mag
);

    wire         peak_clk;
    wire         result_clk;
    wire [3:0]   lane_active;
    wire [175:0] lane_head;
    wire [175:0] final_list;

    reg          pending;
    reg          merging;
    reg  [3:0]   merge_count;
    reg          copy;
    reg          done_pulse;
    reg  [171:0] best;

    sgr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clear | in_valid | (|lane_active) | merge_start | pending | merging | copy | done_pulse),
        .test_enable (scan_en),
        .gated_clk   (peak_clk)
    );

    // Chain the lanes
    // During the merge lanes 1 to 3 shift their entries into lane 0, which ranks them.
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane
            wire [43:0]  shift_in;
            wire [175:0] entries;

            if (k == 3) begin : g_last
                assign shift_in = 44'd0;
            end else begin : g_inner
                assign shift_in = lane_head[44*(k+1)+43:44*(k+1)];
            end

            sgr_peak_lane #(
                .HEAD (k == 0)
            ) u_lane (
                .clk      (peak_clk),
                .free_clk (clk),
                .rst_n    (rst_n),
                .scan_en  (scan_en),
                .clear    (clear),
                .in_valid (in_valid),
                .in_index (in_index[11*k+10:11*k]),
                .in_data  (in_data[32*k+31:32*k]),
                .shift    (merging),
                .shift_in (shift_in),
                .head     (lane_head[44*k+43:44*k]),
                .entries  (entries),
                .active   (lane_active[k])
            );

            if (k == 0) begin : g_result
                assign final_list = entries;
            end
        end
    endgenerate

    // Merge once the lanes settle, then copy lane 0 out
    wire begin_merge = (merge_start | pending) & ~in_valid & ~(|lane_active) & ~merging & ~copy;

    always @(posedge peak_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            merging <= 1'b0;
            merge_count <= 4'd0;
            copy <= 1'b0;
            done_pulse <= 1'b0;
        end else begin
            copy <= 1'b0;
            done_pulse <= copy;
            if (begin_merge) begin
                pending <= 1'b0;
                merging <= 1'b1;
                merge_count <= 4'd0;
            end else if (merge_start) begin
                pending <= 1'b1;
            end
            if (merging) begin
                merge_count <= merge_count + 4'd1;
                if (merge_count == 4'd11) begin
                    merging <= 1'b0;
                    copy <= 1'b1;
                end
            end
        end
    end

    // Hold the result until the next merge ends
    sgr_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (copy),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_output
            always @(posedge result_clk or negedge rst_n) begin
                if (!rst_n) begin
                    best[43*p+42:43*p] <= 43'd0;
                end else begin
                    best[43*p+42:43*p] <= final_list[44*p+42:44*p];
                end
            end

            assign peak_phase[11*p+10:11*p] = best[43*p+10:43*p];
            assign peak_mag[32*p+31:32*p] = best[43*p+42:43*p+11];
        end
    endgenerate

    assign merge_done = done_pulse;

endmodule
