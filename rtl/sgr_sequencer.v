// Hypothesis sequencer
module sgr_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        push,
    input  wire [7:0]  push_tag,
    input  wire        push_buffer,
    input  wire [31:0] push_freq,
    input  wire [21:0] push_scale,
    output wire        running,
    output wire        waiting,
    output wire [1:0]  buffer_in_use,

    input  wire        capture_running,
    input  wire        store_valid,

    output reg         fold_start,
    output wire [31:0] fold_freq,
    input  wire        fold_done,

    output reg         fft_start,
    output wire [21:0] fft_scale,
    output wire        fft_buffer,
    input  wire        fft_done,
    input  wire [15:0] fft_sat_count,

    output reg         merge_start,
    input  wire        merge_done,

    output reg         held,
    output reg  [7:0]  held_tag,
    output reg  [3:0]  held_status,
    output reg  [15:0] held_sat_count,
    input  wire        result_release,

    input  wire        bist_request,
    output reg         mbist_start,
    input  wire        mbist_done,
    output reg         bist_running,
    output reg         bist_done
);

    // Name the phases of the running hypothesis
    localparam [2:0] IDLE         = 3'd0;
    localparam [2:0] CAPTURE_WAIT = 3'd1;
    localparam [2:0] FOLD         = 3'd2;
    localparam [2:0] TRANSFORM    = 3'd3;
    localparam [2:0] MERGE_WAIT   = 3'd4;
    localparam [2:0] MERGE        = 3'd5;
    localparam [2:0] INVALID_WAIT = 3'd6;

    reg  [2:0]  phase;
    reg         waiting_valid;
    reg  [7:0]  waiting_tag;
    reg         waiting_buffer;
    reg  [31:0] waiting_freq;
    reg  [21:0] waiting_scale;
    reg  [7:0]  running_tag;
    reg         running_buffer;
    reg  [31:0] running_freq;
    reg  [21:0] running_scale;
    wire        active;
    wire        promote;
    wire        store_search;
    wire        store_invalid;
    wire        waiting_clk;
    wire        running_clk;
    wire        held_clk;

    // A hypothesis that takes the empty running place counts as running from the cycle it is promoted
    assign active = (phase != IDLE);
    assign running = active | waiting_valid;
    assign waiting = active & waiting_valid;
    assign promote = ~active & waiting_valid;
    assign store_search = (phase == MERGE) & merge_done;
    assign store_invalid = (phase == INVALID_WAIT) & ~held;
    assign buffer_in_use[0] = (active & ~running_buffer) | (waiting_valid & ~waiting_buffer);
    assign buffer_in_use[1] = (active & running_buffer) | (waiting_valid & waiting_buffer);
    assign fold_freq = running_freq;
    assign fft_scale = running_scale;
    assign fft_buffer = running_buffer;

    // Hold the waiting hypothesis
    sgr_clock_gate u_waiting_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (waiting_clk)
    );

    always @(posedge waiting_clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_tag <= 8'd0;
            waiting_buffer <= 1'b0;
            waiting_freq <= 32'd0;
            waiting_scale <= 22'd0;
        end else begin
            waiting_tag <= push_tag;
            waiting_buffer <= push_buffer;
            waiting_freq <= push_freq;
            waiting_scale <= push_scale;
        end
    end

    // Hold the running hypothesis
    sgr_clock_gate u_running_gate (
        .clk         (clk),
        .enable      (promote),
        .test_enable (scan_en),
        .gated_clk   (running_clk)
    );

    always @(posedge running_clk or negedge rst_n) begin
        if (!rst_n) begin
            running_tag <= 8'd0;
            running_buffer <= 1'b0;
            running_freq <= 32'd0;
            running_scale <= 22'd0;
        end else begin
            running_tag <= waiting_tag;
            running_buffer <= waiting_buffer;
            running_freq <= waiting_freq;
            running_scale <= waiting_scale;
        end
    end

    // Step through fold, transform and merge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            waiting_valid <= 1'b0;
            fold_start <= 1'b0;
            fft_start <= 1'b0;
            merge_start <= 1'b0;
        end else begin
            fold_start <= 1'b0;
            fft_start <= 1'b0;
            merge_start <= 1'b0;
            if (push) begin
                waiting_valid <= 1'b1;
            end else if (promote) begin
                waiting_valid <= 1'b0;
            end
            case (phase)
                IDLE: begin
                    if (waiting_valid) begin
                        phase <= CAPTURE_WAIT;
                    end
                end
                CAPTURE_WAIT: begin
                    if (~capture_running) begin
                        if (store_valid) begin
                            fold_start <= 1'b1;
                            phase <= FOLD;
                        end else begin
                            phase <= INVALID_WAIT;
                        end
                    end
                end
                FOLD: begin
                    if (fold_done) begin
                        fft_start <= 1'b1;
                        phase <= TRANSFORM;
                    end
                end
                TRANSFORM: begin
                    if (fft_done) begin
                        phase <= MERGE_WAIT;
                    end
                end
                MERGE_WAIT: begin
                    if (~held) begin
                        merge_start <= 1'b1;
                        phase <= MERGE;
                    end
                end
                MERGE: begin
                    if (merge_done) begin
                        phase <= IDLE;
                    end
                end
                INVALID_WAIT: begin
                    if (~held) begin
                        phase <= IDLE;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // Keep the held result set
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 1'b0;
        end else if (store_search | store_invalid) begin
            held <= 1'b1;
        end else if (result_release) begin
            held <= 1'b0;
        end
    end

    sgr_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (store_search | store_invalid),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_tag <= 8'd0;
            held_status <= 4'd0;
            held_sat_count <= 16'd0;
        end else if (store_search) begin
            held_tag <= running_tag;
            held_status <= {fft_sat_count != 16'd0, 1'b0, 1'b1, 1'b1};
            held_sat_count <= fft_sat_count;
        end else begin
            held_tag <= running_tag;
            held_status <= 4'b0101;
            held_sat_count <= 16'd0;
        end
    end

    // Run memory BIST
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_start <= 1'b0;
            bist_running <= 1'b0;
            bist_done <= 1'b0;
        end else begin
            mbist_start <= bist_request;
            bist_done <= bist_running & mbist_done;
            if (bist_request) begin
                bist_running <= 1'b1;
            end else if (mbist_done) begin
                bist_running <= 1'b0;
            end
        end
    end

endmodule
