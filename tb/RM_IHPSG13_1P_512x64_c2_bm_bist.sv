// Single-port 512x64 SRAM model with a stuck-at fault
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    reg [63:0] memory [0:511];
    reg [63:0] read_data;
    reg [63:0] stuck_mask;
    reg [8:0]  stuck_row;

    wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
    wire [63:0] merged = (memory[address] & ~mask) | (data & mask);
    wire [63:0] stuck = (address == stuck_row) ? stuck_mask : 64'h0;

    // Arm the fault when +sram_fault names this instance
    initial begin
        stuck_mask = 64'h0;
        stuck_row = 9'd77;
        if (sgr_sram_fault_selected($sformatf("%m")))
            stuck_mask = 64'h1 << 37;
    end

    // Write with bit mask, read registered, write-through when both are set
    always @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= merged | stuck;
            if (read)
                read_data <= merged | stuck;
        end else if (enable && read) begin
            read_data <= memory[address];
        end
    end

    assign A_DOUT = read_data;

    // Check that the clock pulses only for an access or in BIST
    always @(posedge clock) begin
        if (!A_BIST_EN && !A_MEN)
            $error("%m: clock pulse with the macro idle");
    end

    // Count BIST operations, one March C- of ten per address for each run
    int    bist_operations = 0;
    bit    bist_seen = 1'b0;
    bit    bist_low = 1'b0;
    bit    march_up = 1'b1;
    bit    operation_at_edge = 1'b0;
    string march_error = "";

    // Start a run only where the enable rises from a known low, and judge only a run of at least one address. A
    // netlist's flops can start with the enable set, or set it at a clock edge, until reset clears it.
    // Count only a run that ends as the macro requires, with no operation at its last edge. A reset ends a run in the
    // middle of an operation, and such a run is judged by the order of its operations alone.
    always @(A_BIST_EN) begin
        if (A_BIST_EN === 1'b1 && bist_low && !bist_seen) begin
            bist_seen = 1'b1;
            bist_operations = 0;
            march_error = "";
        end else if (A_BIST_EN === 1'b0 && bist_seen) begin
            if (bist_operations >= 10 && bist_operations != 10 * 512 && !operation_at_edge)
                $error("%m: %0d BIST operations in one run, expected %0d", bist_operations, 10 * 512);
            if (bist_operations >= 10 && march_error != "")
                $error("%m: %s", march_error);
            bist_seen = 1'b0;
        end
        bist_low = A_BIST_EN === 1'b0;
    end

    always @(posedge clock) begin
        operation_at_edge = A_BIST_EN && A_BIST_MEN;
        if (A_BIST_EN && A_BIST_MEN) begin
            if (march_error == "")
                march_error = march_check(bist_operations, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN);
            bist_operations++;
        end
    end

    // Compare one BIST operation with March C-: any w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, any r0
    // The first and last elements may run in either direction, which their first row sets.
    function automatic string march_check(input int operation, input logic write, input logic read,
                                          input logic [8:0] row, input logic [63:0] data);
        int         element;
        int         step;
        bit         expect_read;
        bit         expect_one;
        logic [8:0] expect_row;
        string      seen;
        string      expected;
        if (operation >= 10 * 512)
            return $sformatf("BIST operation %0d beyond one March C-", operation);
        if (operation < 512) begin
            element = 0;
            step = operation;
        end else if (operation < 9 * 512) begin
            element = 1 + (operation - 512) / 1024;
            step = (operation - 512) % 1024;
        end else begin
            element = 5;
            step = operation - 9 * 512;
        end

        // Set the direction of an element that may run either way
        if ((element == 0 || element == 5) && step == 0)
            march_up = row !== 9'd511;
        case (element)
            0: begin expect_read = 1'b0; expect_one = 1'b0; expect_row = march_up ? 9'(step) : 9'(511 - step); end
            5: begin expect_read = 1'b1; expect_one = 1'b0; expect_row = march_up ? 9'(step) : 9'(511 - step); end
            default: begin
                expect_read = step % 2 == 0;
                expect_one = (element == 1 || element == 3) ? !expect_read : expect_read;
                expect_row = element < 3 ? 9'(step / 2) : 9'(511 - step / 2);
            end
        endcase
        seen = read === 1'b1 ? "read" : "write";
        expected = expect_read ? "read" : "write";
        if (row !== expect_row || read !== expect_read || write !== !expect_read)
            return $sformatf("BIST operation %0d of element %0d is a %s at row %0d, March C- expects a %s at row %0d",
                             operation, element, seen, row, expected, expect_row);
        if (!expect_read && data !== {64{expect_one}})
            return $sformatf("BIST operation %0d of element %0d writes 0x%016x, March C- expects all %0d",
                             operation, element, data, expect_one);
        return "";
    endfunction

    function automatic bit sgr_sram_fault_selected(input string path);
        string name;
        string clean;
        clean = "";
        if (!$value$plusargs("sram_fault=%s", name))
            return 1'b0;
        for (int k = 0; k < path.len(); k++) begin
            if (path.getc(k) == "/")
                clean = {clean, "."};
            else if (path.getc(k) != "\\" && path.getc(k) != " ")
                clean = {clean, path.substr(k, k)};
        end
        for (int k = 0; k + name.len() < clean.len(); k++) begin
            if (clean.substr(k, k + name.len() - 1) == name && clean.getc(k + name.len()) == ".")
                return 1'b1;
        end
        return 1'b0;
    endfunction

endmodule
