// Packet decoder and registers
module sgr_packet (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         link_clear_n,
    input  wire         fe_clear_n,
    input  wire         scan_en,

    input  wire         rx_valid,
    input  wire [5:0]   rx_entry,
    output wire         tx_write,
    output wire [4:0]   tx_entry,
    input  wire         tx_full,

    output wire         load_wr_en,
    output wire         load_wr_buffer,
    output wire [8:0]   load_wr_addr,
    output wire [63:0]  load_wr_data,

    output reg          capture_start,
    output wire         capture_abort,
    input  wire         capture_running,
    input  wire         store_valid,
    input  wire [11:0]  capture_words,
    input  wire         capture_done,
    input  wire         capture_failed,

    output reg          hypothesis_push,
    output wire [7:0]   hypothesis_tag,
    output wire         hypothesis_buffer,
    output wire [31:0]  hypothesis_freq,
    output wire [21:0]  hypothesis_scale,
    input  wire         hypothesis_running,
    input  wire         hypothesis_waiting,
    input  wire [1:0]   buffer_in_use,

    input  wire         result_held,
    input  wire [7:0]   result_tag,
    input  wire [3:0]   result_status,
    input  wire [15:0]  result_sat_count,
    input  wire [43:0]  peak_phase,
    input  wire [127:0] peak_mag,
    output reg          result_release,

    output reg          bist_request,
    input  wire         bist_running,
    input  wire         bist_done,
    input  wire [9:0]   bist_fail,
    input  wire         bist_ended,

    output reg          hl_irq
);

    // Name the commands
    localparam [3:0] WRITE_REG     = 4'h1;
    localparam [3:0] READ_REG      = 4'h2;
    localparam [3:0] LOAD_SPECTRUM = 4'h3;
    localparam [3:0] HYPOTHESIS    = 4'h4;
    localparam [3:0] CAPTURE       = 4'h5;
    localparam [3:0] ABORT         = 4'h6;
    localparam [3:0] READ_RESULT   = 4'h7;
    localparam [3:0] ACK_RESULT    = 4'h8;
    localparam [3:0] BIST          = 4'h9;
    localparam [3:0] ACK_EVENTS    = 4'hA;

    // Name the refusal reasons
    localparam [3:0] REASON_BUSY        = 4'd1;
    localparam [3:0] REASON_WAITING     = 4'd2;
    localparam [3:0] REASON_IN_USE      = 4'd3;
    localparam [3:0] REASON_NOT_LOADED  = 4'd4;
    localparam [3:0] REASON_NO_SET      = 4'd5;
    localparam [3:0] REASON_BIST        = 4'd6;
    localparam [3:0] REASON_READ_ONLY   = 4'd7;
    localparam [3:0] REASON_NO_CAPTURE  = 4'd8;
    localparam [3:0] REASON_FRONT_END   = 4'd9;

    // Name the decoder states
    localparam [1:0] IDLE     = 2'd0;
    localparam [1:0] FIELDS   = 2'd1;
    localparam [1:0] COMPLETE = 2'd2;
    localparam [1:0] DROP     = 2'd3;

    localparam [31:0] IDENTIFICATION = 32'h53475201;

    function [13:0] packet_length;
        input [3:0] command;
        begin
            case (command)
                WRITE_REG:     packet_length = 14'd11;
                READ_REG:      packet_length = 14'd3;
                LOAD_SPECTRUM: packet_length = 14'd8194;
                HYPOTHESIS:    packet_length = 14'd12;
                CAPTURE:       packet_length = 14'd1;
                ABORT:         packet_length = 14'd1;
                READ_RESULT:   packet_length = 14'd1;
                ACK_RESULT:    packet_length = 14'd3;
                BIST:          packet_length = 14'd1;
                ACK_EVENTS:    packet_length = 14'd3;
                default:       packet_length = 14'd0;
            endcase
        end
    endfunction

    reg  [1:0]   state;
    reg  [3:0]   code;
    reg  [13:0]  count;
    reg  [59:0]  fields;
    reg          execute;
    reg          loading;
    reg          load_buffer;
    reg  [8:0]   load_address;
    reg  [1:0]   loaded;

    reg  [4:0]   irq_enable;
    reg  [21:0]  scale;
    reg  [4:0]   events;
    reg  [7:0]   refusal;

    reg          generator_active;
    reg  [5:0]   generator_remaining;
    reg  [211:0] generator_shift;
    reg          pending_valid;
    reg          pending_result;
    reg  [7:0]   pending_address;
    reg  [31:0]  pending_value;
    wire         pending_clk;

    wire         entry_first;
    wire         entry_end;
    wire [3:0]   nibble;
    wire [13:0]  first_length;
    wire [13:0]  length;
    wire         data_nibble;
    wire         field_nibble;
    wire         buffer_nibble;
    wire         payload_nibble;
    wire         bad_buffer;
    wire         load_refused;
    wire [3:0]   load_reason;
    wire         link_error;
    wire         cut_short;

    wire [7:0]   write_address;
    wire [4:0]   write_irq_enable;
    wire [21:0]  write_scale;
    wire [7:0]   read_address;
    wire [7:0]   ack_value;
    wire [2:0]   hypothesis_unused_bits;

    reg  [3:0]   reason;
    reg          accept_write_irq;
    reg          accept_write_scale;
    reg          accept_request;
    reg          accept_hypothesis;
    reg          accept_capture;
    reg          accept_abort;
    reg          accept_release;
    reg          accept_bist;
    reg          accept_ack_events;
    reg          accept_load;
    reg          hypothesis_link_error;

    wire         refused;
    wire [4:0]   event_set;
    wire [4:0]   event_clear;
    wire         generator_idle_next;
    wire         generator_start;
    wire         pending_take;
    wire         start_result;
    wire [7:0]   start_address;
    wire         generator_step;
    wire         generator_clk;
    reg  [31:0]  register_value;
    wire [211:0] register_snapshot;
    wire [211:0] result_snapshot;
    wire [3:0]   held_status;
    wire         peaks_valid;
    wire [8:0]   status_word;

    // Split the entry
    assign entry_first = rx_valid & rx_entry[5];
    assign entry_end = rx_valid & ~rx_entry[5] & rx_entry[4];
    assign data_nibble = rx_valid & ~rx_entry[5] & ~rx_entry[4];
    assign nibble = rx_entry[3:0];
    assign first_length = packet_length(nibble);
    assign length = packet_length(code);
    assign field_nibble = data_nibble & (state == FIELDS);
    assign buffer_nibble = field_nibble & (code == LOAD_SPECTRUM) & (count == 14'd1);
    assign payload_nibble = field_nibble & loading;

    // Check the buffer nibble of a load
    assign bad_buffer = (nibble[3:1] != 3'd0);
    assign load_refused = ~bad_buffer & (bist_running | buffer_in_use[nibble[0]]);
    assign load_reason = bist_running ? REASON_BIST : REASON_IN_USE;

    // Flag framing errors
    assign cut_short = (entry_first | entry_end) & (state == FIELDS);
    assign link_error = cut_short
                      | (entry_first & (first_length == 14'd0))
                      | (data_nibble & (state == COMPLETE))
                      | (buffer_nibble & bad_buffer)
                      | hypothesis_link_error;

    // Decode the packet
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            code <= 4'd0;
            count <= 14'd0;
            execute <= 1'b0;
            loading <= 1'b0;
            load_buffer <= 1'b0;
            load_address <= 9'd0;
        end else if (!link_clear_n) begin
            state <= IDLE;
            execute <= 1'b0;
            loading <= 1'b0;
        end else begin
            execute <= 1'b0;
            if (entry_first) begin
                code <= nibble;
                count <= 14'd1;
                loading <= 1'b0;
                if (first_length == 14'd0) begin
                    state <= DROP;
                end else if (first_length == 14'd1) begin
                    execute <= 1'b1;
                    state <= COMPLETE;
                end else begin
                    state <= FIELDS;
                end
            end else if (entry_end) begin
                state <= IDLE;
                loading <= 1'b0;
            end else if (data_nibble) begin
                case (state)
                    FIELDS: begin
                        count <= count + 14'd1;
                        if (buffer_nibble & (bad_buffer | load_refused)) begin
                            state <= DROP;
                        end else if (count + 14'd1 == length) begin
                            execute <= 1'b1;
                            state <= COMPLETE;
                        end
                        if (buffer_nibble & ~bad_buffer & ~load_refused) begin
                            loading <= 1'b1;
                            load_buffer <= nibble[0];
                            load_address <= 9'd0;
                        end
                        if (load_wr_en) begin
                            load_address <= load_address + 9'd1;
                        end
                    end
                    COMPLETE: begin
                        state <= DROP;
                    end
                    default: begin
                        state <= state;
                    end
                endcase
            end
            if (execute & (code == LOAD_SPECTRUM)) begin
                loading <= 1'b0;
            end
        end
    end

    // Collect field nibbles
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fields <= 60'd0;
        end else if (field_nibble) begin
            fields <= {nibble, fields[59:4]};
        end
    end

    // Write spectrum words
    // Sixteen nibbles make one code-store word, so the word is written as its last nibble arrives.
    assign load_wr_en = payload_nibble & (count[3:0] == 4'd1) & (count != 14'd1);
    assign load_wr_buffer = load_buffer;
    assign load_wr_addr = load_address;
    assign load_wr_data = {nibble, fields};

    // Place the fields
    assign write_address = fields[27:20];
    assign write_irq_enable = fields[32:28];
    assign write_scale = fields[49:28];
    assign read_address = fields[59:52];
    assign ack_value = fields[59:52];
    assign hypothesis_tag = fields[23:16];
    assign hypothesis_buffer = fields[24];
    assign hypothesis_unused_bits = fields[27:25];
    assign hypothesis_freq = fields[59:28];
    assign hypothesis_scale = scale;

    // Decide a complete command
    always @(*) begin
        reason = 4'd0;
        accept_write_irq = 1'b0;
        accept_write_scale = 1'b0;
        accept_request = 1'b0;
        accept_hypothesis = 1'b0;
        accept_capture = 1'b0;
        accept_abort = 1'b0;
        accept_release = 1'b0;
        accept_bist = 1'b0;
        accept_ack_events = 1'b0;
        accept_load = 1'b0;
        hypothesis_link_error = 1'b0;
        if (execute) begin
            case (code)
                WRITE_REG: begin
                    if (bist_running) begin
                        reason = REASON_BIST;
                    end else if (write_address == 8'h03) begin
                        accept_write_irq = 1'b1;
                    end else if (write_address == 8'h04) begin
                        accept_write_scale = 1'b1;
                    end else begin
                        reason = REASON_READ_ONLY;
                    end
                end
                READ_REG: begin
                    if (generator_active & pending_valid) begin
                        reason = REASON_BUSY;
                    end else begin
                        accept_request = 1'b1;
                    end
                end
                LOAD_SPECTRUM: begin
                    accept_load = 1'b1;
                end
                HYPOTHESIS: begin
                    if (hypothesis_unused_bits != 3'd0) begin
                        hypothesis_link_error = 1'b1;
                    end else if (bist_running) begin
                        reason = REASON_BIST;
                    end else if (hypothesis_waiting) begin
                        reason = REASON_WAITING;
                    end else if (~loaded[hypothesis_buffer]) begin
                        reason = REASON_NOT_LOADED;
                    end else begin
                        accept_hypothesis = 1'b1;
                    end
                end
                CAPTURE: begin
                    if (bist_running) begin
                        reason = REASON_BIST;
                    end else if (capture_running | hypothesis_running | hypothesis_waiting) begin
                        reason = REASON_BUSY;
                    end else if (~fe_clear_n) begin
                        reason = REASON_FRONT_END;
                    end else begin
                        accept_capture = 1'b1;
                    end
                end
                ABORT: begin
                    if (bist_running) begin
                        reason = REASON_BIST;
                    end else if (~capture_running) begin
                        reason = REASON_NO_CAPTURE;
                    end else begin
                        accept_abort = 1'b1;
                    end
                end
                READ_RESULT: begin
                    if (bist_running) begin
                        reason = REASON_BIST;
                    end else if (generator_active & pending_valid) begin
                        reason = REASON_BUSY;
                    end else begin
                        accept_request = 1'b1;
                    end
                end
                ACK_RESULT: begin
                    if (bist_running) begin
                        reason = REASON_BIST;
                    end else if (~result_held | (ack_value != result_tag)) begin
                        reason = REASON_NO_SET;
                    end else begin
                        accept_release = 1'b1;
                    end
                end
                BIST: begin
                    if (bist_running) begin
                        reason = REASON_BIST;
                    end else if (capture_running | hypothesis_running | hypothesis_waiting) begin
                        reason = REASON_BUSY;
                    end else begin
                        accept_bist = 1'b1;
                    end
                end
                ACK_EVENTS: begin
                    if (bist_running) begin
                        reason = REASON_BIST;
                    end else begin
                        accept_ack_events = 1'b1;
                    end
                end
                default: begin
                    reason = 4'd0;
                end
            endcase
        end
    end

    assign refused = (reason != 4'd0) | (buffer_nibble & load_refused);

    // Issue commands to the units
    // An abort acts in the cycle that accepts it, so that a capture that ends in that cycle ends failed.
    assign capture_abort = accept_abort;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_start <= 1'b0;
            hypothesis_push <= 1'b0;
            result_release <= 1'b0;
            bist_request <= 1'b0;
        end else begin
            capture_start <= accept_capture;
            hypothesis_push <= accept_hypothesis;
            result_release <= accept_release;
            bist_request <= accept_bist;
        end
    end

    // Update the registers
    assign event_set = {link_error, refused, bist_done, capture_failed, capture_done};
    assign event_clear = accept_ack_events ? ack_value[4:0] : 5'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= 5'h1F;
            scale <= 22'h3FFFFF;
            events <= 5'd0;
            refusal <= 8'd0;
            loaded <= 2'b00;
            hl_irq <= 1'b0;
        end else begin
            if (accept_write_irq) begin
                irq_enable <= write_irq_enable;
            end
            if (accept_write_scale) begin
                scale <= write_scale;
            end
            events <= (events & ~event_clear) | event_set;
            if (buffer_nibble & load_refused) begin
                refusal <= {load_reason, LOAD_SPECTRUM};
            end else if (reason != 4'd0) begin
                refusal <= {reason, code};
            end
            if (accept_bist) begin
                loaded <= 2'b00;
            end else if (buffer_nibble & ~bad_buffer & ~load_refused & link_clear_n) begin
                loaded[nibble[0]] <= 1'b0;
            end else if (accept_load & loading) begin
                loaded[load_buffer] <= 1'b1;
            end
            hl_irq <= result_held | (|(events & irq_enable));
        end
    end

    // Read a register
    assign status_word = {loading, loaded, bist_running, result_held, hypothesis_waiting,
                          hypothesis_running, store_valid, capture_running};

    // A read takes the register's value in the cycle it takes effect; a read that waits keeps that value.
    always @(*) begin
        case (read_address)
            8'h00:   register_value = IDENTIFICATION;
            8'h01:   register_value = {23'd0, status_word};
            8'h02:   register_value = {27'd0, events};
            8'h03:   register_value = {27'd0, irq_enable};
            8'h04:   register_value = {10'd0, scale};
            8'h05:   register_value = {20'd0, capture_words};
            8'h06:   register_value = {bist_ended, 21'd0, bist_fail};
            8'h07:   register_value = {24'd0, refusal};
            default: register_value = 32'd0;
        endcase
    end

    // Build the responses
    assign held_status = result_held ? result_status : 4'd0;
    assign peaks_valid = result_held & result_status[1];
    assign register_snapshot = {168'd0, pending_valid ? pending_value : register_value, start_address, READ_REG};
    assign result_snapshot = {
        peaks_valid ? peak_mag[127:96] : 32'd0, 1'b0, peaks_valid ? peak_phase[43:33] : 11'd0,
        peaks_valid ? peak_mag[95:64]  : 32'd0, 1'b0, peaks_valid ? peak_phase[32:22] : 11'd0,
        peaks_valid ? peak_mag[63:32]  : 32'd0, 1'b0, peaks_valid ? peak_phase[21:11] : 11'd0,
        peaks_valid ? peak_mag[31:0]   : 32'd0, 1'b0, peaks_valid ? peak_phase[10:0]  : 11'd0,
        result_held ? result_sat_count : 16'd0,
        4'd0, held_status,
        result_held ? result_tag : 8'd0,
        READ_RESULT
    };

    // Queue requests
    // One response is generated while one more request waits, so a third is refused.
    assign generator_start = ~generator_active & (pending_valid | accept_request);
    assign pending_take = accept_request & (generator_active | pending_valid);
    assign start_result = pending_valid ? pending_result : (code == READ_RESULT);
    assign start_address = pending_valid ? pending_address : read_address;
    assign generator_step = generator_active & ~tx_full;
    assign generator_idle_next = generator_step & (generator_remaining == 6'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pending_result <= 1'b0;
            pending_address <= 8'd0;
            generator_active <= 1'b0;
            generator_remaining <= 6'd0;
        end else if (!link_clear_n) begin
            pending_valid <= 1'b0;
            generator_active <= 1'b0;
        end else begin
            if (pending_take) begin
                pending_valid <= 1'b1;
                pending_result <= (code == READ_RESULT);
                pending_address <= read_address;
            end else if (generator_start) begin
                pending_valid <= 1'b0;
            end
            if (generator_start) begin
                generator_active <= 1'b1;
                generator_remaining <= start_result ? 6'd53 : 6'd11;
            end else if (generator_step) begin
                generator_remaining <= generator_remaining - 6'd1;
                if (generator_idle_next) begin
                    generator_active <= 1'b0;
                end
            end
        end
    end

    // Keep the value of a read that waits
    sgr_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (pending_take & (code == READ_REG)),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_value <= 32'd0;
        end else begin
            pending_value <= register_value;
        end
    end

    // Copy the response and shift it out
    sgr_clock_gate u_generator_gate (
        .clk         (clk),
        .enable      (generator_start | generator_step),
        .test_enable (scan_en),
        .gated_clk   (generator_clk)
    );

    always @(posedge generator_clk or negedge rst_n) begin
        if (!rst_n) begin
            generator_shift <= 212'd0;
        end else if (generator_start) begin
            generator_shift <= start_result ? result_snapshot : register_snapshot;
        end else begin
            generator_shift <= {4'd0, generator_shift[211:4]};
        end
    end

    assign tx_write = generator_step & link_clear_n;
    assign tx_entry = {generator_remaining == 6'd1, generator_shift[3:0]};

endmodule
