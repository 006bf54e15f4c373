// Correlation transform engine
module sgr_fft #(
    parameter BUTTERFLIES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         start,
    input  wire [21:0]  scale,
    input  wire         buffer,
    output wire         done,
    output wire [15:0]  sat_count,

    output wire [3:0]   period_rd_en,
    output wire [35:0]  period_rd_addr,
    input  wire [127:0] period_rd_data,
    output wire [3:0]   period_wr_en,
    output wire [35:0]  period_wr_addr,
    output wire [127:0] period_wr_data,

    output wire         code_rd_en,
    output wire         code_rd_buffer,
    output wire [8:0]   code_rd_addr,
    input  wire [63:0]  code_rd_data,

    output wire         result_valid,
    output wire [43:0]  result_index,
    output wire [127:0] result_data
);

    // Stop elaboration for a butterfly count that is not built; only two per cycle exist
    generate
        if (BUTTERFLIES != 2) begin : g_unsupported
            sgr_fft_supports_two_butterflies_only u_check ();
        end
    endgenerate

    localparam [4:0] LAST_STAGE = 5'd21;
    localparam [9:0] LAST_COUNT = 10'd520;
    localparam       DEPTH = 10;

    // Pair distance of a stage
    function [3:0] distance;
        input [4:0] stage;
        begin
            if (stage < 5'd11) begin
                distance = 4'd10 - stage[3:0];
            end else begin
                distance = stage[3:0] - 4'd11;
            end
        end
    endfunction

    // Bank vector v[i] = (i mod 3) + 1
    function [1:0] bank_vector;
        input [3:0] bit_index;
        begin
            case (bit_index)
                4'd0: bank_vector = 2'd1;
                4'd1: bank_vector = 2'd2;
                4'd2: bank_vector = 2'd3;
                4'd3: bank_vector = 2'd1;
                4'd4: bank_vector = 2'd2;
                4'd5: bank_vector = 2'd3;
                4'd6: bank_vector = 2'd1;
                4'd7: bank_vector = 2'd2;
                4'd8: bank_vector = 2'd3;
                4'd9: bank_vector = 2'd1;
                default: bank_vector = 2'd2;
            endcase
        end
    endfunction

    function [1:0] bank_of;
        input [10:0] address;
        integer i;
        begin
            bank_of = 2'd0;
            for (i = 0; i < 11; i = i + 1) begin
                if (address[i]) begin
                    bank_of = bank_of ^ bank_vector(i[3:0]);
                end
            end
        end
    endfunction

    // Second butterfly's bit, the next one up
    function [3:0] partner;
        input [3:0] s;
        begin
            partner = (s == 4'd10) ? 4'd0 : s + 4'd1;
        end
    endfunction

    // Spread the group counter around bits s and t
    function [10:0] base_address;
        input [3:0] s;
        input [8:0] group;
        reg   [8:0] low_mask;
        begin
            if (s == 4'd10) begin
                base_address = {1'b0, group, 1'b0};
            end else begin
                low_mask = ~(9'h1FF << s);
                base_address = {(group & ~low_mask), 2'b00} | {2'b00, group & low_mask};
            end
        end
    endfunction

    // Entry of operand q: 0 and 1 for the first butterfly, 2 and 3 for the second
    function [10:0] operand_address;
        input [4:0] stage;
        input [8:0] group;
        input [1:0] q;
        reg   [3:0] s;
        begin
            s = distance(stage);
            operand_address = base_address(s, group) | ({10'd0, q[0]} << s) | ({10'd0, q[1]} << partner(s));
        end
    endfunction

    // Operand that bank m serves
    function [1:0] operand_of_bank;
        input [4:0] stage;
        input [8:0] group;
        input [1:0] bank;
        reg   [3:0] s;
        reg   [1:0] offset;
        begin
            s = distance(stage);
            offset = bank ^ bank_of(base_address(s, group));
            if (offset == 2'd0) begin
                operand_of_bank = 2'd0;
            end else if (offset == bank_vector(s)) begin
                operand_of_bank = 2'd1;
            end else if (offset == bank_vector(partner(s))) begin
                operand_of_bank = 2'd2;
            end else begin
                operand_of_bank = 2'd3;
            end
        end
    endfunction

    wire        fft_clk;
    reg         busy;
    reg         issuing;
    reg  [4:0]  stage;
    reg  [9:0]  count;
    reg         spectrum_buffer;
    reg  [15:0] saturation_total;
    reg         done_pulse;

    reg  [DEPTH:1]     pipe_valid;
    reg  [5*DEPTH-1:0] pipe_stage;
    reg  [9*DEPTH-1:0] pipe_group;

    sgr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (scan_en),
        .gated_clk   (fft_clk)
    );

    // Step through stages and groups
    always @(posedge fft_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            issuing <= 1'b0;
            stage <= 5'd0;
            count <= 10'd0;
            spectrum_buffer <= 1'b0;
        end else begin
            if (start && !busy) begin
                busy <= 1'b1;
                issuing <= 1'b1;
                stage <= 5'd0;
                count <= 10'd0;
                spectrum_buffer <= buffer;
            end else begin
                if (done_pulse) begin
                    busy <= 1'b0;
                end
                if (issuing) begin
                    if (count == LAST_COUNT) begin
                        count <= 10'd0;
                        stage <= stage + 5'd1;
                    end else begin
                        count <= count + 10'd1;
                    end
                    if ((stage == LAST_STAGE) && (count == 10'd511)) begin
                        issuing <= 1'b0;
                    end
                end
            end
        end
    end

    // Carry stage and group down the pipeline
    wire issue_valid = issuing & ~count[9];
    wire [5*(DEPTH+1)-1:0] stage_at = {pipe_stage, stage};
    wire [9*(DEPTH+1)-1:0] group_at = {pipe_group, count[8:0]};
    wire [DEPTH:0] valid_at = {pipe_valid, issue_valid};

    always @(posedge fft_clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= {DEPTH{1'b0}};
            pipe_stage <= {5*DEPTH{1'b0}};
            pipe_group <= {9*DEPTH{1'b0}};
        end else begin
            pipe_valid <= valid_at[DEPTH-1:0];
            pipe_stage <= stage_at[5*DEPTH-1:0];
            pipe_group <= group_at[9*DEPTH-1:0];
        end
    end

    // Issue reads, one row per bank
    reg [3:0]  read_enable;
    reg [35:0] read_row;
    reg        code_read;

    wire [4:0] issue_stage = stage;
    wire [8:0] issue_group = count[8:0];
    wire [35:0] next_read_row;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_read_row
            wire [10:0] address = operand_address(issue_stage, issue_group, operand_of_bank(issue_stage, issue_group, m[1:0]));

            assign next_read_row[9*m+8:9*m] = address[10:2];
        end
    endgenerate

    always @(posedge fft_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 4'd0;
            read_row <= 36'd0;
            code_read <= 1'b0;
        end else begin
            read_enable <= {4{issue_valid}};
            read_row <= next_read_row;
            code_read <= issue_valid & ((issue_stage == 5'd10) | (issue_stage == 5'd11));
        end
    end

    assign period_rd_en = read_enable;
    assign period_rd_addr = read_row;
    assign code_rd_en = code_read;
    assign code_rd_buffer = spectrum_buffer;
    assign code_rd_addr = group_at[17:9];

    // Twiddle exponent, odd only in the stages of distance 10
    reg [9:0] exponent;

    wire [3:0] issue_distance = distance(issue_stage);
    wire [9:0] masked_group = {1'b0, issue_group & ~(9'h1FF << issue_distance)};

    always @(posedge fft_clk or negedge rst_n) begin
        if (!rst_n) begin
            exponent <= 10'd0;
        end else begin
            if (issue_distance == 4'd10) begin
                exponent <= {issue_group, 1'b0};
            end else begin
                exponent <= masked_group << (4'd10 - issue_distance);
            end
        end
    end

    // Fold exponents into the first octant
    wire [8:0] even_angle = exponent[8:0];
    wire [8:0] odd_angle = {exponent[8:1], 1'b1};
    wire       even_mirror = even_angle > 9'd256;
    wire       odd_mirror = odd_angle > 9'd256;
    wire [8:0] even_octant = even_mirror ? (9'd0 - even_angle) : even_angle;
    wire [8:0] odd_octant = odd_mirror ? (9'd0 - odd_angle) : odd_angle;

    reg  [7:0] even_index;
    reg  [7:0] odd_index;
    reg  [1:0] even_flags;
    reg  [1:0] odd_flags;

    always @(posedge fft_clk or negedge rst_n) begin
        if (!rst_n) begin
            even_index <= 8'd0;
            odd_index <= 8'd0;
            even_flags <= 2'd0;
            odd_flags <= 2'd0;
        end else begin
            even_index <= even_octant[8:1];
            odd_index <= odd_octant[8:1];
            even_flags <= {exponent[9], even_mirror};
            odd_flags <= {exponent[9], odd_mirror};
        end
    end

    // Look up both tables
    wire [10:0] even_cos;
    wire [10:0] even_sin;
    wire [10:0] odd_cos;
    wire [10:0] odd_sin;

    sgr_twiddle_rom #(
        .PARITY (0)
    ) u_even_rom (
        .index         (even_index),
        .cos_magnitude (even_cos),
        .sin_magnitude (even_sin)
    );

    sgr_twiddle_rom #(
        .PARITY (1)
    ) u_odd_rom (
        .index         (odd_index),
        .cos_magnitude (odd_cos),
        .sin_magnitude (odd_sin)
    );

    reg [21:0] even_entry;
    reg [21:0] odd_entry;
    reg [1:0]  even_entry_flags;
    reg [1:0]  odd_entry_flags;

    always @(posedge fft_clk or negedge rst_n) begin
        if (!rst_n) begin
            even_entry <= 22'd0;
            odd_entry <= 22'd0;
            even_entry_flags <= 2'd0;
            odd_entry_flags <= 2'd0;
        end else begin
            even_entry <= {even_cos, even_sin};
            odd_entry <= {odd_cos, odd_sin};
            even_entry_flags <= even_flags;
            odd_entry_flags <= odd_flags;
        end
    end

    // Unfold to the half circle, sine stays positive
    function [23:0] unfold;
        input [21:0] entry;
        input [1:0]  flags;
        reg   [10:0] cos_part;
        reg   [10:0] sin_part;
        begin
            cos_part = flags[0] ? entry[10:0] : entry[21:11];
            sin_part = flags[0] ? entry[21:11] : entry[10:0];
            if (flags[1]) begin
                unfold = {1'b0, cos_part, 12'd0 - {1'b0, sin_part}};
            end else begin
                unfold = {1'b0, sin_part, 1'b0, cos_part};
            end
        end
    endfunction

    reg [23:0] even_twiddle;
    reg [23:0] odd_twiddle;

    // Find each operand's bank a cycle before its data arrives
    wire [4:0] select_stage = stage_at[5*2+4:5*2];
    wire [8:0] select_group = group_at[9*2+8:9*2];
    wire [7:0] next_gather_select;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_gather_select
            wire [10:0] address = operand_address(select_stage, select_group, m[1:0]);

            assign next_gather_select[2*m+1:2*m] = bank_of(address);
        end
    endgenerate

    reg [7:0] gather_select;

    always @(posedge fft_clk or negedge rst_n) begin
        if (!rst_n) begin
            gather_select <= 8'd0;
        end else begin
            gather_select <= next_gather_select;
        end
    end

    // Gather operands and spectrum values
    wire [4:0]   gather_stage = stage_at[5*3+4:5*3];
    wire [127:0] next_operands;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_gather
            assign next_operands[32*m+31:32*m] = period_rd_data[32*gather_select[2*m+1:2*m] +: 32];
        end
    endgenerate

    reg [127:0] operands;
    reg [31:0]  code_values;

    always @(posedge fft_clk or negedge rst_n) begin
        if (!rst_n) begin
            even_twiddle <= 24'd0;
            odd_twiddle <= 24'd0;
            operands <= 128'd0;
            code_values <= 32'd0;
        end else begin
            even_twiddle <= unfold(even_entry, even_entry_flags);
            odd_twiddle <= unfold(odd_entry, odd_entry_flags);
            operands <= next_operands;
            if (gather_stage == 5'd10) begin
                code_values <= {code_rd_data[63:48], code_rd_data[31:16]};
            end else begin
                code_values <= {code_rd_data[47:32], code_rd_data[15:0]};
            end
        end
    end

    // Butterflies
    wire [4:0]   butterfly_stage = stage_at[5*4+4:5*4];
    wire         butterfly_forward = butterfly_stage < 5'd11;
    wire         butterfly_spectrum = (butterfly_stage == 5'd10) | (butterfly_stage == 5'd11);
    wire         butterfly_shift = scale[butterfly_stage];
    wire         butterfly_odd = distance(butterfly_stage) == 4'd10;
    wire [127:0] results;
    wire [3:0]   saturations;

    sgr_butterfly u_butterfly0 (
        .clk         (fft_clk),
        .rst_n       (rst_n),
        .forward     (butterfly_forward),
        .spectrum    (butterfly_spectrum),
        .shift       (butterfly_shift),
        .upper       (operands[31:0]),
        .lower       (operands[63:32]),
        .twiddle     (even_twiddle),
        .code        (code_values[15:0]),
        .upper_out   (results[31:0]),
        .lower_out   (results[63:32]),
        .saturations (saturations[1:0])
    );

    sgr_butterfly u_butterfly1 (
        .clk         (fft_clk),
        .rst_n       (rst_n),
        .forward     (butterfly_forward),
        .spectrum    (butterfly_spectrum),
        .shift       (butterfly_shift),
        .upper       (operands[95:64]),
        .lower       (operands[127:96]),
        .twiddle     (butterfly_odd ? odd_twiddle : even_twiddle),
        .code        (code_values[31:16]),
        .upper_out   (results[95:64]),
        .lower_out   (results[127:96]),
        .saturations (saturations[3:2])
    );

    // Count saturations
    wire [2:0]  events = {1'b0, saturations[1:0]} + {1'b0, saturations[3:2]};

    always @(posedge fft_clk or negedge rst_n) begin
        if (!rst_n) begin
            saturation_total <= 16'd0;
        end else begin
            if (start && !busy) begin
                saturation_total <= 16'd0;
            end else if (pipe_valid[9]) begin
                // At most 46,080 events fit in one run, so the count never reaches its 65,535 limit
                saturation_total <= saturation_total + {13'd0, events};
            end
        end
    end

    assign sat_count = saturation_total;

    // Find each bank's operand a cycle before the results arrive
    wire [4:0] route_stage = stage_at[5*8+4:5*8];
    wire [8:0] route_group = group_at[9*8+8:9*8];
    wire [7:0] next_scatter_select;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_scatter_select
            assign next_scatter_select[2*m+1:2*m] = operand_of_bank(route_stage, route_group, m[1:0]);
        end
    endgenerate

    reg [7:0] scatter_select;

    always @(posedge fft_clk or negedge rst_n) begin
        if (!rst_n) begin
            scatter_select <= 8'd0;
        end else begin
            scatter_select <= next_scatter_select;
        end
    end

    // Scatter results to their banks
    wire [4:0]   scatter_stage = stage_at[5*9+4:5*9];
    wire [8:0]   scatter_group = group_at[9*9+8:9*9];
    wire [127:0] next_write_data;
    wire [35:0]  next_write_row;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_scatter
            wire [1:0]  operand = scatter_select[2*m+1:2*m];
            wire [10:0] address = operand_address(scatter_stage, scatter_group, operand);

            assign next_write_data[32*m+31:32*m] = results[32*operand +: 32];
            assign next_write_row[9*m+8:9*m] = address[10:2];
        end
    endgenerate

    reg [3:0]   write_enable;
    reg [35:0]  write_row;
    reg [127:0] write_data;

    // The last inverse stage writes nothing back. The peak unit takes its results, and the next fold's first period
    // overwrites every entry before any read, so these writes held port B on for 429 of the window's 11,299 cycles
    // with no use (period0.B to period3.B in runs/macro_enables.rst).
    wire scatter_kept = scatter_stage != LAST_STAGE;

    always @(posedge fft_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 4'd0;
            write_row <= 36'd0;
            write_data <= 128'd0;
            done_pulse <= 1'b0;
        end else begin
            write_enable <= {4{pipe_valid[9] & scatter_kept}};
            write_row <= next_write_row;
            write_data <= next_write_data;
            done_pulse <= pipe_valid[10] && (stage_at[5*10+4:5*10] == LAST_STAGE) && (group_at[9*10+8:9*10] == 9'd511);
        end
    end

    assign period_wr_en = write_enable;
    assign period_wr_addr = write_row;
    assign period_wr_data = write_data;
    assign done = done_pulse;

    // Present the final stage to the peak search
    reg result_flag;

    always @(posedge fft_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_flag <= 1'b0;
        end else begin
            result_flag <= pipe_valid[8] && (stage_at[5*8+4:5*8] == LAST_STAGE);
        end
    end

    assign result_valid = result_flag;
    assign result_index = {1'b1, scatter_group, 1'b1, 1'b0, scatter_group, 1'b1, 1'b1, scatter_group, 1'b0, 1'b0, scatter_group, 1'b0};
    assign result_data = results;

endmodule
