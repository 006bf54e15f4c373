// Chip-level testbench
`timescale 1ns/1ps

module sgr_chip_tb;

    // Chip pins
    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       fe_clk = 1'b0;
    logic       fe_rst_n = 1'b0;
    logic [1:0] fe_i = 2'b00;
    logic [1:0] fe_q = 2'b00;
    logic       hl_rx_clk = 1'b0;
    logic       hl_rst_n = 1'b0;
    logic       hl_rx_valid = 1'b0;
    logic [3:0] hl_rx_data = 4'h0;
    wire        hl_tx_clk;
    wire        hl_tx_valid;
    wire  [3:0] hl_tx_data;
    wire        hl_irq;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic [3:0] scan_in = 4'h0;
    wire  [3:0] scan_out;

    sgr_chip dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .fe_clk      (fe_clk),
        .fe_rst_n    (fe_rst_n),
        .fe_i        (fe_i),
        .fe_q        (fe_q),
        .hl_rx_clk   (hl_rx_clk),
        .hl_rst_n    (hl_rst_n),
        .hl_rx_valid (hl_rx_valid),
        .hl_rx_data  (hl_rx_data),
        .hl_tx_clk   (hl_tx_clk),
        .hl_tx_valid (hl_tx_valid),
        .hl_tx_data  (hl_tx_data),
        .hl_irq      (hl_irq),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Commands, registers and bits
    localparam logic [3:0] CMD_WRITE_REG     = 4'h1;
    localparam logic [3:0] CMD_READ_REG      = 4'h2;
    localparam logic [3:0] CMD_LOAD_SPECTRUM = 4'h3;
    localparam logic [3:0] CMD_HYPOTHESIS    = 4'h4;
    localparam logic [3:0] CMD_CAPTURE       = 4'h5;
    localparam logic [3:0] CMD_ABORT         = 4'h6;
    localparam logic [3:0] CMD_READ_RESULT   = 4'h7;
    localparam logic [3:0] CMD_ACK_RESULT    = 4'h8;
    localparam logic [3:0] CMD_BIST          = 4'h9;
    localparam logic [3:0] CMD_ACK_EVENTS    = 4'hA;

    localparam logic [7:0] REG_ID            = 8'h00;
    localparam logic [7:0] REG_STATUS        = 8'h01;
    localparam logic [7:0] REG_EVENTS        = 8'h02;
    localparam logic [7:0] REG_IRQ_ENABLE    = 8'h03;
    localparam logic [7:0] REG_SCALE         = 8'h04;
    localparam logic [7:0] REG_CAPTURE_WORDS = 8'h05;
    localparam logic [7:0] REG_BIST_FAIL     = 8'h06;
    localparam logic [7:0] REG_REFUSAL       = 8'h07;

    localparam logic [31:0] ID_VALUE    = 32'h5347_5201;
    localparam logic [31:0] SCALE_RESET = 32'h003F_FFFF;

    localparam logic [31:0] EV_CAPTURE_DONE   = 32'h01;
    localparam logic [31:0] EV_CAPTURE_FAILED = 32'h02;
    localparam logic [31:0] EV_BIST_DONE      = 32'h04;
    localparam logic [31:0] EV_REFUSED        = 32'h08;
    localparam logic [31:0] EV_LINK_ERROR     = 32'h10;

    localparam logic [31:0] ST_CAPTURE = 32'h001;
    localparam logic [31:0] ST_VALID   = 32'h002;
    localparam logic [31:0] ST_RUNNING = 32'h004;
    localparam logic [31:0] ST_WAITING = 32'h008;
    localparam logic [31:0] ST_HELD    = 32'h010;
    localparam logic [31:0] ST_BIST    = 32'h020;
    localparam logic [31:0] ST_SPEC0   = 32'h040;
    localparam logic [31:0] ST_SPEC1   = 32'h080;
    localparam logic [31:0] ST_LOADING = 32'h100;

    localparam logic [7:0] RES_HELD          = 8'h01;
    localparam logic [7:0] RES_DONE          = 8'h02;
    localparam logic [7:0] RES_STORE_INVALID = 8'h04;
    localparam logic [7:0] RES_SATURATED     = 8'h08;

    localparam int REASON_BUSY       = 1;
    localparam int REASON_WAITING    = 2;
    localparam int REASON_IN_USE     = 3;
    localparam int REASON_NOT_LOADED = 4;
    localparam int REASON_NO_SET     = 5;
    localparam int REASON_BIST       = 6;
    localparam int REASON_READ_ONLY  = 7;
    localparam int REASON_NO_CAPTURE = 8;
    localparam int REASON_FE_RESET   = 9;

    localparam int WORDS            = 2048;
    localparam int SAMPLES          = 32768;
    localparam int ENTRIES          = 2048;
    localparam int ROWS             = 14;
    localparam int SAT_ROWS         = 4;
    localparam int SAT_CAPTURE      = 32768;
    localparam int RESULT_NIBBLES   = 53;
    localparam int RESPONSE_LATENCY = 40;
    localparam int CYCLE_TARGET     = 21000;
    localparam int CAPTURE_TIMEOUT  = 4096;

    // Reference vectors
    logic [63:0]  capture_words [0:2*WORDS-1];
    logic [15:0]  spectra [0:4*ENTRIES-1];
    logic [255:0] hypotheses [0:ROWS+SAT_ROWS-1];

    // Bench state
    string        test_name = "workload";
    int           errors = 0;
    real          clk_period = 8.695;
    real          fe_half = 30.0;
    real          fe_period;
    longint       cycle = 0;
    longint       link_edge = 0;
    longint       fe_edge = 0;
    bit           link_on = 1'b1;
    bit           link_sleep = 1'b0;
    bit           fe_busy = 1'b0;
    bit           out_of_reset = 1'b0;
    longint       load_first_cycle = 0;
    longint       load_last_cycle = 0;
    longint       fe_last_edge_cycle = 0;
    longint       merge_delay = 0;

    // Messages and checks
    function automatic void note(input string text);
        $display("[%11.3f us] %s: %s", $realtime / 1000.0, test_name, text);
    endfunction

    function automatic void fail(input string text);
        errors++;
        $display("[%11.3f us] %s: FAIL %s", $realtime / 1000.0, test_name, text);
    endfunction

    function automatic void check(input bit condition, input string text);
        if (!condition)
            fail(text);
    endfunction

    function automatic void check_value(input logic [31:0] got, input logic [31:0] expected, input string what);
        if (got !== expected)
            fail($sformatf("%s is 0x%08x, expected 0x%08x", what, got, expected));
    endfunction

    // Core clock and cycle count
    always begin
        #(clk_period / 2.0);
        clk = ~clk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Link clock, which the host may stop
    always begin
        if (link_on) begin
            link_edge = link_edge + 1;
            hl_rx_clk = 1'b1;
            #10;
            hl_rx_clk = 1'b0;
            #10;
        end else begin
            @(posedge link_on);
        end
    end

    // In test mode the chip runs its link on clk, so the host follows clk
    always @(posedge clk) begin
        if (test_mode) begin
            link_edge = link_edge + 1;
            hl_rx_clk = 1'b1;
        end
    end

    always @(negedge clk) begin
        if (test_mode)
            hl_rx_clk = 1'b0;
    end

    // Interrupt monitor
    longint irq_rise_cycle [0:255];
    real    irq_rise_time [0:255];
    int     irq_rises = 0;

    always @(posedge hl_irq) begin
        if (out_of_reset && irq_rises < 256) begin
            irq_rise_cycle[irq_rises] = cycle;
            irq_rise_time[irq_rises] = $realtime;
            irq_rises = irq_rises + 1;
        end
    end

    longint irq_fall_cycle [0:255];
    int     irq_falls = 0;

    always @(negedge hl_irq) begin
        if (out_of_reset && irq_falls < 256) begin
            irq_fall_cycle[irq_falls] = cycle;
            irq_falls = irq_falls + 1;
        end
    end

    always @(posedge clk) begin
        if (out_of_reset && $isunknown(hl_irq))
            fail("hl_irq is unknown");
    end

    // Response receiver, sampling half a cycle after the launching edge
    logic [255:0] resp_data [0:63];
    int           resp_len [0:63];
    longint       resp_start [0:63];
    int           resp_wr = 0;
    int           resp_rd = 0;
    logic [255:0] rx_buffer = '0;
    int           rx_len = 0;
    bit           rx_active = 1'b0;
    int           rx_gap = 99;
    longint       rx_first_edge = 0;

    always @(negedge hl_tx_clk) begin
        if (out_of_reset && $isunknown(hl_tx_valid))
            fail("hl_tx_valid is unknown");
        if (!out_of_reset) begin
            rx_active = 1'b0;
        end else if (hl_tx_valid === 1'b1) begin
            if (!rx_active) begin
                if (rx_gap < 2)
                    fail($sformatf("hl_tx_valid low for %0d cycles between responses", rx_gap));
                rx_active = 1'b1;
                rx_len = 0;
                rx_buffer = '0;
                rx_first_edge = link_edge;
            end
            if (rx_len < 64)
                rx_buffer[rx_len * 4 +: 4] = hl_tx_data;
            rx_len = rx_len + 1;
        end else begin
            if (rx_active) begin
                resp_data[resp_wr % 64] = rx_buffer;
                resp_len[resp_wr % 64] = rx_len;
                resp_start[resp_wr % 64] = rx_first_edge;
                resp_wr = resp_wr + 1;
                rx_active = 1'b0;
                rx_gap = 0;
            end
            rx_gap = rx_gap + 1;
        end
    end

    // Host link server, so that the test thread only posts requests
    localparam int HOST_PACKET   = 0;
    localparam int HOST_LOAD     = 1;
    localparam int HOST_RESPONSE = 2;
    localparam int HOST_REST     = 3;
    localparam int HOST_REQUEST  = 4;

    bit           host_request = 1'b0;
    bit           host_done = 1'b0;
    int           host_op = 0;
    logic [127:0] host_nibbles = '0;
    int           host_count = 0;
    longint       host_first_edge = 0;
    int           host_buffer = 0;
    int           host_spectrum = 0;
    int           host_entries = 0;
    int           host_poison = 0;
    longint       host_last_edge = 0;
    longint       host_last_cycle = 0;
    logic [255:0] host_data = '0;
    int           host_length = 0;
    longint       host_start = 0;
    string        host_what = "";

    always begin : host_server
        logic [15:0] value;
        int waited;
        bit queued;
        wait (host_request);
        host_request = 1'b0;
        queued = rx_active || resp_rd != resp_wr;
        if (host_op != HOST_RESPONSE && !link_on && !test_mode) begin
            link_on = 1'b1;
            #1;
        end

        // Send a short packet or a spectrum load
        if (host_op == HOST_PACKET || host_op == HOST_REQUEST) begin
            if (host_first_edge > 0) begin
                while (link_edge < host_first_edge - 1)
                    @(posedge hl_rx_clk);
                if (link_edge != host_first_edge - 1)
                    fail($sformatf("packet placement missed edge %0d", host_first_edge));
            end else begin
                @(posedge hl_rx_clk);
            end
            #3;
            hl_rx_valid = 1'b1;
            hl_rx_data = host_nibbles[3:0];
            for (int k = 1; k < host_count; k++) begin
                @(posedge hl_rx_clk);
                #3;
                hl_rx_data = host_nibbles[k * 4 +: 4];
            end
        end else if (host_op == HOST_LOAD) begin
            @(posedge hl_rx_clk);
            #3;
            load_first_cycle = cycle;
            hl_rx_valid = 1'b1;
            hl_rx_data = CMD_LOAD_SPECTRUM;
            @(posedge hl_rx_clk);
            #3;
            hl_rx_data = 4'(host_buffer);
            for (int e = 0; e < host_entries; e++) begin
                value = (e >= host_poison) ? 16'h9999 : spectra[host_spectrum * ENTRIES + e];
                for (int k = 0; k < 4; k++) begin
                    @(posedge hl_rx_clk);
                    #3;
                    hl_rx_data = value[k * 4 +: 4];
                end
            end
        end
        if (host_op == HOST_PACKET || host_op == HOST_REQUEST || host_op == HOST_LOAD) begin
            @(posedge hl_rx_clk);
            host_last_edge = link_edge;
            host_last_cycle = cycle;
            #3;
            hl_rx_valid = 1'b0;
            hl_rx_data = 4'h0;
            if (host_op == HOST_LOAD) begin
                load_last_cycle = cycle;
            end
        end

        // Take the oldest response
        if (host_op == HOST_RESPONSE || host_op == HOST_REQUEST) begin
            waited = 0;
            while (resp_rd == resp_wr && waited < 4000) begin
                @(posedge clk);
                waited++;
            end
            if (resp_rd == resp_wr) begin
                host_data = '0;
                host_length = 0;
                host_start = 0;
                if (host_op == HOST_REQUEST)
                    fail($sformatf("no response to %s", host_what));
            end else begin
                host_data = resp_data[resp_rd % 64];
                host_length = resp_len[resp_rd % 64];
                host_start = resp_start[resp_rd % 64];
                resp_rd++;
                if (host_op == HOST_REQUEST && !queued && !test_mode &&
                    host_start - host_last_edge > RESPONSE_LATENCY)
                    fail($sformatf("%s answered %0d link cycles after its last nibble", host_what,
                                   host_start - host_last_edge));
            end
        end

        // Stop the link clock 4 cycles after the last nibble or response
        if (host_op == HOST_REST) begin
            repeat (4) @(posedge hl_rx_clk);
            link_on = 1'b0;
        end
        host_done = 1'b1;
    end

    task automatic host_call(input int op);
        host_op = op;
        host_request = 1'b1;
        wait (host_done);
        host_done = 1'b0;
    endtask

    task automatic link_wake();
        if (!link_on) begin
            link_on = 1'b1;
            #1;
        end
    endtask

    task automatic link_rest();
        if (link_sleep)
            host_call(HOST_REST);
    endtask

    // Nibble k of a short packet sits at bits [4k+3:4k]; first_edge > 0 pins the edge that samples nibble 0
    task automatic send_packet(input logic [127:0] nibbles, input int count, input longint first_edge,
                               output longint last_edge);
        host_nibbles = nibbles;
        host_count = count;
        host_first_edge = first_edge;
        host_call(HOST_PACKET);
        last_edge = host_last_edge;
    endtask

    task automatic command(input logic [127:0] nibbles, input int count);
        longint last_edge;
        send_packet(nibbles, count, 0, last_edge);
        link_rest();
    endtask

    task automatic wait_response(input string what);
        host_call(HOST_RESPONSE);
        if (host_length == 0)
            fail($sformatf("no response to %s", what));
    endtask

    // Send a request and take its response, checking the latency when nothing was ahead of it
    task automatic request(input logic [127:0] nibbles, input int count, input string what);
        host_nibbles = nibbles;
        host_count = count;
        host_first_edge = 0;
        host_what = what;
        host_call(HOST_REQUEST);
        link_rest();
    endtask

    task automatic check_no_response(input int link_cycles, input string what);
        repeat (link_cycles) @(posedge hl_rx_clk);
        if (resp_rd != resp_wr || rx_active) begin
            fail($sformatf("unexpected response (%0d nibbles, code 0x%0h) %s",
                           rx_active ? rx_len : resp_len[resp_rd % 64],
                           rx_active ? rx_buffer[3:0] : resp_data[resp_rd % 64][3:0], what));
            while (rx_active)
                @(posedge hl_rx_clk);
            resp_rd = resp_wr;
        end
    endtask

    // Register access
    task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
        command({data, address, CMD_WRITE_REG}, 11);
    endtask

    function automatic logic [31:0] parse_read_reg(input logic [7:0] address);
        if (host_length != 11 || host_data[3:0] != CMD_READ_REG || host_data[11:4] != address) begin
            fail($sformatf("READ_REG 0x%02x response malformed: %0d nibbles, code 0x%0h, address 0x%02x",
                           address, host_length, host_data[3:0], host_data[11:4]));
            return 32'hDEAD_BEEF;
        end
        return host_data[43:12];
    endfunction

    task automatic read_reg(input logic [7:0] address, output logic [31:0] value);
        request({address, CMD_READ_REG}, 3, "READ_REG");
        value = parse_read_reg(address);
    endtask

    task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        read_reg(address, value);
        check_value(value, expected, what);
    endtask

    task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
        logic [31:0] value;
        read_reg(REG_STATUS, value);
        if ((value & mask) !== expected)
            fail($sformatf("STATUS 0x%03x, expected 0x%03x under mask 0x%03x %s", value, expected, mask, what));
    endtask

    // Make sure every command sent so far has taken effect
    task automatic sync_link();
        expect_reg(REG_ID, ID_VALUE, "ID");
        repeat (4) @(posedge clk);
    endtask

    task automatic expect_refusal(input logic [3:0] code, input int reason, input string what);
        logic [31:0] value;
        read_reg(REG_EVENTS, value);
        if ((value & EV_REFUSED) == 0)
            fail($sformatf("REFUSED not set after %s", what));
        expect_reg(REG_REFUSAL, {24'h0, 4'(reason), code}, $sformatf("REFUSAL after %s", what));
        command({8'(EV_REFUSED), CMD_ACK_EVENTS}, 3);
    endtask

    task automatic expect_events(input logic [31:0] expected, input string what);
        expect_reg(REG_EVENTS, expected, $sformatf("EVENTS %s", what));
    endtask

    task automatic clear_events();
        command({8'h1F, CMD_ACK_EVENTS}, 3);
    endtask

    // Search commands
    task automatic hypothesis(input logic [7:0] tag, input int buffer, input logic [31:0] frequency);
        command({frequency, 4'(buffer), tag, CMD_HYPOTHESIS}, 12);
    endtask

    task automatic hypothesis_row(input logic [7:0] tag, input int buffer, input int row);
        hypothesis(tag, buffer, hypotheses[row][223:192]);
    endtask

    task automatic ack_result(input logic [7:0] tag);
        command({tag, CMD_ACK_RESULT}, 3);
    endtask

    task automatic read_result();
        request({124'h0, CMD_READ_RESULT}, 1, "READ_RESULT");
    endtask

    // Result checks against the model's rows, on the last response taken
    function automatic logic [31:0] row_scale(input int row);
        return {8'h0, hypotheses[row][247:224]};
    endfunction

    function automatic int row_spectrum(input int row);
        return int'(hypotheses[row][255:248]);
    endfunction

    // Spectrum buffer that holds a row's spectrum while both buffers hold those of rows 0 and 1
    function automatic int row_buffer(input int row);
        if (row_spectrum(row) == row_spectrum(0))
            return 0;
        if (row_spectrum(row) != row_spectrum(1))
            fail($sformatf("row %0d needs a spectrum that neither buffer holds", row));
        return 1;
    endfunction

    function automatic bit result_empty();
        return host_length == RESULT_NIBBLES && host_data[3:0] == CMD_READ_RESULT && host_data[211:4] == '0;
    endfunction

    function automatic bit result_framed(input string what);
        if (host_length != RESULT_NIBBLES || host_data[3:0] != CMD_READ_RESULT) begin
            fail($sformatf("%s: result response has %0d nibbles, code 0x%0h", what, host_length, host_data[3:0]));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic void check_result(input logic [7:0] tag, input int row, input string what);
        logic [15:0] saturation;
        logic [7:0]  status;
        logic [11:0] phase;
        logic [31:0] magnitude;
        int          mismatches;
        saturation = hypotheses[row][191:176];
        status = RES_HELD | RES_DONE | (saturation != 0 ? RES_SATURATED : 8'h00);
        mismatches = 0;
        if (!result_framed(what))
            return;
        if (host_data[11:4] != tag)
            fail($sformatf("%s: tag 0x%02x, expected 0x%02x", what, host_data[11:4], tag));
        if (host_data[19:12] != status)
            fail($sformatf("%s: status 0x%02x, expected 0x%02x", what, host_data[19:12], status));
        if (host_data[35:20] != saturation)
            fail($sformatf("%s: saturation count %0d, expected %0d", what, host_data[35:20], saturation));
        for (int k = 0; k < 4; k++) begin
            phase = host_data[36 + 44 * k +: 12];
            magnitude = host_data[48 + 44 * k +: 32];
            if (phase != {1'b0, hypotheses[row][44 * k + 32 +: 11]} || magnitude != hypotheses[row][44 * k +: 32]) begin
                fail($sformatf("%s: peak %0d at %0d M %0d, model %0d M %0d", what, k, phase, magnitude,
                               hypotheses[row][44 * k + 32 +: 11], hypotheses[row][44 * k +: 32]));
                mismatches++;
            end
        end
        if (mismatches == 0)
            note($sformatf("%s: tag 0x%02x, peak %0d M %0d, saturation %0d, matches model row %0d", what, tag,
                           host_data[47:36], host_data[79:48], host_data[35:20], row));
    endfunction

    function automatic void check_invalid_result(input logic [7:0] tag, input string what);
        if (!result_framed(what))
            return;
        if (host_data[11:4] != tag)
            fail($sformatf("%s: tag 0x%02x, expected 0x%02x", what, host_data[11:4], tag));
        if (host_data[19:12] != (RES_HELD | RES_STORE_INVALID))
            fail($sformatf("%s: status 0x%02x, expected HELD and STORE_INVALID only", what, host_data[19:12]));
        if (host_data[211:20] != '0)
            fail($sformatf("%s: saturation count or peaks not 0 without a search", what));
    endfunction

    task automatic expect_result(input logic [7:0] tag, input int row, input string what);
        read_result();
        check_result(tag, row, what);
    endtask

    task automatic expect_invalid_result(input logic [7:0] tag, input string what);
        read_result();
        check_invalid_result(tag, what);
    endtask

    task automatic expect_no_result(input string what);
        read_result();
        if (!result_empty())
            fail($sformatf("%s: READ_RESULT with no set held gave %0d nibbles, tag 0x%02x, status 0x%02x",
                           what, host_length, host_data[11:4], host_data[19:12]));
    endtask

    // Spectrum load, with every entry from poison_from on replaced by nibbles that read as BIST
    task automatic load_spectrum(input int buffer, input int spectrum, input int entries, input int poison_from);
        host_buffer = buffer;
        host_spectrum = spectrum;
        host_entries = entries;
        host_poison = poison_from;
        host_call(HOST_LOAD);
        link_rest();
    endtask

    task automatic load_full(input int buffer, input int spectrum);
        note($sformatf("loading spectrum %0d into buffer %0d", spectrum, buffer));
        load_spectrum(buffer, spectrum, ENTRIES, ENTRIES);
    endtask

    // Front-end server: the sample for an edge is driven 5 ns after the previous edge
    bit fe_request = 1'b0;
    int fe_count = 0;
    bit fe_from_capture = 1'b0;
    int fe_first = 0;

    function automatic logic [3:0] capture_sample(input int n);
        return capture_words[n / 16][(n % 16) * 4 +: 4];
    endfunction

    always begin : front_end
        logic [3:0] sample;
        wait (fe_request);
        fe_request = 1'b0;
        sample = fe_from_capture ? capture_sample(fe_first) : 4'($urandom);
        {fe_i, fe_q} = sample;
        #(fe_half);
        for (int k = 0; k < fe_count; k++) begin
            fe_edge = fe_edge + 1;
            fe_clk = 1'b1;
            fe_last_edge_cycle = cycle;
            #5;
            if (k + 1 < fe_count) begin
                sample = fe_from_capture ? capture_sample(fe_first + k + 1) : 4'($urandom);
                {fe_i, fe_q} = sample;
            end
            #(fe_half - 5.0);
            fe_clk = 1'b0;
            #(fe_half);
        end
        fe_busy = 1'b0;
    end

    task automatic fe_wait();
        while (fe_busy)
            @(posedge clk);
    endtask

    task automatic fe_start(input int count, input bit from_capture, input int first);
        fe_wait();
        fe_count = count;
        fe_from_capture = from_capture;
        fe_first = first;
        fe_busy = 1'b1;
        fe_request = 1'b1;
    endtask

    task automatic fe_run(input int count, input bit from_capture, input int first);
        fe_start(count, from_capture, first);
        fe_wait();
    endtask

    // Play junk so that the next edge takes the first sample of a word
    task automatic fe_align(input int extra_words);
        int count;
        if (fe_edge < 2)
            count = 2 - int'(fe_edge);
        else
            count = (16 - int'((fe_edge - 2) % 16)) % 16;
        fe_run(count + 16 * extra_words, 1'b0, 0);
    endtask

    // Resets
    task automatic power_up();
        rst_n = 1'b0;
        hl_rst_n = 1'b0;
        fe_rst_n = 1'b0;
        link_on = !test_mode;
        repeat (8) @(posedge hl_rx_clk);
        fe_run(4, 1'b0, 0);
        @(negedge hl_rx_clk);
        rst_n = 1'b1;
        hl_rst_n = 1'b1;
        fe_rst_n = 1'b1;
        fe_edge = 0;
        repeat (6) @(posedge hl_rx_clk);
        out_of_reset = 1'b1;
        check(hl_irq === 1'b0, "hl_irq high after reset");
        check(hl_tx_valid === 1'b0, "hl_tx_valid high after reset");
        note("out of reset");
    endtask

    // Pulse one reset pin, released at a falling link edge; returns the link edge count at release
    task automatic pulse_reset(input int which, input int link_cycles, output longint release_edge);
        @(negedge hl_rx_clk);
        case (which)
            0: rst_n = 1'b0;
            1: hl_rst_n = 1'b0;
            default: fe_rst_n = 1'b0;
        endcase
        repeat (link_cycles) @(negedge hl_rx_clk);
        case (which)
            0: rst_n = 1'b1;
            1: hl_rst_n = 1'b1;
            default: fe_rst_n = 1'b1;
        endcase
        if (which != 1)
            fe_edge = 0;
        release_edge = link_edge;
    endtask

    // Interrupt waits
    task automatic wait_irq(input bit level, input int max_cycles, input string what);
        int waited;
        waited = 0;
        while (hl_irq !== level && waited < max_cycles) begin
            @(posedge clk);
            waited++;
        end
        if (hl_irq !== level)
            fail($sformatf("hl_irq not %0d within %0d cycles %s", level, max_cycles, what));
    endtask

    // Wait for the given number of hl_irq rises since reset
    task automatic wait_rises(input int count, input int max_cycles, input string what);
        int waited;
        waited = 0;
        while (irq_rises < count && waited < max_cycles) begin
            @(posedge clk);
            waited++;
        end
        if (irq_rises < count)
            fail($sformatf("hl_irq did not rise within %0d cycles %s", max_cycles, what));
    endtask

    // Wait for a result set to be held, after every earlier command has taken effect
    task automatic wait_result(input int max_cycles, input string what);
        sync_link();
        wait_irq(1'b1, max_cycles, what);
        expect_status(ST_HELD, ST_HELD, $sformatf("with hl_irq high %s", what));
    endtask

    // Wait for hl_irq with the link idle
    // No delay is specified for an event, so the response bound of 40 link cycles stands in.
    task automatic expect_irq_alone(input string what);
        int waited;
        waited = 0;
        while (hl_irq !== 1'b1 && waited < RESPONSE_LATENCY) begin
            @(posedge hl_rx_clk);
            waited++;
        end
        if (hl_irq !== 1'b1)
            fail($sformatf("hl_irq low %0d link cycles after %s, with the link idle", RESPONSE_LATENCY, what));
        else
            note($sformatf("hl_irq high %0d link cycles after %s", waited, what));
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_until_cycle(input longint target);
        while (cycle < target)
            @(posedge clk);
    endtask

    // Capture helpers
    task automatic start_capture(input int junk_words);
        fe_align(junk_words);
        command({124'h0, CMD_CAPTURE}, 1);
        expect_status(ST_CAPTURE | ST_VALID, ST_CAPTURE, "after CAPTURE");
    endtask

    task automatic expect_capture_done(input string what);
        logic [31:0] value;
        int polls;
        fe_wait();
        polls = 0;
        value = 0;
        while ((value & EV_CAPTURE_DONE) == 0 && polls < 20) begin
            wait_cycles(50);
            read_reg(REG_EVENTS, value);
            polls++;
        end
        check((value & EV_CAPTURE_DONE) != 0, $sformatf("CAPTURE_DONE %s", what));
        check((value & EV_CAPTURE_FAILED) == 0, $sformatf("CAPTURE_FAILED set %s", what));
        expect_reg(REG_CAPTURE_WORDS, WORDS, "CAPTURE_WORDS after a full capture");
        expect_status(ST_CAPTURE | ST_VALID, ST_VALID, "after a full capture");
        command({8'(EV_CAPTURE_DONE), CMD_ACK_EVENTS}, 3);
        note($sformatf("capture done %s", what));
    endtask

    // Four requests back to back: the third and fourth find one answered and one waiting
    task automatic requests_in_flight();
        longint last_edge;
        logic [31:0] value;
        note("four requests back to back");
        send_packet({124'h0, CMD_READ_RESULT}, 1, 0, last_edge);
        send_packet({116'h0, REG_ID, CMD_READ_REG}, 3, 0, last_edge);
        send_packet({116'h0, REG_SCALE, CMD_READ_REG}, 3, 0, last_edge);
        send_packet({116'h0, REG_IRQ_ENABLE, CMD_READ_REG}, 3, 0, last_edge);
        wait_response("first of four requests");
        check(host_length == RESULT_NIBBLES && host_data[3:0] == CMD_READ_RESULT, "first of four answered out of order");
        wait_response("second of four requests");
        check_value(parse_read_reg(REG_ID), ID_VALUE, "ID, second of four");
        check_no_response(200, "to the third or fourth of four requests");
        read_reg(REG_REFUSAL, value);
        check_value(value, {24'h0, 4'(REASON_BUSY), CMD_READ_REG}, "REFUSAL after four requests");
        clear_events();
    endtask

    // Registers read behind another answer: each read gives the value of the cycle at its last nibble
    task automatic reads_behind_answers();
        longint last_edge;
        logic [31:0] value;
        note("register reads queued behind a result response");

        // Queue a read of EVENTS behind READ_RESULT, with ACK_EVENTS right after it
        write_reg(REG_ID, 32'h0);
        command({124'h0, 4'hE}, 1);
        expect_events(EV_REFUSED | EV_LINK_ERROR, "before the queued reads");
        send_packet({124'h0, CMD_READ_RESULT}, 1, 0, last_edge);
        send_packet({116'h0, REG_EVENTS, CMD_READ_REG}, 3, 0, last_edge);
        send_packet({116'h0, 8'h1F, CMD_ACK_EVENTS}, 3, 0, last_edge);
        wait_response("READ_RESULT ahead of a READ_REG of EVENTS");
        check(result_empty(), "READ_RESULT with no set held did not answer zeros");
        wait_response("READ_REG of EVENTS behind READ_RESULT");
        check_value(parse_read_reg(REG_EVENTS), EV_REFUSED | EV_LINK_ERROR,
                    "EVENTS read behind READ_RESULT and cleared after the read");
        expect_events(32'h0, "after the ACK_EVENTS that followed the queued read");

        // Queue a read of STATUS behind READ_RESULT, with CAPTURE right after it
        send_packet({124'h0, CMD_READ_RESULT}, 1, 0, last_edge);
        send_packet({116'h0, REG_STATUS, CMD_READ_REG}, 3, 0, last_edge);
        send_packet({124'h0, CMD_CAPTURE}, 1, 0, last_edge);
        wait_response("READ_RESULT ahead of a READ_REG of STATUS");
        wait_response("READ_REG of STATUS behind READ_RESULT");
        check_value(parse_read_reg(REG_STATUS), 32'h0, "STATUS read behind READ_RESULT, before CAPTURE");
        expect_status(32'h1FF, ST_CAPTURE, "after the CAPTURE that followed the queued read");

        // Queue a read of CAPTURE_WORDS behind READ_RESULT, with words arriving after it
        fe_align(0);
        send_packet({124'h0, CMD_READ_RESULT}, 1, 0, last_edge);
        send_packet({116'h0, REG_CAPTURE_WORDS, CMD_READ_REG}, 3, 0, last_edge);
        fe_start(16 * 4, 1'b0, 0);
        wait_response("READ_RESULT ahead of a READ_REG of CAPTURE_WORDS");
        wait_response("READ_REG of CAPTURE_WORDS behind READ_RESULT");
        check_value(parse_read_reg(REG_CAPTURE_WORDS), 32'h0, "CAPTURE_WORDS read behind READ_RESULT, before any word");
        fe_wait();
        wait_cycles(50);
        expect_reg(REG_CAPTURE_WORDS, 32'h4, "CAPTURE_WORDS after four words");
        command({124'h0, CMD_ABORT}, 1);
        expect_events(EV_CAPTURE_FAILED, "after ABORT of the capture read behind an answer");

        // Leave no word counted, as a capture aborted before its first word does
        command({124'h0, CMD_CAPTURE}, 1);
        command({124'h0, CMD_ABORT}, 1);
        expect_reg(REG_CAPTURE_WORDS, 32'h0, "CAPTURE_WORDS after ABORT before the first word");
        clear_events();
        read_reg(REG_STATUS, value);
        check_value(value, 32'h0, "STATUS after the queued reads");
    endtask

    // Runs
    task automatic run_registers();
        logic [31:0] reset_values [0:7];
        logic [7:0]  read_only [0:7];
        longint last_edge;

        power_up();

        // Check reset values
        reset_values = '{ID_VALUE, 32'h0, 32'h0, 32'h1F, SCALE_RESET, 32'h0, 32'h0, 32'h0};
        for (int a = 0; a < 8; a++)
            expect_reg(8'(a), reset_values[a], $sformatf("register 0x%02x at reset", a));
        expect_reg(8'h08, 32'h0, "unknown register 0x08");
        expect_reg(8'h7F, 32'h0, "unknown register 0x7F");
        expect_reg(8'hFF, 32'h0, "unknown register 0xFF");
        check(hl_irq === 1'b0, "hl_irq after reset");
        note("reset values checked");

        // Write the two read-write registers
        write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
        expect_reg(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE after writing all ones");
        write_reg(REG_IRQ_ENABLE, 32'h0000_0015);
        expect_reg(REG_IRQ_ENABLE, 32'h15, "IRQ_ENABLE after writing 0x15");
        write_reg(REG_SCALE, 32'hFFFF_FFFF);
        expect_reg(REG_SCALE, SCALE_RESET, "SCALE after writing all ones");
        write_reg(REG_SCALE, 32'h0);
        expect_reg(REG_SCALE, 32'h0, "SCALE after writing 0");
        write_reg(REG_SCALE, 32'h002A_AAAA);
        expect_reg(REG_SCALE, 32'h002A_AAAA, "SCALE after writing 0x2AAAAA");
        write_reg(REG_IRQ_ENABLE, 32'h1F);
        write_reg(REG_SCALE, SCALE_RESET);
        expect_events(32'h0, "after register writes");
        note("read-write registers checked");

        // Refuse writes to read-only and unknown addresses
        read_only = '{REG_ID, REG_STATUS, REG_EVENTS, REG_CAPTURE_WORDS, REG_BIST_FAIL, REG_REFUSAL, 8'h08, 8'hFF};
        for (int k = 0; k < 8; k++) begin
            write_reg(read_only[k], 32'hFFFF_FFFF);
            expect_events(EV_REFUSED, $sformatf("after writing address 0x%02x", read_only[k]));
            check(hl_irq === 1'b1, "hl_irq low while REFUSED is set and enabled");
            expect_reg(REG_REFUSAL, {24'h0, 4'(REASON_READ_ONLY), CMD_WRITE_REG},
                       $sformatf("REFUSAL after writing 0x%02x", read_only[k]));
            command({8'(EV_REFUSED), CMD_ACK_EVENTS}, 3);
            expect_events(32'h0, "after ACK_EVENTS");
            check(hl_irq === 1'b0, "hl_irq high after the only event was cleared");
        end
        expect_reg(REG_ID, ID_VALUE, "ID after refused write");
        expect_reg(REG_STATUS, 32'h0, "STATUS after refused write");
        expect_reg(REG_CAPTURE_WORDS, 32'h0, "CAPTURE_WORDS after refused write");
        expect_reg(REG_BIST_FAIL, 32'h0, "BIST_FAIL after refused write");
        expect_reg(8'h08, 32'h0, "unknown register after refused write");
        note("read-only and unknown addresses refused");

        // Link errors: unknown codes, short and long packets
        for (int code = 0; code < 16; code++) begin
            if (code == 0 || code > 4'hA) begin
                command({124'h0, 4'(code)}, 1);
                expect_events(EV_LINK_ERROR, $sformatf("after code 0x%0h", code));
                clear_events();
            end
        end
        for (int code = 11; code < 16; code++) begin
            command({32'h0000_0001, REG_IRQ_ENABLE, 4'(code)}, 11);
            command({32'h0000_0002, REG_IRQ_ENABLE, CMD_WRITE_REG, 4'(code)}, 12);
            expect_events(EV_LINK_ERROR, $sformatf("after packets with code 0x%0h and fields", code));
            clear_events();
        end
        command({32'h0000_0003, REG_IRQ_ENABLE, CMD_WRITE_REG, 4'h0}, 12);
        expect_events(EV_LINK_ERROR, "after a packet with code 0x0 and fields");
        expect_reg(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE after packets with unknown codes");
        clear_events();
        hypothesis(8'h46, 2, 32'h0);
        expect_events(EV_LINK_ERROR, "after a HYPOTHESIS with buffer nibble 0x2");
        clear_events();
        load_spectrum(8, 0, 4, ENTRIES);
        expect_events(EV_LINK_ERROR, "after a LOAD_SPECTRUM with buffer nibble 0x8");
        expect_status(32'h1FF, 32'h0, "after a LOAD_SPECTRUM with buffer nibble 0x8");
        clear_events();
        sync_link();
        check(hl_irq === 1'b0, "hl_irq high before a short WRITE_REG");
        command({12'h0AB, REG_IRQ_ENABLE, CMD_WRITE_REG}, 6);
        expect_irq_alone("a short WRITE_REG");
        expect_events(EV_LINK_ERROR, "after a short WRITE_REG");
        expect_reg(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE after a short WRITE_REG");
        clear_events();
        command({8'h55, 32'h0000_000C, REG_IRQ_ENABLE, CMD_WRITE_REG}, 13);
        expect_events(EV_LINK_ERROR, "after a long WRITE_REG");
        expect_reg(REG_IRQ_ENABLE, 32'h0C, "IRQ_ENABLE after a long WRITE_REG");
        write_reg(REG_IRQ_ENABLE, 32'h1F);
        clear_events();
        send_packet({8'h77, REG_SCALE, CMD_READ_REG}, 5, 0, last_edge);
        wait_response("a long READ_REG");
        check_value(parse_read_reg(REG_SCALE), SCALE_RESET, "SCALE by a long READ_REG");
        expect_events(EV_LINK_ERROR, "after a long READ_REG");
        clear_events();
        command({12'h345, 4'h0, 8'h66, CMD_HYPOTHESIS}, 7);
        expect_events(EV_LINK_ERROR, "after a short HYPOTHESIS");
        clear_events();
        command({124'h0, CMD_ABORT}, 1);
        command({4'h8, CMD_ACK_EVENTS}, 2);
        expect_events(EV_REFUSED | EV_LINK_ERROR, "after a short ACK_EVENTS");
        clear_events();
        command({124'h0, 4'hE}, 1);
        command({8'h33, 8'(EV_LINK_ERROR), CMD_ACK_EVENTS}, 5);
        expect_events(EV_LINK_ERROR, "after a long ACK_EVENTS that clears LINK_ERROR");
        clear_events();
        command({8'hFF, CMD_CAPTURE}, 3);
        expect_events(EV_LINK_ERROR, "after a long CAPTURE");
        expect_status(ST_CAPTURE, ST_CAPTURE, "after a long CAPTURE");
        command({124'h0, CMD_ABORT}, 1);
        expect_events(EV_LINK_ERROR | EV_CAPTURE_FAILED, "after ABORT of the long CAPTURE");
        clear_events();
        note("link errors checked");

        // Requests in flight
        requests_in_flight();
        reads_behind_answers();

        // Refusals without a capture
        command({124'h0, CMD_ABORT}, 1);
        expect_refusal(CMD_ABORT, REASON_NO_CAPTURE, "ABORT without a capture");
        ack_result(8'h33);
        expect_refusal(CMD_ACK_RESULT, REASON_NO_SET, "ACK_RESULT with no set held");
        hypothesis(8'h44, 1, 32'h0);
        expect_refusal(CMD_HYPOTHESIS, REASON_NOT_LOADED, "HYPOTHESIS on an empty buffer");
        fe_rst_n = 1'b0;
        wait_cycles(10);
        command({124'h0, CMD_CAPTURE}, 1);
        expect_refusal(CMD_CAPTURE, REASON_FE_RESET, "CAPTURE with the front end in reset");
        expect_status(32'h1FF, 32'h0, "after the refused CAPTURE");
        @(negedge hl_rx_clk);
        fe_rst_n = 1'b1;
        fe_edge = 0;
        expect_events(32'h0, "after refusals");
        note("refusals without a capture checked");

        // Spectrum loads, one cut short
        load_full(0, row_spectrum(0));
        expect_status(32'h1FF, ST_SPEC0, "after loading buffer 0");
        load_full(1, row_spectrum(1));
        expect_status(32'h1FF, ST_SPEC0 | ST_SPEC1, "after loading both buffers");
        check(hl_irq === 1'b0, "hl_irq high before a short LOAD_SPECTRUM");
        load_spectrum(1, row_spectrum(1), 100, ENTRIES);
        expect_irq_alone("a short LOAD_SPECTRUM");
        expect_events(EV_LINK_ERROR, "after a short LOAD_SPECTRUM");
        expect_status(32'h1FF, ST_SPEC0, "after a short reload of buffer 1");
        clear_events();
        hypothesis(8'h45, 1, 32'h0);
        expect_refusal(CMD_HYPOTHESIS, REASON_NOT_LOADED, "HYPOTHESIS on a cut-short buffer");

        // Result and event indications are independent
        hypothesis(8'h21, 0, 32'h0);
        wait_result(2000, "after a hypothesis on an invalid store");
        expect_status(ST_HELD, ST_HELD, "with a result held");
        expect_invalid_result(8'h21, "hypothesis on an invalid store");
        command({124'h0, CMD_ABORT}, 1);
        sync_link();
        ack_result(8'h21);
        sync_link();
        check(hl_irq === 1'b1, "releasing a result cleared the REFUSED indication");
        expect_events(EV_REFUSED, "after ACK_RESULT");
        command({8'(EV_REFUSED), CMD_ACK_EVENTS}, 3);
        sync_link();
        check(hl_irq === 1'b0, "hl_irq high with nothing held or set");
        hypothesis(8'h22, 0, 32'h0);
        wait_result(2000, "after a second hypothesis on an invalid store");
        command({124'h0, CMD_ABORT}, 1);
        sync_link();
        command({8'(EV_REFUSED), CMD_ACK_EVENTS}, 3);
        sync_link();
        check(hl_irq === 1'b1, "clearing an event cleared the result indication");
        ack_result(8'h22);
        sync_link();
        check(hl_irq === 1'b0, "hl_irq high after the result was released");

        // Mask events with IRQ_ENABLE, results are never masked
        write_reg(REG_IRQ_ENABLE, EV_LINK_ERROR);
        command({124'h0, CMD_ABORT}, 1);
        sync_link();
        check(hl_irq === 1'b0, "hl_irq high for a masked event");
        command({124'h0, 4'hF}, 1);
        sync_link();
        check(hl_irq === 1'b1, "hl_irq low for an enabled LINK_ERROR");
        write_reg(REG_IRQ_ENABLE, EV_REFUSED);
        sync_link();
        check(hl_irq === 1'b1, "hl_irq low after enabling the set REFUSED event");
        write_reg(REG_IRQ_ENABLE, 32'h0);
        sync_link();
        check(hl_irq === 1'b0, "hl_irq high with every event masked");
        expect_events(EV_REFUSED | EV_LINK_ERROR, "while masked");
        hypothesis(8'h23, 0, 32'h0);
        wait_result(2000, "for a result with every event masked");
        hypothesis(8'h24, 0, 32'h0);
        sync_link();
        ack_result(8'h24);
        expect_refusal(CMD_ACK_RESULT, REASON_NO_SET, "ACK_RESULT with the waiting set's tag");
        expect_invalid_result(8'h23, "first of two invalid-store results");
        ack_result(8'h23);
        wait_result(2000, "for the second invalid-store result");
        expect_invalid_result(8'h24, "second of two invalid-store results");
        ack_result(8'h24);
        sync_link();
        check(hl_irq === 1'b0, "hl_irq high after both results were released");
        expect_no_result("after both results were released");
        write_reg(REG_IRQ_ENABLE, 32'h1F);
        sync_link();
        check(hl_irq === 1'b1, "hl_irq low after enabling set events");
        clear_events();
        sync_link();
        check(hl_irq === 1'b0, "hl_irq high after ACK_EVENTS of every event");
        note("interrupt levels checked");

        // Capture with dropped words before it, then refusals during capture and search
        write_reg(REG_SCALE, row_scale(0));
        fe_align(3);
        wait_cycles(100);
        expect_reg(REG_CAPTURE_WORDS, 32'h0, "CAPTURE_WORDS after words outside a capture");
        expect_events(32'h0, "after words outside a capture");
        start_capture(0);
        fe_start(SAMPLES, 1'b1, 0);
        hypothesis_row(8'h31, 0, 0);
        expect_status(ST_CAPTURE | ST_VALID | ST_RUNNING | ST_WAITING | ST_HELD, ST_CAPTURE | ST_RUNNING,
                      "with a hypothesis queued behind a capture");
        hypothesis_row(8'h32, 0, 4);
        expect_status(ST_RUNNING | ST_WAITING, ST_RUNNING | ST_WAITING, "with two hypotheses queued behind a capture");
        hypothesis_row(8'h33, 0, 8);
        expect_refusal(CMD_HYPOTHESIS, REASON_WAITING, "a second waiting HYPOTHESIS");
        command({124'h0, CMD_CAPTURE}, 1);
        expect_refusal(CMD_CAPTURE, REASON_BUSY, "CAPTURE during a capture");
        command({124'h0, CMD_BIST}, 1);
        expect_refusal(CMD_BIST, REASON_BUSY, "BIST during a capture");
        note("loading a spectrum into the buffer of the queued hypothesis");
        load_spectrum(0, row_spectrum(1), ENTRIES, ENTRIES);
        expect_events(EV_REFUSED, "after the refused load");
        expect_refusal(CMD_LOAD_SPECTRUM, REASON_IN_USE, "LOAD_SPECTRUM of the queued hypothesis's buffer");
        load_spectrum(0, row_spectrum(1), 7, ENTRIES);
        expect_events(EV_REFUSED, "after a short refused load");
        expect_refusal(CMD_LOAD_SPECTRUM, REASON_IN_USE, "a short LOAD_SPECTRUM of a buffer in use");
        expect_status(ST_SPEC0, ST_SPEC0, "after the refused load");
        expect_capture_done("with a hypothesis queued");

        // Refusals while a search runs
        command({124'h0, CMD_CAPTURE}, 1);
        expect_refusal(CMD_CAPTURE, REASON_BUSY, "CAPTURE during a hypothesis");
        command({124'h0, CMD_BIST}, 1);
        expect_refusal(CMD_BIST, REASON_BUSY, "BIST during a hypothesis");
        wait_result(30000, "for the hypothesis after the capture");
        expect_result(8'h31, 0, "hypothesis after refusals");
        ack_result(8'h31);
        wait_result(30000, "for the waiting hypothesis");
        expect_result(8'h32, 4, "waiting hypothesis");
        ack_result(8'h32);
        sync_link();
        expect_status(32'h1FF, ST_VALID | ST_SPEC0, "at the end");
        expect_events(32'h0, "at the end");
        check(hl_irq === 1'b0, "hl_irq high at the end");
    endtask

    task automatic run_workload();
        longint c1, c2, c3, c4;
        longint span, worst;
        longint start_load;
        real    peak_end, peak_begin;
        longint h1_start;
        int     rise;

        power_up();
        write_reg(REG_SCALE, row_scale(0));

        // Capture with both spectra loaded on the side
        start_capture(1);
        fe_start(SAMPLES, 1'b1, 0);
        load_full(0, row_spectrum(0));
        load_full(1, row_spectrum(1));
        expect_capture_done("in the workload");
        expect_status(32'h1FF, ST_VALID | ST_SPEC0 | ST_SPEC1, "before the hypotheses");

        // First two hypotheses, one running and one waiting
        rise = irq_rises;
        hypothesis_row(8'h10, 0, 0);
        h1_start = cycle;
        hypothesis_row(8'h11, 1, 1);
        expect_status(ST_RUNNING | ST_WAITING, ST_RUNNING | ST_WAITING, "with two hypotheses queued");
        wait_rises(rise + 1, 40000, "for the first hypothesis");
        c1 = irq_rise_cycle[rise];
        note($sformatf("first hypothesis done after %0d cycles", c1 - h1_start));
        expect_result(8'h10, 0, "workload hypothesis 1");
        ack_result(8'h10);
        hypothesis_row(8'h12, 1, 3);

        // Start the next spectrum load so that it spans the second hypothesis's transforms
        start_load = c1 + (c1 - h1_start) - 15000;
        if (start_load < cycle)
            start_load = cycle;
        wait_until_cycle(start_load);
        load_full(0, row_spectrum(2));
        wait_rises(rise + 2, 40000, "for the second hypothesis");
        c2 = irq_rise_cycle[rise + 1];
        expect_result(8'h11, 1, "workload hypothesis 2");
        ack_result(8'h11);
        hypothesis_row(8'h13, 0, 2);

        // The peak-power window ends 100 cycles before the second completion and spans 11,300 cycles, which
        // keeps it inside that hypothesis's forward and inverse transforms; the load must cover all of it
        peak_end = irq_rise_time[rise + 1] - 100.0 * clk_period;
        peak_begin = peak_end - 11300.0 * clk_period;
        check(load_first_cycle <= c2 - 11400 && load_last_cycle >= c2 - 100,
              $sformatf("spectrum load (cycles %0d to %0d) does not cover the window before %0d",
                        load_first_cycle, load_last_cycle, c2));

        // Third and fourth hypotheses
        wait_rises(rise + 3, 40000, "for the third hypothesis");
        c3 = irq_rise_cycle[rise + 2];
        expect_result(8'h12, 3, "workload hypothesis 3");
        ack_result(8'h12);
        wait_rises(rise + 4, 40000, "for the fourth hypothesis");
        c4 = irq_rise_cycle[rise + 3];
        expect_result(8'h13, 2, "workload hypothesis 4");
        ack_result(8'h13);
        sync_link();
        check(hl_irq === 1'b0, "hl_irq high after the last result");
        check(irq_rises == rise + 4, "hl_irq rose more than once for one result");
        expect_events(32'h0, "after the workload");

        // Report the figures
        note($sformatf("completion intervals %0d, %0d, %0d cycles", c2 - c1, c3 - c2, c4 - c3));
        worst = c2 - c1;
        span = c3 - c2;
        worst = span > worst ? span : worst;
        span = c4 - c3;
        worst = span > worst ? span : worst;
        $display("FIGURE cycles_per_hypothesis %0d", worst);
        $display("FIGURE cycles %0d", worst);
        $display("FIGURE peak_begin_ns %0d", longint'(peak_begin));
        $display("FIGURE peak_end_ns %0d", longint'(peak_end));
        check(worst <= CYCLE_TARGET, $sformatf("%0d cycles per hypothesis, target %0d", worst, CYCLE_TARGET));

        // One more schedule on the last spectrum
        write_reg(REG_SCALE, row_scale(7));
        hypothesis_row(8'h14, 0, 7);
        wait_result(30000, "for the hypothesis with its own schedule");
        expect_result(8'h14, 7, "hypothesis with its own schedule");
        ack_result(8'h14);

        // Rank two close peaks above 2^23 that share a peak lane, with one shift fewer than before
        check(row_spectrum(10) == row_spectrum(1), "row 10 does not use the spectrum in buffer 1");
        write_reg(REG_SCALE, row_scale(10));
        hypothesis_row(8'h15, 1, 10);
        wait_result(30000, "for the hypothesis with two close large peaks");
        expect_result(8'h15, 10, "two close large peaks in one lane");
        ack_result(8'h15);
        sync_link();
        check(hl_irq === 1'b0, "hl_irq high at the end");
    endtask

    // Send ACK_RESULT so that the release, seen as the fall of hl_irq, lands near a core cycle
    task automatic release_near(input logic [7:0] tag, input longint target, input longint release_delay);
        longint last_edge;
        real    aim;
        link_wake();
        wait_until_cycle(target - release_delay - 60);
        aim = $realtime + real'(target - release_delay - cycle) * clk_period;
        @(posedge hl_rx_clk);
        while ($realtime + 80.0 < aim)
            @(posedge hl_rx_clk);
        send_packet({tag, CMD_ACK_RESULT}, 3, link_edge + 1, last_edge);
        link_rest();
    endtask

    // Release each held set within a few cycles of the end of the next search's transforms
    task automatic release_at_transform_end();
        int         rows [0:4];
        int         offsets [0:2];
        logic [7:0] tag;
        longint     stored [0:4];
        longint     period;
        longint     release_delay;
        longint     transforms_end;
        longint     released;
        longint     expected_store;
        int         rise;
        int         fall;

        rows = '{10, 0, 1, 4, 8};
        offsets = '{-1, 1, 3};
        rise = irq_rises;
        for (int k = 0; k < 2; k++) begin
            write_reg(REG_SCALE, row_scale(rows[k]));
            hypothesis_row(8'(8'h70 + k), row_buffer(rows[k]), rows[k]);
        end
        wait_rises(rise + 1, 40000, "for the first search of the release sweep");
        stored[0] = irq_rise_cycle[rise];

        // Release the first set at once, which times an unblocked search and the release itself
        expect_result(8'h70, rows[0], "first set of the release sweep");
        write_reg(REG_SCALE, row_scale(rows[2]));
        hypothesis_row(8'h72, row_buffer(rows[2]), rows[2]);
        fall = irq_falls;
        ack_result(8'h70);
        wait_irq(1'b0, 200, "after the prompt release");
        release_delay = irq_falls > fall ? irq_fall_cycle[fall] - host_last_cycle : 0;
        wait_rises(rise + 2, 40000, "for the unblocked search");
        stored[1] = irq_rise_cycle[rise + 1];
        period = stored[1] - stored[0];
        note($sformatf("unblocked search every %0d cycles, release %0d cycles after the last nibble",
                       period, release_delay));

        // Aim each later release at the end of the transforms, a few cycles either side
        // The end is not seen at the pins, so it is taken as the unblocked completion less the store delay
        // measured after a late release.
        for (int k = 1; k < 4; k++) begin
            tag = 8'(8'h70 + k);
            expect_result(tag, rows[k], $sformatf("set %0d of the release sweep", k));
            if (k + 2 < 5) begin
                write_reg(REG_SCALE, row_scale(rows[k + 2]));
                hypothesis_row(8'(8'h70 + k + 2), row_buffer(rows[k + 2]), rows[k + 2]);
            end
            transforms_end = stored[k] + period - merge_delay;
            fall = irq_falls;
            release_near(tag, transforms_end + offsets[k - 1], release_delay);
            wait_irq(1'b0, 200, "after an aimed release");
            released = irq_falls > fall ? irq_fall_cycle[fall] : cycle;
            wait_rises(rise + k + 2, 40000, $sformatf("for search %0d of the release sweep", k + 1));
            stored[k + 1] = irq_rise_cycle[rise + k + 1];
            note($sformatf("released %0d cycles from the end of the transforms, next set stored %0d cycles later",
                           released - transforms_end, stored[k + 1] - released));
            check(stored[k + 1] > released, "a set was stored before the held one was released");
            expected_store = stored[k] + period > released + merge_delay ? stored[k] + period : released + merge_delay;
            check(stored[k + 1] <= expected_store + 20,
                  $sformatf("set stored %0d cycles after the later of completion and release",
                            stored[k + 1] - expected_store));
        end
        expect_result(8'h74, rows[4], "last set of the release sweep");
        ack_result(8'h74);
        write_reg(REG_SCALE, row_scale(0));
    endtask

    task automatic run_results();
        longint last_edge;
        int fall;
        int rise;

        power_up();
        link_sleep = 1'b1;
        write_reg(REG_IRQ_ENABLE, 32'h0);
        write_reg(REG_SCALE, row_scale(0));
        start_capture(0);
        fe_start(SAMPLES, 1'b1, 0);
        load_full(0, row_spectrum(0));
        load_full(1, row_spectrum(1));
        expect_capture_done("with the link asleep between packets");

        // Two hypotheses while the host sleeps through both completions
        hypothesis_row(8'h51, 0, 0);
        hypothesis_row(8'hA2, 1, 1);
        note("host asleep until hl_irq");
        check(!link_on, "link clock still running while asleep");
        wait_irq(1'b1, 30000, "for the first of two hypotheses");
        wait_cycles(25000);
        check(hl_irq === 1'b1, "hl_irq fell while a result was held");
        note("woken, reading two results late");
        expect_result(8'h51, 0, "late read of the first result");
        expect_status(ST_HELD, ST_HELD, "with the first result held");

        // Two overlapping reads return the same set
        link_wake();
        send_packet({124'h0, CMD_READ_RESULT}, 1, 0, last_edge);
        send_packet({124'h0, CMD_READ_RESULT}, 1, 0, last_edge);
        wait_response("first overlapping READ_RESULT");
        check_result(8'h51, 0, "first overlapping read");
        wait_response("second overlapping READ_RESULT");
        check_result(8'h51, 0, "second overlapping read");
        link_rest();

        // A wrong tag is refused and releases nothing
        ack_result(8'hA2);
        expect_refusal(CMD_ACK_RESULT, REASON_NO_SET, "ACK_RESULT with a wrong tag");
        expect_result(8'h51, 0, "read after a wrong tag");

        // Read right after the release, during the merge of the waiting set
        link_wake();
        fall = irq_falls;
        rise = irq_rises;
        send_packet({8'h51, CMD_ACK_RESULT}, 3, 0, last_edge);
        send_packet({124'h0, CMD_READ_RESULT}, 1, 0, last_edge);
        wait_response("READ_RESULT during a merge");
        link_rest();
        check(result_empty(), "READ_RESULT right after ACK_RESULT did not answer zeros");
        wait_result(2000, "for the merged second result");
        if (irq_falls > fall && irq_rises > rise) begin
            merge_delay = irq_rise_cycle[rise] - irq_fall_cycle[fall];
            note($sformatf("waiting set stored %0d cycles after the release", merge_delay));
        end else begin
            fail("hl_irq did not fall and rise again around a late release");
        end

        // Release during the set's own response
        link_wake();
        send_packet({124'h0, CMD_READ_RESULT}, 1, 0, last_edge);
        send_packet({8'hA2, CMD_ACK_RESULT}, 3, 0, last_edge);
        wait_response("READ_RESULT released during its response");
        check_result(8'hA2, 1, "read released during its response");
        link_rest();
        sync_link();
        check(hl_irq === 1'b0, "hl_irq high after both results were released");
        expect_no_result("after both results were released");

        // A result read long after it completed
        hypothesis_row(8'h63, 0, 8);
        wait_result(30000, "for a third hypothesis");
        wait_cycles(50000);
        expect_result(8'h63, 8, "read 50,000 cycles late");
        ack_result(8'h63);
        release_at_transform_end();
        load_full(1, row_spectrum(9));
        hypothesis_row(8'h64, 1, 9);
        wait_result(30000, "for the hypothesis on an absent satellite");
        expect_result(8'h64, 9, "absent satellite");
        ack_result(8'h64);

        // Rank four close noise peaks above 2^23 that all come from one peak lane
        check(row_spectrum(11) == row_spectrum(9), "row 11 does not use the spectrum in buffer 1");
        write_reg(REG_SCALE, row_scale(11));
        hypothesis_row(8'h65, 1, 11);
        wait_result(30000, "for the hypothesis with four close peaks in one lane");
        expect_result(8'h65, 11, "four close large peaks in one lane");
        ack_result(8'h65);

        // Rank four noise peaks that all come from the second peak lane
        check(row_spectrum(12) == row_spectrum(9) && row_spectrum(13) == row_spectrum(9),
              "rows 12 and 13 do not use the spectrum in buffer 1");
        write_reg(REG_SCALE, row_scale(12));
        hypothesis_row(8'h66, 1, 12);
        wait_result(30000, "for the hypothesis with four peaks in the second lane");
        expect_result(8'h66, 12, "four noise peaks in the second lane");
        ack_result(8'h66);

        // Peak at entry 1023, which the last butterfly group of the last inverse stage writes
        hypothesis_row(8'h67, 1, 13);
        wait_result(30000, "for the hypothesis with its peak in the last group");
        expect_result(8'h67, 13, "peak in the last group");
        ack_result(8'h67);
        write_reg(REG_SCALE, row_scale(0));
        expect_reg(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written before sleeping");
        expect_status(32'h1FF, ST_VALID | ST_SPEC0 | ST_SPEC1, "at the end");
        check(hl_irq === 1'b0, "hl_irq high at the end");
        link_sleep = 1'b0;
        link_wake();
    endtask

    task automatic run_capture();
        longint rise_cycle;
        int rise;
        logic [31:0] value;
        real abort_leads [0:3];

        abort_leads = '{4.6, 3.8, 3.0, 2.2};

        power_up();
        write_reg(REG_SCALE, row_scale(0));
        load_full(0, row_spectrum(0));

        // Words outside a capture are dropped
        fe_align(3);
        command({124'h0, CMD_ABORT}, 1);
        expect_refusal(CMD_ABORT, REASON_NO_CAPTURE, "ABORT without a capture");
        expect_reg(REG_CAPTURE_WORDS, 32'h0, "CAPTURE_WORDS after words outside a capture");

        // No time limit before the first word
        start_capture(0);
        wait_cycles(3 * CAPTURE_TIMEOUT);
        expect_status(ST_CAPTURE, ST_CAPTURE, "long before the first word");
        expect_events(32'h0, "long before the first word");

        // Timed out after 100 words, with a hypothesis waiting
        hypothesis_row(8'h71, 0, 0);
        rise = irq_rises;
        fe_run(16 * 100, 1'b1, 0);
        note("front end stopped after 100 words");
        wait_irq(1'b1, 2 * CAPTURE_TIMEOUT, "for the capture timeout");
        if (irq_rises > rise) begin
            rise_cycle = irq_rise_cycle[rise];
            note($sformatf("timeout %0d cycles after the last edge", rise_cycle - fe_last_edge_cycle));
            check(rise_cycle - fe_last_edge_cycle >= CAPTURE_TIMEOUT &&
                  rise_cycle - fe_last_edge_cycle <= CAPTURE_TIMEOUT + 40,
                  $sformatf("timeout after %0d cycles", rise_cycle - fe_last_edge_cycle));
        end
        expect_reg(REG_CAPTURE_WORDS, 100, "CAPTURE_WORDS after the timeout");
        expect_status(ST_CAPTURE | ST_VALID | ST_RUNNING | ST_WAITING | ST_HELD, ST_HELD, "after the timeout");
        read_reg(REG_EVENTS, value);
        check((value & EV_CAPTURE_FAILED) != 0, "CAPTURE_FAILED after the timeout");
        check((value & EV_CAPTURE_DONE) == 0, "CAPTURE_DONE after the timeout");
        expect_invalid_result(8'h71, "hypothesis queued on a timed-out capture");
        ack_result(8'h71);
        clear_events();

        // Aborted after 50 words
        start_capture(0);
        fe_run(16 * 50, 1'b1, 0);
        wait_cycles(100);
        command({124'h0, CMD_ABORT}, 1);
        expect_events(EV_CAPTURE_FAILED, "after ABORT");
        expect_reg(REG_CAPTURE_WORDS, 50, "CAPTURE_WORDS after ABORT");
        expect_status(ST_CAPTURE | ST_VALID, 32'h0, "after ABORT");
        clear_events();
        hypothesis_row(8'h72, 0, 0);
        wait_result(2000, "for a hypothesis on an aborted capture");
        expect_invalid_result(8'h72, "hypothesis on an aborted capture");
        ack_result(8'h72);

        // Full capture with a pause shorter than the timeout, and the clock stopped after the last sample
        start_capture(0);
        fe_run(16 * 1000, 1'b1, 0);
        wait_cycles(CAPTURE_TIMEOUT - 600);
        expect_status(ST_CAPTURE, ST_CAPTURE, "after a pause in the front end");
        fe_run(SAMPLES - 16 * 1000, 1'b1, 16 * 1000);
        expect_capture_done("after a pause");

        // Later words are dropped
        fe_run(16 * 5, 1'b0, 0);
        wait_cycles(100);
        expect_reg(REG_CAPTURE_WORDS, WORDS, "CAPTURE_WORDS after words beyond the capture");
        hypothesis_row(8'h73, 0, 0);
        wait_result(30000, "for the hypothesis on the paused capture");
        expect_result(8'h73, 0, "hypothesis on the paused capture");
        ack_result(8'h73);

        // Saturation reported, each search on the SCALE of its acceptance
        write_reg(REG_SCALE, row_scale(5));
        hypothesis_row(8'h74, 0, 5);
        write_reg(REG_SCALE, row_scale(6));
        hypothesis_row(8'h75, 0, 6);
        write_reg(REG_SCALE, row_scale(0));
        expect_status(ST_RUNNING | ST_WAITING, ST_RUNNING | ST_WAITING, "with SCALE written between hypotheses");
        wait_result(30000, "for the saturating hypothesis");
        expect_result(8'h74, 5, "saturating hypothesis");
        ack_result(8'h74);
        wait_result(30000, "for the hypothesis at the reset schedule");
        expect_result(8'h75, 6, "hypothesis at the reset schedule");
        ack_result(8'h75);

        // A new capture marks the store not valid
        start_capture(0);
        expect_status(ST_VALID, 32'h0, "after CAPTURE on a valid store");
        command({124'h0, CMD_ABORT}, 1);
        expect_events(EV_CAPTURE_FAILED, "after ABORT before the first word");
        expect_reg(REG_CAPTURE_WORDS, 32'h0, "CAPTURE_WORDS after ABORT before the first word");
        clear_events();

        // ABORT against the last word, across the window in which the two meet
        note("ABORT timed against the last word of a capture");
        foreach (abort_leads[k])
            abort_at_last_word(abort_leads[k]);
        sync_link();
        expect_events(32'h0, "at the end");
        check(hl_irq === 1'b0, "hl_irq high at the end");
    endtask

    // ABORT sampled a given number of core cycles before the edge that completes the last word of its capture
    task automatic abort_at_last_word(input real lead_cycles);
        longint      last_edge;
        longint      abort_edge;
        real         abort_time;
        logic [31:0] events;
        logic [31:0] status;
        logic [31:0] words;
        logic [31:0] refusal;
        bit          aborted;
        bit          completed;

        // Leave a REFUSAL that an ABORT refusal would overwrite
        write_reg(REG_ID, 32'h0);
        clear_events();
        start_capture(0);
        fe_run(SAMPLES - 1, 1'b1, 0);
        {fe_i, fe_q} = capture_sample(SAMPLES - 1);

        // Restart the link clock so that ABORT is sampled half a core cycle after a clk edge, which keeps the
        // sweep's steps below one cycle at the core
        link_on = 1'b0;
        #25;
        @(posedge clk);
        abort_time = $realtime + 5.5 * clk_period;
        #(abort_time - 40.0 - $realtime);
        link_on = 1'b1;
        #1;
        abort_edge = link_edge + 2;

        // Play the last sample by hand, timed from the edge that samples ABORT
        fork
            send_packet({124'h0, CMD_ABORT}, 1, abort_edge, last_edge);
            begin
                #(abort_time + lead_cycles * clk_period - $realtime);
                fe_edge = fe_edge + 1;
                fe_clk = 1'b1;
                #(fe_half);
                fe_clk = 1'b0;
            end
        join
        wait_cycles(100);

        // Either the abort or the last word came first
        read_reg(REG_EVENTS, events);
        read_reg(REG_STATUS, status);
        read_reg(REG_CAPTURE_WORDS, words);
        read_reg(REG_REFUSAL, refusal);
        aborted = events == EV_CAPTURE_FAILED && (status & (ST_CAPTURE | ST_VALID)) == 0 &&
                  refusal == {24'h0, 4'(REASON_READ_ONLY), CMD_WRITE_REG} && (words == WORDS - 1 || words == WORDS);
        completed = events == (EV_CAPTURE_DONE | EV_REFUSED) && (status & (ST_CAPTURE | ST_VALID)) == ST_VALID &&
                    refusal == {24'h0, 4'(REASON_NO_CAPTURE), CMD_ABORT} && words == WORDS;
        if (aborted)
            note($sformatf("ABORT %0.1f cycles before the last word: capture aborted", lead_cycles));
        else if (completed)
            note($sformatf("ABORT %0.1f cycles before the last word: capture done, ABORT refused", lead_cycles));
        else
            fail($sformatf("ABORT %0.1f cycles before the last word: EVENTS 0x%02x, STATUS 0x%03x, CAPTURE_WORDS %0d, REFUSAL 0x%02x",
                           lead_cycles, events, status, words, refusal));
        clear_events();
    endtask


    task automatic run_reset_core();
        longint release_edge;
        longint last_edge;
        int rise;

        power_up();
        write_reg(REG_SCALE, row_scale(0));
        write_reg(REG_IRQ_ENABLE, 32'h0B);
        start_capture(0);
        fe_start(SAMPLES, 1'b1, 0);
        load_full(0, row_spectrum(0));
        expect_capture_done("before the core reset");
        hypothesis_row(8'h81, 0, 0);
        hypothesis_row(8'h82, 0, 4);

        // Core reset inside a spectrum load, with search and front end running
        note("rst_n inside a spectrum load, a hypothesis running and one waiting");
        fork
            load_spectrum(1, row_spectrum(1), ENTRIES, 1200);
            begin
                wait_cycles(9000);
                fe_start(12, 1'b0, 0);
                pulse_reset(0, 50, release_edge);
                note("rst_n released");
            end
        join
        fe_wait();
        rise = irq_rises;
        expect_reg(REG_STATUS, 32'h0, "STATUS after rst_n");
        expect_reg(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE after rst_n");
        expect_reg(REG_SCALE, SCALE_RESET, "SCALE after rst_n");
        expect_reg(REG_CAPTURE_WORDS, 32'h0, "CAPTURE_WORDS after rst_n");
        expect_reg(REG_BIST_FAIL, 32'h0, "BIST_FAIL after rst_n");
        expect_reg(REG_REFUSAL, 32'h0, "REFUSAL after rst_n");
        expect_reg(REG_EVENTS, 32'h0, "EVENTS after rst_n");
        expect_no_result("after rst_n");
        wait_cycles(30000);
        check(irq_rises == rise && hl_irq === 1'b0, "hl_irq rose after rst_n with nothing to report");

        // First packet one edge early is dropped
        pulse_reset(0, 3, release_edge);
        send_packet({32'h0000_0005, REG_IRQ_ENABLE, CMD_WRITE_REG}, 11, release_edge + 3, last_edge);
        expect_reg(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE after a WRITE_REG at the 3rd edge after rst_n");
        expect_events(32'h0, "after a packet at the 3rd edge after rst_n");

        // First packet at the first allowed edge takes effect
        pulse_reset(0, 3, release_edge);
        send_packet({32'h0000_0005, REG_IRQ_ENABLE, CMD_WRITE_REG}, 11, release_edge + 4, last_edge);
        expect_reg(REG_IRQ_ENABLE, 32'h05, "IRQ_ENABLE after a WRITE_REG at the 4th edge after rst_n");
        expect_events(32'h0, "after the packets around rst_n");
        note("first packet after rst_n checked");

        // The front end works after rst_n
        start_capture(0);
        fe_run(16 * 10, 1'b1, 0);
        wait_cycles(100);
        command({124'h0, CMD_ABORT}, 1);
        expect_reg(REG_CAPTURE_WORDS, 10, "CAPTURE_WORDS after rst_n");
        expect_events(EV_CAPTURE_FAILED, "after ABORT");
        clear_events();
    endtask

    task automatic run_reset_link();
        longint release_edge;
        longint last_edge;
        logic [31:0] value;

        power_up();
        write_reg(REG_SCALE, row_scale(0));
        start_capture(0);
        fe_start(SAMPLES, 1'b1, 0);
        load_full(0, row_spectrum(0));
        expect_capture_done("before the link resets");
        hypothesis_row(8'h91, 0, 0);
        hypothesis_row(8'h92, 0, 4);

        // Link reset inside a spectrum load
        note("hl_rst_n inside a spectrum load");
        fork
            load_spectrum(1, row_spectrum(1), ENTRIES, 900);
            begin
                wait_cycles(7000);
                pulse_reset(1, 3, release_edge);
                note("hl_rst_n released");
            end
        join
        expect_status(ST_SPEC1 | ST_LOADING | ST_RUNNING | ST_WAITING | ST_VALID | ST_SPEC0,
                      ST_RUNNING | ST_WAITING | ST_VALID | ST_SPEC0, "after hl_rst_n inside a load");
        read_reg(REG_EVENTS, value);
        check((value & (EV_BIST_DONE | EV_REFUSED)) == 0, "load tail after hl_rst_n was taken as commands");
        expect_reg(REG_BIST_FAIL, 32'h0, "BIST_FAIL after hl_rst_n inside a load");
        expect_reg(REG_SCALE, row_scale(0), "SCALE after hl_rst_n");
        clear_events();

        // Link reset while the host has stopped the link clock inside a packet
        note("hl_rst_n with the link clock stopped inside a spectrum load");
        fork
            load_spectrum(1, row_spectrum(1), ENTRIES, 600);
            begin
                wait_cycles(6000);
                link_on = 1'b0;
                #300;
                hl_rst_n = 1'b0;
                #200;
                hl_rst_n = 1'b1;
                #300;
                link_on = 1'b1;
            end
        join
        expect_status(ST_SPEC1 | ST_LOADING | ST_VALID | ST_SPEC0, ST_VALID | ST_SPEC0,
                      "after hl_rst_n with the link clock stopped");
        read_reg(REG_EVENTS, value);
        check((value & (EV_BIST_DONE | EV_REFUSED)) == 0, "load tail after a stopped-clock reset was taken as commands");
        clear_events();

        // First packet one edge early is dropped, at the first allowed edge it takes effect
        pulse_reset(1, 2, release_edge);
        send_packet({32'h0000_0003, REG_IRQ_ENABLE, CMD_WRITE_REG}, 11, release_edge + 3, last_edge);
        expect_reg(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE after a WRITE_REG at the 3rd edge after hl_rst_n");
        expect_events(32'h0, "after a packet at the 3rd edge after hl_rst_n");
        pulse_reset(1, 2, release_edge);
        send_packet({32'h0000_001B, REG_IRQ_ENABLE, CMD_WRITE_REG}, 11, release_edge + 4, last_edge);
        expect_reg(REG_IRQ_ENABLE, 32'h1B, "IRQ_ENABLE after a WRITE_REG at the 4th edge after hl_rst_n");
        clear_events();
        link_reset_offsets();

        // Both hypotheses complete; the second waits unmerged
        wait_result(40000, "for the first hypothesis");
        wait_cycles(25000);

        // Link reset inside a result response, with a register read pending behind it
        note("hl_rst_n inside a result response");
        send_packet({124'h0, CMD_READ_RESULT}, 1, 0, last_edge);
        send_packet({116'h0, REG_ID, CMD_READ_REG}, 3, 0, last_edge);
        while (!(rx_active && rx_len >= 20))
            @(negedge hl_rx_clk);
        pulse_reset(1, 2, release_edge);
        while (rx_active)
            @(negedge hl_rx_clk);
        wait_response("the READ_RESULT cut by hl_rst_n");
        check(host_length < RESULT_NIBBLES,
              $sformatf("response ran on for %0d nibbles through hl_rst_n", host_length));
        send_packet({124'h0, CMD_READ_RESULT}, 1, release_edge + 4, last_edge);
        wait_response("READ_RESULT after hl_rst_n");
        check_result(8'h91, 0, "first set after hl_rst_n");
        check_no_response(60, "after the READ_RESULT that followed hl_rst_n");

        // Release the first set, then read the second
        ack_result(8'h91);
        wait_result(2000, "for the second set");
        expect_result(8'h92, 4, "second set after hl_rst_n");
        ack_result(8'h92);
        hypothesis(8'h93, 1, hypotheses[1][223:192]);
        expect_refusal(CMD_HYPOTHESIS, REASON_NOT_LOADED, "HYPOTHESIS on the buffer cut by hl_rst_n");
        sync_link();
        check(hl_irq === 1'b0, "hl_irq high at the end");
    endtask

    task automatic run_reset_fe();
        int words_before;
        logic [31:0] value;

        power_up();
        write_reg(REG_SCALE, row_scale(1));
        load_full(0, row_spectrum(0));

        // Front-end reset inside a capture, with a hypothesis waiting and a load on the link
        start_capture(0);
        fe_start(16 * 400, 1'b1, 0);
        hypothesis_row(8'hB1, 0, 0);
        note("fe_rst_n inside a capture and a spectrum load");
        fork
            load_full(1, row_spectrum(1));
            begin
                wait_cycles(4000);
                @(negedge fe_clk);
                words_before = (int'(fe_edge) - 2) / 16;
                fe_rst_n = 1'b0;
                fe_wait();
            end
        join
        expect_status(ST_CAPTURE | ST_VALID | ST_RUNNING | ST_WAITING | ST_HELD | ST_SPEC1,
                      ST_HELD | ST_SPEC1, "after fe_rst_n");
        read_reg(REG_EVENTS, value);
        check((value & EV_CAPTURE_FAILED) != 0, "CAPTURE_FAILED after fe_rst_n");
        read_reg(REG_CAPTURE_WORDS, value);
        check(value == words_before || value == words_before - 1,
              $sformatf("CAPTURE_WORDS %0d after fe_rst_n with %0d words played", value, words_before));
        expect_invalid_result(8'hB1, "hypothesis waiting on a capture cut by fe_rst_n");
        ack_result(8'hB1);
        command({124'h0, CMD_CAPTURE}, 1);
        expect_refusal(CMD_CAPTURE, REASON_FE_RESET, "CAPTURE with fe_rst_n low");
        clear_events();

        // The 3rd edge after release takes the first sample of a word
        @(negedge hl_rx_clk);
        fe_rst_n = 1'b1;
        fe_edge = 0;
        wait_cycles(20);
        command({124'h0, CMD_CAPTURE}, 1);
        expect_status(ST_CAPTURE, ST_CAPTURE, "after CAPTURE following fe_rst_n");
        fe_run(2, 1'b0, 0);
        fe_run(SAMPLES, 1'b1, 0);
        expect_capture_done("from the 3rd edge after fe_rst_n");
        hypothesis_row(8'hB2, 1, 1);
        wait_result(30000, "for the hypothesis after fe_rst_n");
        expect_result(8'hB2, 1, "capture started at the 3rd edge after fe_rst_n");
        ack_result(8'hB2);
        status_at_promotion();
        fe_reset_offsets();
        sync_link();
        check(hl_irq === 1'b0, "hl_irq high at the end");
    endtask

    // Send READ_REG of STATUS so that its last nibble is sampled at a given time; the link clock is restarted so
    // that its edges fall at any fraction of a core cycle
    task automatic read_status_at(input real sample_time, output logic [31:0] value);
        longint last_edge;
        repeat (4) @(posedge hl_rx_clk);
        link_on = 1'b0;
        #(sample_time - 80.0 - $realtime);
        link_on = 1'b1;
        #1;
        send_packet({116'h0, REG_STATUS, CMD_READ_REG}, 3, link_edge + 2, last_edge);
        wait_response("READ_REG of STATUS at a set time");
        value = parse_read_reg(REG_STATUS);
    endtask

    // Read STATUS while a waiting hypothesis takes the place of the one that completes
    task automatic status_at_promotion();
        real         leads [0:5];
        real         period;
        real         expected_rise;
        logic [31:0] value;
        logic [31:0] status_before;
        logic [31:0] status_after;
        int          rise;
        longint      last_edge;

        leads = '{5.8, 6.5, 6.9, 7.2, 7.5, 8.2};
        status_before = ST_VALID | ST_SPEC0 | ST_SPEC1 | ST_RUNNING | ST_WAITING;
        status_after = ST_VALID | ST_SPEC0 | ST_SPEC1 | ST_RUNNING | ST_HELD;
        note("STATUS read around the promotion of a waiting hypothesis");
        expect_status(32'h1FF, ST_VALID | ST_SPEC0 | ST_SPEC1, "before the promotion sweep");

        // Time two searches back to back
        rise = irq_rises;
        hypothesis_row(8'hF0, 0, 1);
        hypothesis_row(8'hF1, 1, 1);
        wait_rises(rise + 1, 40000, "for the first search of the promotion sweep");
        ack_result(8'hF0);
        hypothesis_row(8'hF2, 0, 1);
        wait_rises(rise + 2, 40000, "for the second search of the promotion sweep");
        period = irq_rise_time[rise + 1] - irq_rise_time[rise];
        note($sformatf("searches complete every %0d cycles", irq_rise_cycle[rise + 1] - irq_rise_cycle[rise]));

        // Read STATUS a set number of cycles before each later completion
        for (int k = 0; k < 6; k++) begin
            ack_result(8'(8'hF1 + k));
            hypothesis_row(8'(8'hF3 + k), k % 2, 1);
            expected_rise = irq_rise_time[rise + k + 1] + period;
            read_status_at(expected_rise - leads[k] * clk_period, value);
            wait_rises(rise + k + 3, 40000, "for a search of the promotion sweep");
            check(irq_rise_time[rise + k + 2] > expected_rise - 0.01 && irq_rise_time[rise + k + 2] < expected_rise + 0.01,
                  $sformatf("search completed %0.3f ns from its expected time",
                            irq_rise_time[rise + k + 2] - expected_rise));
            if (value == status_before || value == status_after)
                note($sformatf("STATUS 0x%03x %0.1f cycles before hl_irq rose", value, leads[k]));
            else
                fail($sformatf("STATUS 0x%03x %0.1f cycles before hl_irq rose, expected 0x%03x or 0x%03x",
                               value, leads[k], status_before, status_after));
        end
        ack_result(8'hF7);
        wait_result(40000, "for the last search of the promotion sweep");
        ack_result(8'hF8);

        // A HYPOTHESIS that takes the empty running place shows as running at the first read that can follow it
        send_packet({hypotheses[1][223:192], 4'h0, 8'hF9, CMD_HYPOTHESIS}, 12, 0, last_edge);
        send_packet({116'h0, REG_STATUS, CMD_READ_REG}, 3, 0, last_edge);
        wait_response("READ_REG of STATUS right after HYPOTHESIS");
        check_value(parse_read_reg(REG_STATUS), ST_VALID | ST_SPEC0 | ST_SPEC1 | ST_RUNNING,
                    "STATUS right after a HYPOTHESIS with none running");
        wait_result(40000, "for the hypothesis on the empty running place");
        ack_result(8'hF9);
        sync_link();
        check(hl_irq === 1'b0, "hl_irq high after the promotion sweep");
    endtask

    // Drop fe_rst_n at points around the crossing of a word, while a capture runs, and raise it off the clk edges
    task automatic fe_reset_offsets();
        real         delays [0:5];
        logic [31:0] value;
        longint      word_edge;

        delays = '{2.0, 7.5, 13.0, 18.5, 24.0, 29.5};
        note("fe_rst_n at points inside the core cycle");
        foreach (delays[k]) begin
            start_capture(0);
            word_edge = fe_edge + 16 * 21;
            fe_start(16 * 24, 1'b0, 0);
            while (fe_edge < word_edge)
                @(posedge fe_clk);
            #(delays[k]);
            fe_rst_n = 1'b0;
            fe_wait();
            expect_status(ST_CAPTURE | ST_VALID, 32'h0, $sformatf("after fe_rst_n %0.1f ns after word 21", delays[k]));
            expect_events(EV_CAPTURE_FAILED, $sformatf("after fe_rst_n %0.1f ns after word 21", delays[k]));
            check(hl_irq === 1'b1, "hl_irq low after CAPTURE_FAILED");
            read_reg(REG_CAPTURE_WORDS, value);
            check(value == 20 || value == 21,
                  $sformatf("CAPTURE_WORDS %0d after fe_rst_n %0.1f ns after word 21", value, delays[k]));
            clear_events();
            command({124'h0, CMD_CAPTURE}, 1);
            expect_refusal(CMD_CAPTURE, REASON_FE_RESET, "CAPTURE with fe_rst_n low");
            @(posedge clk);
            #((0.15 * k + 0.1) * clk_period);
            fe_rst_n = 1'b1;
            fe_edge = 0;
            wait_cycles(10);
        end
        expect_events(32'h0, "after the fe_rst_n sweep");
    endtask

    // Drop and raise hl_rst_n at points inside the core cycle, with the link idle
    task automatic link_reset_offsets();
        logic [31:0] value;
        note("hl_rst_n at points inside the core cycle");
        write_reg(REG_IRQ_ENABLE, 32'h1B);
        for (int k = 0; k < 5; k++) begin
            @(posedge clk);
            #((0.19 * k + 0.07) * clk_period);
            hl_rst_n = 1'b0;
            repeat (2) @(posedge hl_rx_clk);
            @(posedge clk);
            #((0.88 - 0.19 * k) * clk_period);
            hl_rst_n = 1'b1;
            repeat (6) @(posedge hl_rx_clk);
            expect_reg(REG_IRQ_ENABLE, 32'h1B, "IRQ_ENABLE after hl_rst_n");
            expect_reg(REG_SCALE, row_scale(0), "SCALE after hl_rst_n");
            read_reg(REG_STATUS, value);
            check((value & (ST_RUNNING | ST_VALID | ST_SPEC0)) == (ST_RUNNING | ST_VALID | ST_SPEC0),
                  $sformatf("STATUS 0x%03x after hl_rst_n with a hypothesis running", value));
            expect_events(32'h0, "after hl_rst_n");
        end
    endtask

    // The faulty macro is named by +sram_fault, which only the bench's macro models read
    function automatic logic [31:0] fault_bit(input string name);
        string units [0:2];
        int    count [0:2];
        int    index;
        units = '{"u_sample_store.u_sram", "u_period_buffer.u_sram", "u_code_store.u_sram"};
        count = '{4, 4, 2};
        for (int u = 0; u < 3; u++) begin
            if (name.len() == units[u].len() + 1 && name.substr(0, units[u].len() - 1) == units[u]) begin
                index = int'(name.getc(name.len() - 1)) - 48;
                if (index >= 0 && index < count[u])
                    return 32'h1 << (4 * u + index);
            end
        end
        fail($sformatf("+sram_fault=%s names no macro", name));
        return 32'h0;
    endfunction

    task automatic run_bist();
        string fault;
        logic [31:0] expected_fail;
        longint begun;
        int rise;

        expected_fail = 32'h0;
        if ($value$plusargs("sram_fault=%s", fault)) begin
            expected_fail = fault_bit(fault);
            note($sformatf("expecting BIST to find the fault in %s", fault));
        end
        power_up();
        write_reg(REG_SCALE, 32'h0012_3456);
        load_full(0, row_spectrum(ROWS));

        // Searches of a constant capture, which saturate, before BIST clears the store
        if (expected_fail == 0) begin
            start_capture(0);
            fe_start(SAMPLES, 1'b1, SAT_CAPTURE);
            expect_capture_done("of the constant capture");
            for (int row = ROWS; row < ROWS + SAT_ROWS; row++) begin
                write_reg(REG_SCALE, row_scale(row));
                hypothesis_row(8'(8'hE0 + row), 0, row);
                wait_result(30000, $sformatf("for constant-capture row %0d", row - ROWS));
                expect_result(8'(8'hE0 + row), row, $sformatf("constant capture row %0d", row - ROWS));
                ack_result(8'(8'hE0 + row));
            end
            write_reg(REG_SCALE, 32'h0012_3456);
        end

        // BIST is refused while a capture runs or a hypothesis waits
        start_capture(0);
        command({124'h0, CMD_BIST}, 1);
        expect_refusal(CMD_BIST, REASON_BUSY, "BIST during a capture");
        hypothesis(8'hC1, 0, 32'h0);
        command({124'h0, CMD_BIST}, 1);
        expect_refusal(CMD_BIST, REASON_BUSY, "BIST with a hypothesis waiting");
        command({124'h0, CMD_ABORT}, 1);
        wait_result(2000, "for the hypothesis on the aborted capture");
        expect_invalid_result(8'hC1, "hypothesis on an aborted capture");
        ack_result(8'hC1);
        clear_events();

        // Run BIST and try every other command during it; only BIST_DONE raises hl_irq meanwhile
        write_reg(REG_IRQ_ENABLE, EV_BIST_DONE);
        sync_link();
        check(hl_irq === 1'b0, "hl_irq high before BIST");
        rise = irq_rises;
        command({124'h0, CMD_BIST}, 1);
        begun = cycle;
        expect_status(ST_BIST, ST_BIST, "during BIST");
        write_reg(REG_SCALE, 32'h0);
        expect_refusal(CMD_WRITE_REG, REASON_BIST, "WRITE_REG during BIST");
        hypothesis(8'hC2, 0, 32'h0);
        expect_refusal(CMD_HYPOTHESIS, REASON_BIST, "HYPOTHESIS during BIST");
        command({124'h0, CMD_CAPTURE}, 1);
        expect_refusal(CMD_CAPTURE, REASON_BIST, "CAPTURE during BIST");
        command({124'h0, CMD_ABORT}, 1);
        expect_refusal(CMD_ABORT, REASON_BIST, "ABORT during BIST");
        command({124'h0, CMD_BIST}, 1);
        expect_refusal(CMD_BIST, REASON_BIST, "BIST during BIST");
        ack_result(8'hC2);
        expect_refusal(CMD_ACK_RESULT, REASON_BIST, "ACK_RESULT during BIST");
        load_spectrum(1, 0, 5, ENTRIES);
        expect_events(EV_REFUSED, "after a short LOAD_SPECTRUM during BIST");
        expect_refusal(CMD_LOAD_SPECTRUM, REASON_BIST, "LOAD_SPECTRUM during BIST");
        command({124'h0, CMD_READ_RESULT}, 1);
        check_no_response(60, "to READ_RESULT during BIST");
        expect_refusal(CMD_READ_RESULT, REASON_BIST, "READ_RESULT during BIST");
        command({8'(EV_REFUSED), CMD_ACK_EVENTS}, 3);
        expect_events(EV_REFUSED, "after ACK_EVENTS during BIST");
        expect_reg(REG_REFUSAL, {24'h0, 4'(REASON_BIST), CMD_ACK_EVENTS}, "REFUSAL after ACK_EVENTS during BIST");
        expect_status(ST_BIST, ST_BIST, "after the refused commands");
        note("commands during BIST refused");

        // Wait for the result
        wait_irq(1'b1, 30000, "for BIST_DONE");
        if (irq_rises > rise)
            note($sformatf("BIST done after %0d cycles", irq_rise_cycle[rise] - begun));
        expect_events(EV_BIST_DONE | EV_REFUSED, "after BIST");
        expect_reg(REG_BIST_FAIL, 32'h8000_0000 | expected_fail, "BIST_FAIL");
        expect_status(32'h1FF, 32'h0, "after BIST");
        expect_reg(REG_SCALE, 32'h0012_3456, "SCALE after BIST");
        expect_reg(REG_IRQ_ENABLE, EV_BIST_DONE, "IRQ_ENABLE after BIST");
        clear_events();
        write_reg(REG_IRQ_ENABLE, 32'h1F);
        hypothesis(8'hC3, 0, 32'h0);
        expect_refusal(CMD_HYPOTHESIS, REASON_NOT_LOADED, "HYPOTHESIS on a buffer after BIST");
        bist_cut_by_reset(expected_fail);
        sync_link();
        check(hl_irq === 1'b0, "hl_irq high at the end");
    endtask

    // Cut BIST with rst_n at points through its run, then run it whole
    task automatic bist_cut_by_reset(input logic [31:0] expected_fail);
        int cuts [0:4];
        cuts = '{3, 1500, 4444, 7001, 9800};
        foreach (cuts[k]) begin
            command({124'h0, CMD_BIST}, 1);
            wait_until_cycle(host_last_cycle + cuts[k]);
            #(0.3 * clk_period);
            rst_n = 1'b0;
            #100;
            rst_n = 1'b1;
            fe_edge = 0;
            note($sformatf("rst_n for 100 ns %0d cycles into BIST", cuts[k]));
            repeat (6) @(posedge hl_rx_clk);
            expect_reg(REG_STATUS, 32'h0, "STATUS after rst_n during BIST");
            expect_reg(REG_BIST_FAIL, 32'h0, "BIST_FAIL after rst_n during BIST");
            expect_events(32'h0, "after rst_n during BIST");
        end
        command({124'h0, CMD_BIST}, 1);
        wait_irq(1'b1, 30000, "for BIST_DONE after the cut runs");
        expect_events(EV_BIST_DONE, "after BIST that follows the cut runs");
        expect_reg(REG_BIST_FAIL, 32'h8000_0000 | expected_fail, "BIST_FAIL after the cut runs");
        expect_status(32'h1FF, 32'h0, "after BIST that follows the cut runs");
        clear_events();
    endtask

    task automatic run_real_fe_clock();
        int words;
        fe_half = 488.28 / 2.0;
        words = 128;
        void'($value$plusargs("fe_words=%d", words));
        power_up();
        write_reg(REG_SCALE, row_scale(2));
        load_full(0, row_spectrum(2));
        start_capture(1);
        fe_start(16 * words, 1'b1, 0);
        note($sformatf("capturing %0d words at 2.048 MHz", words));
        fe_wait();
        wait_cycles(100);
        if (words < WORDS) begin
            expect_status(ST_CAPTURE | ST_VALID, ST_CAPTURE, "during a capture at 2.048 MHz");
            expect_reg(REG_CAPTURE_WORDS, words, "CAPTURE_WORDS at 2.048 MHz");
            command({124'h0, CMD_ABORT}, 1);
            expect_events(EV_CAPTURE_FAILED, "after ABORT at 2.048 MHz");
            expect_reg(REG_CAPTURE_WORDS, words, "CAPTURE_WORDS after ABORT at 2.048 MHz");
            clear_events();
            hypothesis_row(8'hD1, 0, 2);
            wait_result(2000, "for the hypothesis on the aborted capture");
            expect_invalid_result(8'hD1, "hypothesis on a capture aborted at 2.048 MHz");
        end else begin
            expect_capture_done("at 2.048 MHz");
            hypothesis_row(8'hD1, 0, 2);
            wait_result(30000, "for the hypothesis at 2.048 MHz");
            expect_result(8'hD1, 2, "capture at 2.048 MHz");
        end
        ack_result(8'hD1);
        sync_link();
        check(hl_irq === 1'b0, "hl_irq high at the end");
    endtask

    task automatic run_test_mode();
        logic [31:0] value;
        test_mode = 1'b1;
        power_up();
        note("test_mode high, link and front end on clk");
        write_reg(REG_SCALE, 32'h0000_5A5A);
        expect_reg(REG_SCALE, 32'h0000_5A5A, "SCALE in test mode");

        // Each reset pin acts without its synchroniser
        fe_rst_n = 1'b0;
        wait_cycles(4);
        command({124'h0, CMD_CAPTURE}, 1);
        expect_refusal(CMD_CAPTURE, REASON_FE_RESET, "CAPTURE with fe_rst_n low in test mode");
        fe_rst_n = 1'b1;
        wait_cycles(4);
        command({124'h0, CMD_CAPTURE}, 1);
        expect_status(ST_CAPTURE, ST_CAPTURE, "after CAPTURE in test mode");
        wait_cycles(16 * 20);
        read_reg(REG_CAPTURE_WORDS, value);
        check(value > 0 && value < WORDS, $sformatf("CAPTURE_WORDS %0d with the front end on clk", value));
        fe_rst_n = 1'b0;
        wait_cycles(4);
        expect_status(ST_CAPTURE | ST_VALID, 32'h0, "after fe_rst_n in test mode");
        expect_events(EV_CAPTURE_FAILED, "after fe_rst_n in test mode");
        fe_rst_n = 1'b1;
        clear_events();
        @(negedge clk);
        hl_rst_n = 1'b0;
        wait_cycles(4);
        hl_rst_n = 1'b1;
        wait_cycles(4);
        expect_reg(REG_SCALE, 32'h0000_5A5A, "SCALE after hl_rst_n in test mode");
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(4);
        rst_n = 1'b1;
        wait_cycles(4);
        expect_reg(REG_SCALE, SCALE_RESET, "SCALE after rst_n in test mode");
        expect_events(32'h0, "after rst_n in test mode");
        check(hl_irq === 1'b0, "hl_irq high at the end");
    endtask

    // Vectors
    task automatic load_vectors();
        int handle;
        string names [0:7];
        names = '{"tests/cases/capture.hex", "tests/cases/capture_sat.hex", "tests/cases/spectrum_a.hex",
                  "tests/cases/spectrum_b.hex", "tests/cases/spectrum_c.hex", "tests/cases/spectrum_d.hex",
                  "tests/cases/hypotheses.hex", "tests/cases/hypotheses_sat.hex"};
        for (int k = 0; k < 8; k++) begin
            handle = $fopen(names[k], "r");
            if (handle == 0)
                fail($sformatf("cannot read %s", names[k]));
            else
                $fclose(handle);
        end
        for (int k = 0; k < ROWS + SAT_ROWS; k++)
            hypotheses[k] = '1;
        capture_words[WORDS - 1] = '1;
        capture_words[2 * WORDS - 1] = '1;
        $readmemh(names[0], capture_words, 0, WORDS - 1);
        $readmemh(names[1], capture_words, WORDS, 2 * WORDS - 1);
        for (int s = 0; s < 4; s++)
            $readmemh(names[2 + s], spectra, s * ENTRIES, (s + 1) * ENTRIES - 1);
        $readmemh(names[6], hypotheses, 0, ROWS - 1);
        $readmemh(names[7], hypotheses, ROWS, ROWS + SAT_ROWS - 1);
        for (int k = 0; k < ROWS + SAT_ROWS; k++)
            check(hypotheses[k][255:248] < 4, $sformatf("hypothesis row %0d missing", k));
        check(capture_words[2 * WORDS - 1] !== '1, "capture_sat.hex short");
        check(capture_words[WORDS - 1] !== '1, "capture.hex short");
    endtask

    // Watchdog
    initial begin
        real limit_us;
        string name;
        limit_us = 5000.0;

        // Allow for the four full captures of the capture run and the six searches of the promotion sweep
        if ($value$plusargs("test=%s", name) && name == "capture")
            limit_us = 16000.0;
        if ($value$plusargs("test=%s", name) && name == "reset_fe")
            limit_us = 8000.0;
        void'($value$plusargs("watchdog_us=%f", limit_us));
        #(limit_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us", limit_us));
        $display("BENCH FAIL");
        $finish;
    end

    // Test selection, one process per run to keep each coroutine small
    bit run_started = 1'b0;
    bit run_finished = 1'b0;

    initial begin
        wait (run_started);
        if (test_name == "workload") begin
            run_workload();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "registers") begin
            run_registers();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "results") begin
            run_results();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "capture") begin
            run_capture();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "reset_core") begin
            run_reset_core();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "reset_link") begin
            run_reset_link();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "reset_fe") begin
            run_reset_fe();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "bist") begin
            run_bist();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "test_mode") begin
            run_test_mode();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "real_fe_clock") begin
            run_real_fe_clock();
            run_finished = 1'b1;
        end
    end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", clk_period));
        note($sformatf("clk period %0.3f ns", clk_period));

        // Run the front end at another period, such as its own 488.28 ns for the power workload
        if ($value$plusargs("fe_period_ns=%f", fe_period)) begin
            fe_half = fe_period / 2.0;
            note($sformatf("fe_clk period %0.2f ns", fe_period));
        end
        load_vectors();
        if (errors == 0) begin
            case (test_name)
                "workload", "registers", "results", "capture", "reset_core", "reset_link", "reset_fe", "bist",
                "real_fe_clock", "test_mode": begin
                    run_started = 1'b1;
                    wait (run_finished);
                end
                default: fail($sformatf("unknown test %s", test_name));
            endcase
        end
        check_no_response(10, "at the end of the run");
        note($sformatf("done with %0d errors after %0d cycles", errors, cycle));
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
