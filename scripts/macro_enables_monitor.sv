// SRAM enable monitor
`timescale 1ns/1ps

module sgr_macro_enables_monitor;

    localparam int PORTS = 14;
    localparam int CYCLES = 1 << 21;
    localparam int ROWS = 512;

    // Flag bits kept per port and core cycle
    localparam byte unsigned CLOCK = 8'h01;
    localparam byte unsigned ENABLE = 8'h02;
    localparam byte unsigned WRITE = 8'h04;
    localparam byte unsigned READ = 8'h08;
    localparam byte unsigned BIST = 8'h10;
    localparam byte unsigned WRITE_READ = 8'h20;
    localparam byte unsigned READ_USED = 8'h40;

    string port_name [PORTS] = '{
        "sample0.A", "sample1.A", "sample2.A", "sample3.A",
        "code0.A", "code1.A",
        "period0.A", "period0.B", "period1.A", "period1.B",
        "period2.A", "period2.B", "period3.A", "period3.B"
    };

    // Macro of each port, for the row shadow
    int port_macro [PORTS] = '{0, 1, 2, 3, 4, 5, 6, 6, 7, 7, 8, 8, 9, 9};

    wire clk = sgr_chip_tb.dut.u_core.clk;

    wire [PORTS-1:0] gate;
    wire [PORTS-1:0] men;
    wire [PORTS-1:0] wen;
    wire [PORTS-1:0] ren;
    wire [PORTS-1:0] bist_en;
    wire [PORTS-1:0] bist_men;
    wire [PORTS-1:0] bist_wen;
    wire [PORTS-1:0] bist_ren;
    wire [8:0]       addr [PORTS];
    wire [8:0]       bist_addr [PORTS];
    wire [63:0]      din [PORTS];
    wire [PORTS-1:0] consumer;

    // Tap the macro pins of every port
`define SGR_TAP(INDEX, MACRO, PORT) \
    assign gate[INDEX] = sgr_chip_tb.dut.u_core.MACRO.u_clock_gate.enable | sgr_chip_tb.dut.u_core.MACRO.u_clock_gate.test_enable; \
    assign men[INDEX] = sgr_chip_tb.dut.u_core.MACRO.u_macro.PORT``_MEN; \
    assign wen[INDEX] = sgr_chip_tb.dut.u_core.MACRO.u_macro.PORT``_WEN; \
    assign ren[INDEX] = sgr_chip_tb.dut.u_core.MACRO.u_macro.PORT``_REN; \
    assign bist_en[INDEX] = sgr_chip_tb.dut.u_core.MACRO.u_macro.PORT``_BIST_EN; \
    assign bist_men[INDEX] = sgr_chip_tb.dut.u_core.MACRO.u_macro.PORT``_BIST_MEN; \
    assign bist_wen[INDEX] = sgr_chip_tb.dut.u_core.MACRO.u_macro.PORT``_BIST_WEN; \
    assign bist_ren[INDEX] = sgr_chip_tb.dut.u_core.MACRO.u_macro.PORT``_BIST_REN; \
    assign addr[INDEX] = sgr_chip_tb.dut.u_core.MACRO.u_macro.PORT``_ADDR; \
    assign bist_addr[INDEX] = sgr_chip_tb.dut.u_core.MACRO.u_macro.PORT``_BIST_ADDR; \
    assign din[INDEX] = 64'(sgr_chip_tb.dut.u_core.MACRO.u_macro.PORT``_DIN);

    `SGR_TAP(0, u_sample_store.u_sram0, A)
    `SGR_TAP(1, u_sample_store.u_sram1, A)
    `SGR_TAP(2, u_sample_store.u_sram2, A)
    `SGR_TAP(3, u_sample_store.u_sram3, A)
    `SGR_TAP(4, u_code_store.u_sram0, A)
    `SGR_TAP(5, u_code_store.u_sram1, A)
    `SGR_TAP(6, u_period_buffer.u_sram0, A)
    `SGR_TAP(7, u_period_buffer.u_sram0, B)
    `SGR_TAP(8, u_period_buffer.u_sram1, A)
    `SGR_TAP(9, u_period_buffer.u_sram1, B)
    `SGR_TAP(10, u_period_buffer.u_sram2, A)
    `SGR_TAP(11, u_period_buffer.u_sram2, B)
    `SGR_TAP(12, u_period_buffer.u_sram3, A)
    `SGR_TAP(13, u_period_buffer.u_sram3, B)
