// Reset X check testbench
`timescale 1ns/10ps

`ifndef TOP
`define TOP sgr_chip
`endif

module reset_xcheck_tb;

    reg clk;
    reg fe_clk;
    reg hl_rx_clk;
    reg rst_n;
    reg fe_rst_n;
    reg hl_rst_n;
    wire hl_tx_clk;
    wire hl_tx_valid;
    wire [3:0] hl_tx_data;
    wire hl_irq;
    wire [3:0] scan_out;

    // Hold the data and test inputs low, as in use
    `TOP dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .fe_clk      (fe_clk),
        .fe_rst_n    (fe_rst_n),
        .fe_i        (2'b00),
        .fe_q        (2'b00),
        .hl_rx_clk   (hl_rx_clk),
        .hl_rst_n    (hl_rst_n),
        .hl_rx_valid (1'b0),
        .hl_rx_data  (4'b0000),
        .hl_tx_clk   (hl_tx_clk),
        .hl_tx_valid (hl_tx_valid),
        .hl_tx_data  (hl_tx_data),
        .hl_irq      (hl_irq),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (4'b0000),
        .scan_out    (scan_out)
    );

    // Run the three clocks at their own periods
    initial begin
        clk = 1'b0;
        forever #4.3475 clk = !clk;
    end

    initial begin
        hl_rx_clk = 1'b0;
        #3.1;
        forever #10.0 hl_rx_clk = !hl_rx_clk;
    end

    initial begin
        fe_clk = 1'b0;
        #7.7;
        forever #244.14 fe_clk = !fe_clk;
    end

    wire [10:0] outputs = {hl_irq, hl_tx_clk, hl_tx_valid, hl_tx_data, scan_out};
    reg checking;
    integer unknown [0:10];
    integer first_unknown [0:10];
    integer bit;
    integer failed;

    // Watch every output from the time the resets have acted
    always @(outputs or checking) begin
        if (checking) begin
            for (bit = 0; bit < 11; bit = bit + 1) begin
                if (outputs[bit] === 1'bx || outputs[bit] === 1'bz) begin
                    if (unknown[bit] == 0)
                        first_unknown[bit] = $realtime;
                    unknown[bit] = unknown[bit] + 1;
                end
            end
        end
    end

    function [8*16-1:0] output_name;
        input integer index;
        begin
            case (index)
                10: output_name = "hl_irq";
                9: output_name = "hl_tx_clk";
                8: output_name = "hl_tx_valid";
                7: output_name = "hl_tx_data[3]";
                6: output_name = "hl_tx_data[2]";
                5: output_name = "hl_tx_data[1]";
                4: output_name = "hl_tx_data[0]";
                3: output_name = "scan_out[3]";
                2: output_name = "scan_out[2]";
                1: output_name = "scan_out[1]";
                default: output_name = "scan_out[0]";
            endcase
        end
    endfunction

    // Watch the core's link and front-end clears, which may change only just after a clk rise
    real last_rise;
    integer clear_changes;
    integer clear_faults;
    reg watching_clears;

    initial begin
        last_rise = -100.0;
        clear_changes = 0;
        clear_faults = 0;
        watching_clears = 1'b0;
    end

    always @(posedge clk) last_rise = $realtime;

`ifdef LINK_CLEAR
    task check_clear;
        input [8*10-1:0] name;
        input value;
        begin
            if (watching_clears) begin
                clear_changes = clear_changes + 1;
                if ($realtime - last_rise > 1.0) begin
                    clear_faults = clear_faults + 1;
                    $display("reset: the %0s clear went to %b %0.3f ns after a clk rise, at %0.3f ns",
                             name, value, $realtime - last_rise, $realtime);
                end
            end
        end
    endtask

    always @(`LINK_CLEAR) check_clear("link", `LINK_CLEAR);
    always @(`FE_CLEAR) check_clear("front end", `FE_CLEAR);
`endif

    // Assert all resets from X, release them together, and run on
    initial begin
        checking = 1'b0;
        for (bit = 0; bit < 11; bit = bit + 1) begin
            unknown[bit] = 0;
            first_unknown[bit] = -1;
        end
        rst_n = 1'bx;
        fe_rst_n = 1'bx;
        hl_rst_n = 1'bx;
        #5;
        rst_n = 1'b0;
        fe_rst_n = 1'b0;
        hl_rst_n = 1'b0;
        $display("reset: all three resets low at %0d ns", $time);

        // Give reset four cycles of fe_clk, the slowest clock, then check through the release
        #1500;
        checking = 1'b1;
        $display("reset: outputs watched from %0d ns", $time);
        #500;
        rst_n = 1'b1;
        fe_rst_n = 1'b1;
        hl_rst_n = 1'b1;
        $display("reset: released at %0d ns", $time);
        #3000;
        $display("reset: outputs at %0d ns: hl_irq %b hl_tx_clk %b hl_tx_valid %b hl_tx_data %b scan_out %b",
                 $time, hl_irq, hl_tx_clk, hl_tx_valid, hl_tx_data, scan_out);

        // Drop and raise the link and front-end resets between clk edges
        watching_clears = 1'b1;
        @(posedge clk);
        #3.0;
        hl_rst_n = 1'b0;
        fe_rst_n = 1'b0;
        $display("reset: hl_rst_n and fe_rst_n low at %0.3f ns, 3 ns after a clk rise", $realtime);
        #1000;
        @(posedge clk);
        #5.5;
        hl_rst_n = 1'b1;
        fe_rst_n = 1'b1;
        $display("reset: hl_rst_n and fe_rst_n high at %0.3f ns, 5.5 ns after a clk rise", $realtime);
        #1000;
        watching_clears = 1'b0;

        // Report every output that was unknown, and every clear that changed off a clk edge
        failed = 0;
`ifdef LINK_CLEAR
        if (clear_changes < 4) begin
            $display("reset: the core clears changed %0d times, expected a fall and a rise of each", clear_changes);
            failed = 1;
        end
        if (clear_faults != 0) begin
            $display("reset: %0d of %0d clear changes off a clk edge", clear_faults, clear_changes);
            failed = 1;
        end else begin
            $display("reset: the core clears changed %0d times, each within 1 ns of a clk rise", clear_changes);
        end
`else
        $display("reset: the core clears were not named, so they were not watched");
        failed = 1;
`endif
        for (bit = 10; bit >= 0; bit = bit - 1) begin
            if (unknown[bit] != 0) begin
                $display("reset: %0s was X or Z at %0d output events, first at %0d ns", output_name(bit), unknown[bit], first_unknown[bit]);
                failed = 1;
            end
        end
        if (failed)
            $display("XCHECK FAIL");
        else
            $display("XCHECK PASS");
        $finish;
    end

endmodule
