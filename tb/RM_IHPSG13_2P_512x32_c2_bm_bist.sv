// Two-port 512x32 SRAM model with a stuck-at fault
module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [8:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output wire [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [8:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    reg [31:0] memory [0:511];
    reg [31:0] read_data_a;
    reg [31:0] read_data_b;
    reg [31:0] stuck_mask;
    reg [8:0]  stuck_row;

    wire        clock_a = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire        enable_a = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        write_a = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        read_a = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [8:0]  address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] data_a = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] mask_a = A_BIST_EN ? A_BIST_BM : A_BM;
    wire [31:0] merged_a = (memory[address_a] & ~mask_a) | (data_a & mask_a);
    wire [31:0] stuck_a = (address_a == stuck_row) ? stuck_mask : 32'h0;

    wire        clock_b = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire        enable_b = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire        write_b = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire        read_b = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [8:0]  address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] data_b = B_BIST_EN ? B_BIST_DIN : B_DIN;
    wire [31:0] mask_b = B_BIST_EN ? B_BIST_BM : B_BM;
    wire [31:0] merged_b = (memory[address_b] & ~mask_b) | (data_b & mask_b);
    wire [31:0] stuck_b = (address_b == stuck_row) ? stuck_mask : 32'h0;

    // Arm the fault when +sram_fault names this instance
    initial begin
        stuck_mask = 32'h0;
        stuck_row = 9'd300;
        if (sgr_sram_fault_selected($sformatf("%m")))
            stuck_mask = 32'h1 << 19;
    end

    // Port A
    always @(posedge clock_a) begin
        if (enable_a && write_a) begin
            memory[address_a] <= merged_a | stuck_a;
            if (read_a)
                read_data_a <= merged_a | stuck_a;
        end else if (enable_a && read_a) begin
            read_data_a <= memory[address_a];
        end
    end

    // Port B
    always @(posedge clock_b) begin
        if (enable_b && write_b) begin
            memory[address_b] <= merged_b | stuck_b;
            if (read_b)
                read_data_b <= merged_b | stuck_b;
        end else if (enable_b && read_b) begin
            read_data_b <= memory[address_b];
        end
    end

    assign A_DOUT = read_data_a;
    assign B_DOUT = read_data_b;

    // Check that the clocks pulse only for an access or in BIST
    always @(posedge A_CLK) begin
        if (!A_BIST_EN && !A_MEN && !B_MEN)
            $error("%m: clock pulse with the macro idle");
    end

    // Count each port's BIST operations, one March C- of ten per address for each run
    int    bist_operations_a = 0;
    int    bist_operations_b = 0;
    bit    bist_seen = 1'b0;
    bit    bist_low = 1'b0;
    bit    march_up [0:1] = '{1'b1, 1'b1};
    bit    operation_at_edge_a = 1'b0;
    bit    operation_at_edge_b = 1'b0;
    string march_error = "";

    // Start a run only where the enable rises from a known low, and judge only a run of at least one address. A
    // netlist's flops can start with the enable set, or set it at a clock edge, until reset clears it.
    // Count only a run that ends as the macro requires, with no operation at its last edge. A reset ends a run in the
    // middle of an operation, and such a run is judged by the order of its operations alone.
    always @(A_BIST_EN) begin
        if (A_BIST_EN === 1'b1 && bist_low && !bist_seen) begin
            bist_seen = 1'b1;
            bist_operations_a = 0;
            bist_operations_b = 0;
            march_error = "";
        end else if (A_BIST_EN === 1'b0 && bist_seen) begin
            if (bist_operations_a + bist_operations_b >= 10 && !operation_at_edge_a && !operation_at_edge_b &&
                (bist_operations_a != 10 * 512 || bist_operations_b != 10 * 512))
                $error("%m: %0d and %0d BIST operations on ports A and B in one run, expected %0d each",
                       bist_operations_a, bist_operations_b, 10 * 512);
            if (bist_operations_a + bist_operations_b >= 10 && march_error != "")
                $error("%m: %s", march_error);
            bist_seen = 1'b0;
        end
        bist_low = A_BIST_EN === 1'b0;
    end

    always @(posedge clock_a) begin
        operation_at_edge_a = A_BIST_EN && A_BIST_MEN;
        if (A_BIST_EN && A_BIST_MEN) begin
            if (march_error == "")
                march_error = march_check(0, bist_operations_a, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN);
            bist_operations_a++;
        end
    end

    always @(posedge clock_b) begin
        operation_at_edge_b = B_BIST_EN && B_BIST_MEN;
        if (B_BIST_EN && B_BIST_MEN) begin
            if (march_error == "")
                march_error = march_check(1, bist_operations_b, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN);
            bist_operations_b++;
        end
    end

    // Compare one BIST operation of a port with March C-: any w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
    // any r0. The first and last elements may run in either direction, which their first row sets.
    function automatic string march_check(input int port, input int operation, input logic write, input logic read,
                                          input logic [8:0] row, input logic [31:0] data);
        int         element;
        int         step;
        bit         expect_read;
        bit         expect_one;
        logic [8:0] expect_row;
        string      seen;
        string      expected;
        string      name;
        name = port == 0 ? "A" : "B";
        if (operation >= 10 * 512)
            return $sformatf("port %s BIST operation %0d beyond one March C-", name, operation);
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
            march_up[port] = row !== 9'd511;
        case (element)
            0: begin expect_read = 1'b0; expect_one = 1'b0; expect_row = march_up[port] ? 9'(step) : 9'(511 - step); end
            5: begin expect_read = 1'b1; expect_one = 1'b0; expect_row = march_up[port] ? 9'(step) : 9'(511 - step); end
            default: begin
                expect_read = step % 2 == 0;
                expect_one = (element == 1 || element == 3) ? !expect_read : expect_read;
                expect_row = element < 3 ? 9'(step / 2) : 9'(511 - step / 2);
            end
        endcase
        seen = read === 1'b1 ? "read" : "write";
        expected = expect_read ? "read" : "write";
        if (row !== expect_row || read !== expect_read || write !== !expect_read)
            return $sformatf("port %s BIST operation %0d of element %0d is a %s at row %0d, March C- expects a %s at row %0d",
                             name, operation, element, seen, row, expected, expect_row);
        if (!expect_read && data !== {32{expect_one}})
            return $sformatf("port %s BIST operation %0d of element %0d writes 0x%08x, March C- expects all %0d",
                             name, operation, element, data, expect_one);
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