`undef SGR_TAP

    // Name the stage that takes each port's read data, two cycles after the macro's edge
    wire       bist_compare = sgr_chip_tb.dut.u_core.u_mbist.read_pipe[1];
    wire       bist_port_b = sgr_chip_tb.dut.u_core.u_mbist.pass_pipe[1];
    wire       fold_select = sgr_chip_tb.dut.u_core.u_fold.select_valid;
    wire       fold_add = sgr_chip_tb.dut.u_core.u_fold.add_valid & ~sgr_chip_tb.dut.u_core.u_fold.add_first;
    wire       fft_gather = sgr_chip_tb.dut.u_core.u_fft.pipe_valid[3];
    wire [4:0] fft_gather_stage = sgr_chip_tb.dut.u_core.u_fft.gather_stage;
    wire       fft_spectrum = fft_gather & ((fft_gather_stage == 5'd10) | (fft_gather_stage == 5'd11));
    wire [1:0] sample_output = sgr_chip_tb.dut.u_core.u_sample_store.output_macro;
    wire       code_output = sgr_chip_tb.dut.u_core.u_code_store.output_buffer;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_consumer
            assign consumer[m] = (fold_select & (sample_output == m)) | bist_compare;
            assign consumer[6 + 2 * m] = fft_gather | fold_add | (bist_compare & ~bist_port_b);
            assign consumer[7 + 2 * m] = bist_compare & bist_port_b;
        end
        for (m = 0; m < 2; m = m + 1) begin : g_code_consumer
            assign consumer[4 + m] = (fft_spectrum & (code_output == m)) | bist_compare;
        end
    endgenerate

    byte unsigned flags [PORTS][CYCLES];
    byte unsigned din_changes [PORTS][CYCLES];
    byte unsigned addr_changes [PORTS][CYCLES];
    logic [63:0]  last_din [PORTS];
    logic [8:0]   last_addr [PORTS];
    longint       edge_ps [CYCLES];
    int           last_write_cycle [10][ROWS];
    int           last_write_port [10][ROWS];
    bit           read_at [PORTS][4];
    int           cycle = 0;
    bit           overflow = 1'b0;
    string        out_name;

    initial begin
        for (int k = 0; k < 10; k++) begin
            for (int r = 0; r < ROWS; r++) begin
                last_write_cycle[k][r] = -1;
            end
        end
        if (!$value$plusargs("monitor_out=%s", out_name)) begin
            out_name = "";
        end
        $display("macro_enables: monitor on %0d ports", PORTS);
    end

    // Sample every port at each core edge, before the edge updates the flops
    always @(posedge clk) begin
        if (cycle >= CYCLES) begin
            overflow = 1'b1;
        end else begin
            edge_ps[cycle] = longint'($realtime * 1000.0);
            for (int p = 0; p < PORTS; p++) begin
                byte unsigned value;
                bit           access;
                bit           write;
                bit           read;
                logic [8:0]   row;
                int           k;

                access = bist_en[p] ? bist_men[p] : men[p];
                write = access & (bist_en[p] ? bist_wen[p] : wen[p]);
                read = access & (bist_en[p] ? bist_ren[p] : ren[p]);
                row = bist_en[p] ? bist_addr[p] : addr[p];
                k = port_macro[p];
                value = 8'h00;
                if (gate[p] === 1'b1) value |= CLOCK;
                if (men[p] === 1'b1) value |= ENABLE;
                if (men[p] === 1'b1 && wen[p] === 1'b1) value |= WRITE;
                if (men[p] === 1'b1 && ren[p] === 1'b1) value |= READ;
                if (bist_en[p] === 1'b1 && bist_men[p] === 1'b1) value |= BIST;

                // Credit the write that this read returns
                if (read === 1'b1 && last_write_cycle[k][row] >= 0) begin
                    flags[last_write_port[k][row]][last_write_cycle[k][row]] |= WRITE_READ;
                    last_write_cycle[k][row] = -1;
                end
                if (write === 1'b1) begin
                    last_write_cycle[k][row] = cycle;
                    last_write_port[k][row] = p;
                end
                flags[p][cycle] = value;

                // Count data and address pins that changed since the last edge
                din_changes[p][cycle] = cycle == 0 ? 8'd0 : 8'($countones(din[p] ^ last_din[p]));
                addr_changes[p][cycle] = cycle == 0 ? 8'd0 : 8'($countones(addr[p] ^ last_addr[p]));
                last_din[p] = din[p];
                last_addr[p] = addr[p];
                read_at[p][cycle % 4] = read === 1'b1;

                // Credit the read whose data the consumer takes now
                if (cycle >= 2 && consumer[p] === 1'b1 && read_at[p][(cycle - 2) % 4]) begin
                    flags[p][cycle - 2] |= READ_USED;
                end
            end
            cycle++;
        end
    end

    // Write every cycle with a flag set, after the bench ends
    final begin
        int file;
        int lines;
        if (out_name == "") begin
            $display("macro_enables: no +monitor_out given, nothing written");
        end else begin
            file = $fopen(out_name, "w");
            if (file == 0) begin
                $display("macro_enables: cannot open %s", out_name);
            end else begin
                $fwrite(file, "ports");
                for (int p = 0; p < PORTS; p++) $fwrite(file, " %s", port_name[p]);
                $fwrite(file, "\n");
                lines = 0;
                for (int c = 0; c < cycle; c++) begin
                    bit any;
                    any = 1'b0;
                    for (int p = 0; p < PORTS; p++) any |= (flags[p][c] | din_changes[p][c] | addr_changes[p][c]) != 0;
                    if (any) begin
                        $fwrite(file, "%0d %0d", c, edge_ps[c]);
                        for (int p = 0; p < PORTS; p++) begin
                            $fwrite(file, " %02x:%02x:%02x", flags[p][c], din_changes[p][c], addr_changes[p][c]);
                        end
                        $fwrite(file, "\n");
                        lines++;
                    end
                end
                $fwrite(file, "end %0d %0d %0d\n", cycle, lines, overflow);
                $fclose(file);
                $display("macro_enables: %0d cycles, %0d with an enable, written to %s", cycle, lines, out_name);
            end
        end
    end

endmodule

bind sgr_chip_tb sgr_macro_enables_monitor u_macro_enables_monitor ();
