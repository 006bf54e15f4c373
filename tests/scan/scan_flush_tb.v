// Scan flush testbench
`timescale 1ns/10ps

module scan_flush_tb;

    reg clk;
    reg [3:0] scan_in;
    wire [3:0] scan_out;
    wire hl_irq;
    wire hl_tx_clk;
    wire hl_tx_valid;
    wire [3:0] hl_tx_data;

    // Hold the part in shift as the tester does
    sgr_core dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .fe_clk      (1'b0),
        .fe_rst_n    (1'b1),
        .fe_i        (2'b00),
        .fe_q        (2'b00),
        .hl_rx_clk   (1'b0),
        .hl_rst_n    (1'b1),
        .hl_rx_valid (1'b0),
        .hl_rx_data  (4'b0000),
        .hl_tx_clk   (hl_tx_clk),
        .hl_tx_valid (hl_tx_valid),
        .hl_tx_data  (hl_tx_data),
        .hl_irq      (hl_irq),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    integer length [0:3];
    integer invert [0:3];
    integer compared [0:3];
    integer mismatches [0:3];
    integer first_bad [0:3];
    integer walking_seen [0:3];
    integer walking_cycle [0:3];
    integer segment;
    integer total;
    integer cycle;
    integer chain;
    integer failed;
    integer argument;
    reg expected;

    // Pattern bit of a chain at a cycle: 0101, then 0011, then zeros with one walking 1
    function stream_bit;
        input integer chain_index;
        input integer at;
        begin
            if (at < 0)
                stream_bit = 1'bx;
            else if (at < segment)
                stream_bit = (at + chain_index) % 2;
            else if (at < 2 * segment)
                stream_bit = ((at - segment + chain_index) / 2) % 2;
            else
                stream_bit = (at == 2 * segment + 4 + chain_index);
        end
    endfunction

    // Read the chain lengths found in the netlist
    initial begin
        for (chain = 0; chain < 4; chain = chain + 1) begin
            length[chain] = 0;
            invert[chain] = 0;
            compared[chain] = 0;
            mismatches[chain] = 0;
            first_bad[chain] = -1;
            walking_seen[chain] = 0;
            walking_cycle[chain] = -1;
        end
        if ($value$plusargs("length0=%d", argument))
            length[0] = argument;
        if ($value$plusargs("length1=%d", argument))
            length[1] = argument;
        if ($value$plusargs("length2=%d", argument))
            length[2] = argument;
        if ($value$plusargs("length3=%d", argument))
            length[3] = argument;
        if ($value$plusargs("invert0=%d", argument))
            invert[0] = argument;
        if ($value$plusargs("invert1=%d", argument))
            invert[1] = argument;
        if ($value$plusargs("invert2=%d", argument))
            invert[2] = argument;
        if ($value$plusargs("invert3=%d", argument))
            invert[3] = argument;
        if (length[0] < 1 || length[1] < 1 || length[2] < 1 || length[3] < 1) begin
            $display("FLUSH FAIL: +length0 to +length3 are needed");
            $finish;
        end
        segment = 128;
        if ($value$plusargs("segment=%d", argument))
            segment = argument;
        total = 0;
        for (chain = 0; chain < 4; chain = chain + 1)
            if (2 * segment + length[chain] + 16 > total)
                total = 2 * segment + length[chain] + 16;
        $display("flush: lengths %0d %0d %0d %0d, %0d cycles at 50 ns, %0d of each pattern", length[0], length[1], length[2], length[3], total, segment);
    end

    // Shift at 20 MHz: scan_in changes at the start of a cycle, scan_out is strobed 5 ns before the rising edge
    initial begin
        clk = 1'b0;
        scan_in = 4'b0000;
        #1;
        for (cycle = 0; cycle < total; cycle = cycle + 1) begin
            for (chain = 0; chain < 4; chain = chain + 1)
                scan_in[chain] = stream_bit(chain, cycle);
            #20;
            for (chain = 0; chain < 4; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = stream_bit(chain, cycle - length[chain]) ^ invert[chain][0];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (first_bad[chain] < 0)
                            first_bad[chain] = cycle;
                    end
                    if (cycle - length[chain] >= 2 * segment && (scan_out[chain] ^ invert[chain][0]) === 1'b1) begin
                        walking_seen[chain] = walking_seen[chain] + 1;
                        walking_cycle[chain] = cycle;
                    end
                end
            end
            #5;
            clk = 1'b1;
            #25;
            clk = 1'b0;
            if (cycle % 1000 == 999)
                $display("flush: %0d of %0d cycles", cycle + 1, total);
        end

        // Report each chain
        failed = 0;
        for (chain = 0; chain < 4; chain = chain + 1) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches, walking one out at cycle %0d (%0d seen, expected at %0d)",
                     chain, length[chain], compared[chain], mismatches[chain], walking_cycle[chain], walking_seen[chain],
                     2 * segment + 4 + chain + length[chain]);
            if (mismatches[chain] != 0) begin
                $display("chain %0d: first mismatch at cycle %0d", chain, first_bad[chain]);
                failed = 1;
            end
            if (walking_seen[chain] != 1 || walking_cycle[chain] != 2 * segment + 4 + chain + length[chain])
                failed = 1;
        end
        if (failed)
            $display("FLUSH FAIL");
        else
            $display("FLUSH PASS");
        $finish;
    end

endmodule
