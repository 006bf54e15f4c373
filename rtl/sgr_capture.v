// Capture control
module sgr_capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fe_clear_n,
    input  wire        scan_en,

    input  wire [63:0] fe_word,
    input  wire        fe_toggle,

    input  wire        start,
    input  wire        abort,
    input  wire        invalidate,

    output reg         wr_en,
    output wire [10:0] wr_addr,
    output reg  [63:0] wr_data,

    output reg         running,
    output reg         store_valid,
    output reg  [11:0] word_count,
    output reg         done,
    output reg         failed
);

    wire        toggle_synced;
    reg         toggle_previous;
    reg         started;
    reg  [11:0] idle_cycles;
    wire        arrival;
    wire        timeout;
    wire        take;
    wire        stop_failed;
    wire        stop_done;
    wire        word_clk;
    wire        count_clk;

    // Detect a new front-end word
    sgr_sync u_toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fe_toggle),
        .q     (toggle_synced)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_previous <= 1'b0;
        end else begin
            toggle_previous <= toggle_synced;
        end
    end

    assign arrival = toggle_synced ^ toggle_previous;
    assign timeout = started & (&idle_cycles);
    assign take = arrival & running & ~abort & fe_clear_n & ~timeout;
    assign stop_failed = running & (abort | ~fe_clear_n | timeout);
    assign stop_done = running & wr_en & (word_count == 12'd2047);
    assign wr_addr = word_count[10:0];

    // Register the word
    sgr_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_data <= 64'd0;
        end else begin
            wr_data <= fe_word;
        end
    end

    // Count words and idle cycles
    sgr_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (running | start),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count <= 12'd0;
            idle_cycles <= 12'd0;
            started <= 1'b0;
        end else if (start) begin
            word_count <= 12'd0;
            idle_cycles <= 12'd0;
            started <= 1'b0;
        end else begin
            if (wr_en) begin
                word_count <= word_count + 12'd1;
            end
            if (take) begin
                idle_cycles <= 12'd0;
                started <= 1'b1;
            end else if (started) begin
                idle_cycles <= idle_cycles + 12'd1;
            end
        end
    end

    // Run, finish or fail
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
            running <= 1'b0;
            store_valid <= 1'b0;
            done <= 1'b0;
            failed <= 1'b0;
        end else begin
            wr_en <= take;
            done <= stop_done & ~stop_failed;
            failed <= stop_failed;
            if (start) begin
                running <= 1'b1;
                store_valid <= 1'b0;
            end else if (stop_failed) begin
                running <= 1'b0;
            end else if (stop_done) begin
                running <= 1'b0;
                store_valid <= 1'b1;
            end else if (invalidate) begin
                store_valid <= 1'b0;
            end
        end
    end

endmodule
