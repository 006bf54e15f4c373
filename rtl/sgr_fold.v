// Period fold
module sgr_fold (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         start,
    input  wire [31:0]  freq,
    output wire         done,

    output wire         store_rd_en,
    output wire [10:0]  store_rd_addr,
    input  wire [63:0]  store_rd_data,

    output wire         period_rd_en,
    output wire [8:0]   period_rd_addr,
    input  wire [127:0] period_rd_data,
    output wire         period_wr_en,
    output wire [8:0]   period_wr_addr,
    output wire [127:0] period_wr_data
);

    localparam [12:0] LAST_GROUP = 13'd8191;

    // Carrier table, first quadrant and its mirror
    function signed [3:0] quarter_cos;
        input [4:0] r;
        begin
            case (r)
                5'd0: quarter_cos = 4'sd7;
                5'd1: quarter_cos = 4'sd7;
                5'd2: quarter_cos = 4'sd7;
                5'd3: quarter_cos = 4'sd7;
                5'd4: quarter_cos = 4'sd6;
                5'd5: quarter_cos = 4'sd6;
                5'd6: quarter_cos = 4'sd6;
                5'd7: quarter_cos = 4'sd5;
                5'd8: quarter_cos = 4'sd5;
                5'd9: quarter_cos = 4'sd4;
                5'd10: quarter_cos = 4'sd4;
                5'd11: quarter_cos = 4'sd3;
                5'd12: quarter_cos = 4'sd3;
                5'd13: quarter_cos = 4'sd2;
                5'd14: quarter_cos = 4'sd1;
                5'd15: quarter_cos = 4'sd1;
                default: quarter_cos = 4'sd0;
            endcase
        end
    endfunction

    function signed [3:0] carrier_cos;
        input [5:0] j;
        reg   [4:0] r;
        reg   [4:0] mirror;
        begin
            r = {1'b0, j[3:0]};
            mirror = 5'd16 - r;
            case (j[5:4])
                2'd0: carrier_cos = quarter_cos(r);
                2'd1: carrier_cos = -quarter_cos(mirror);
                2'd2: carrier_cos = -quarter_cos(r);
                default: carrier_cos = quarter_cos(mirror);
            endcase
        end
    endfunction

    // Samples are coded sign and magnitude
    function signed [2:0] sample_value;
        input [1:0] code;
        begin
            case (code)
                2'd0: sample_value = 3'sd1;
                2'd1: sample_value = 3'sd3;
                2'd2: sample_value = -3'sd1;
                default: sample_value = -3'sd3;
            endcase
        end
    endfunction

    // Bank of the first entry of an aligned group
    function [1:0] group_bank;
        input [8:0] row;
        begin
            group_bank = (row[0] ? 2'd3 : 2'd0) ^ (row[1] ? 2'd1 : 2'd0) ^ (row[2] ? 2'd2 : 2'd0)
                       ^ (row[3] ? 2'd3 : 2'd0) ^ (row[4] ? 2'd1 : 2'd0) ^ (row[5] ? 2'd2 : 2'd0)
                       ^ (row[6] ? 2'd3 : 2'd0) ^ (row[7] ? 2'd1 : 2'd0) ^ (row[8] ? 2'd2 : 2'd0);
        end
    endfunction

    wire        fold_clk;
    reg         busy;

    reg  [31:0] freq_three;
    reg         issue_valid;
    reg  [12:0] issue_group;
    reg         store_read;
    reg  [10:0] store_word;
    reg  [31:0] phase;

    reg         nco_valid;
    reg  [12:0] nco_group;
    reg         select_valid;
    reg  [12:0] select_group;
    reg  [23:0] table_index;
    reg         rotate_valid;
    reg  [12:0] rotate_group;
    reg  [11:0] sample_i;
    reg  [11:0] sample_q;
    reg  [15:0] cos_value;
    reg  [15:0] sin_value;
    reg         permute_valid;
    reg  [12:0] permute_group;
    reg  [27:0] rotated_i;
    reg  [27:0] rotated_q;
    reg         add_valid;
    reg  [12:0] add_group;
    reg  [27:0] lane_i;
    reg  [27:0] lane_q;
    reg         write_valid;
    reg  [12:0] write_group;
    reg  [127:0] sum;
    reg         done_pulse;

    wire [31:0] lane_phase1;
    wire [31:0] lane_phase2;
    wire [31:0] lane_phase3;
    wire [1:0]  permute_bank;
    reg         add_first;

    sgr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (scan_en),
        .gated_clk   (fold_clk)
    );

    // Issue groups and store reads
    always @(posedge fold_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            freq_three <= 32'd0;
            issue_valid <= 1'b0;
            issue_group <= 13'd0;
            store_read <= 1'b0;
            store_word <= 11'd0;
            phase <= 32'd0;
        end else begin
            if (start && !busy) begin
                busy <= 1'b1;
                freq_three <= freq + {freq[30:0], 1'b0};
                issue_valid <= 1'b1;
                issue_group <= 13'd0;
                store_read <= 1'b1;
                store_word <= 11'd0;
                phase <= 32'd0;
            end else begin
                if (done_pulse) begin
                    busy <= 1'b0;
                end
                if (issue_valid) begin
                    issue_group <= issue_group + 13'd1;
                    if (issue_group == LAST_GROUP) begin
                        issue_valid <= 1'b0;
                    end
                    if (issue_group != 13'd0) begin
                        phase <= phase + {freq[29:0], 2'b00};
                    end
                end
                store_read <= issue_valid && (issue_group[1:0] == 2'd3) && (issue_group != LAST_GROUP);
                store_word <= issue_group[12:2] + 11'd1;
            end
        end
    end

    assign store_rd_en = store_read;
    assign store_rd_addr = store_word;

    // Form the four lane phases
    assign lane_phase1 = phase + freq;
    assign lane_phase2 = phase + {freq[30:0], 1'b0};
    assign lane_phase3 = phase + freq_three;

    always @(posedge fold_clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_valid <= 1'b0;
            nco_group <= 13'd0;
            select_valid <= 1'b0;
            select_group <= 13'd0;
            table_index <= 24'd0;
        end else begin
            nco_valid <= issue_valid;
            nco_group <= issue_group;
            select_valid <= nco_valid;
            select_group <= nco_group;
            table_index <= {lane_phase3[31:26], lane_phase2[31:26], lane_phase1[31:26], phase[31:26]};
        end
    end

    // Pick samples and look up the carrier
    wire [11:0] next_sample_i;
    wire [11:0] next_sample_q;
    wire [15:0] next_cos;
    wire [15:0] next_sin;
    wire [27:0] next_rotated_i;
    wire [27:0] next_rotated_q;
    wire [27:0] next_lane_i;
    wire [27:0] next_lane_q;
    wire [127:0] next_sum;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [3:0]        nibble;
            wire [5:0]        index;
            wire signed [2:0] value_i;
            wire signed [2:0] value_q;
            wire signed [3:0] value_cos;
            wire signed [3:0] value_sin;
            wire [1:0]        source;
            wire [15:0]       old_i;
            wire [15:0]       old_q;

            assign nibble = store_rd_data[16*select_group[1:0] + 4*lane +: 4];
            assign index = table_index[6*lane +: 6];
            assign next_sample_i[3*lane +: 3] = sample_value(nibble[3:2]);
            assign next_sample_q[3*lane +: 3] = sample_value(nibble[1:0]);
            assign next_cos[4*lane +: 4] = carrier_cos(index);
            assign next_sin[4*lane +: 4] = carrier_cos(index - 6'd16);

            // Rotate by the conjugate carrier
            assign value_i = sample_i[3*lane +: 3];
            assign value_q = sample_q[3*lane +: 3];
            assign value_cos = cos_value[4*lane +: 4];
            assign value_sin = sin_value[4*lane +: 4];
            assign next_rotated_i[7*lane +: 7] = value_i * value_cos + value_q * value_sin;
            assign next_rotated_q[7*lane +: 7] = value_q * value_cos - value_i * value_sin;

            // Move samples to their bank lanes
            assign source = lane[1:0] ^ permute_bank;
            assign next_lane_i[7*lane +: 7] = rotated_i[7*source +: 7];
            assign next_lane_q[7*lane +: 7] = rotated_q[7*source +: 7];

            // Accumulate, the first period without the old value
            assign old_i = add_first ? 16'd0 : period_rd_data[32*lane +: 16];
            assign old_q = add_first ? 16'd0 : period_rd_data[32*lane + 16 +: 16];
            assign next_sum[32*lane +: 16] = old_i + {{9{lane_i[7*lane + 6]}}, lane_i[7*lane +: 7]};
            assign next_sum[32*lane + 16 +: 16] = old_q + {{9{lane_q[7*lane + 6]}}, lane_q[7*lane +: 7]};
        end
    endgenerate

    assign permute_bank = group_bank(permute_group[8:0]);

    // Register the lane stages
    always @(posedge fold_clk or negedge rst_n) begin
        if (!rst_n) begin
            rotate_valid <= 1'b0;
            rotate_group <= 13'd0;
            sample_i <= 12'd0;
            sample_q <= 12'd0;
            cos_value <= 16'd0;
            sin_value <= 16'd0;
            permute_valid <= 1'b0;
            permute_group <= 13'd0;
            rotated_i <= 28'd0;
            rotated_q <= 28'd0;
            add_valid <= 1'b0;
            add_group <= 13'd0;
            add_first <= 1'b0;
            lane_i <= 28'd0;
            lane_q <= 28'd0;
            write_valid <= 1'b0;
            write_group <= 13'd0;
            sum <= 128'd0;
            done_pulse <= 1'b0;
        end else begin
            rotate_valid <= select_valid;
            rotate_group <= select_group;
            sample_i <= next_sample_i;
            sample_q <= next_sample_q;
            cos_value <= next_cos;
            sin_value <= next_sin;
            permute_valid <= rotate_valid;
            permute_group <= rotate_group;
            rotated_i <= next_rotated_i;
            rotated_q <= next_rotated_q;
            add_valid <= permute_valid;
            add_group <= permute_group;
            add_first <= (permute_group[12:9] == 4'd0);
            lane_i <= next_lane_i;
            lane_q <= next_lane_q;
            write_valid <= add_valid;
            write_group <= add_group;
            sum <= next_sum;
            done_pulse <= write_valid && (write_group == LAST_GROUP);
        end
    end

    // Read the period buffer for every period but the first
    assign period_rd_en = rotate_valid && (rotate_group[12:9] != 4'd0);
    assign period_rd_addr = rotate_group[8:0];

    assign period_wr_en = write_valid;
    assign period_wr_addr = write_group[8:0];
    assign period_wr_data = sum;
    assign done = done_pulse;

endmodule
