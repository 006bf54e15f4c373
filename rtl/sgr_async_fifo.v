// Asynchronous FIFO
module sgr_async_fifo #(
    parameter WIDTH = 6,
    parameter ADDRESS_BITS = 3
) (
    input  wire             scan_en,

    input  wire             write_clk,
    input  wire             write_rst_n,
    input  wire             entry_rst_n,
    input  wire             write_clear_n,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    output wire             write_full,

    input  wire             read_clk,
    input  wire             read_rst_n,
    input  wire             read_clear_n,
    input  wire             read_enable,
    output reg              read_valid,
    output reg  [WIDTH-1:0] read_data
);

    localparam DEPTH = 1 << ADDRESS_BITS;

    reg  [ADDRESS_BITS:0]  write_binary;
    reg  [ADDRESS_BITS:0]  write_gray;
    reg  [ADDRESS_BITS:0]  read_binary;
    reg  [ADDRESS_BITS:0]  read_gray;
    wire [ADDRESS_BITS:0]  write_gray_synced;
    wire [ADDRESS_BITS:0]  read_gray_synced;
    wire [ADDRESS_BITS:0]  write_binary_next;
    wire [ADDRESS_BITS:0]  read_binary_next;
    wire [DEPTH*WIDTH-1:0] entries;
    wire                   read_empty;
    wire                   write_accept;
    wire                   read_accept;

    genvar index;

    // Compare Gray pointers
    assign write_full = (write_gray == {~read_gray_synced[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_synced[ADDRESS_BITS-2:0]});
    assign read_empty = (read_gray == write_gray_synced);
    assign write_accept = write_enable & ~write_full & write_clear_n;
    assign read_accept = read_enable & ~read_empty & read_clear_n;
    assign write_binary_next = write_binary + 1'b1;
    assign read_binary_next = read_binary + 1'b1;

    // Advance the write pointer
    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= {(ADDRESS_BITS + 1){1'b0}};
            write_gray <= {(ADDRESS_BITS + 1){1'b0}};
        end else if (!write_clear_n) begin
            write_binary <= {(ADDRESS_BITS + 1){1'b0}};
            write_gray <= {(ADDRESS_BITS + 1){1'b0}};
        end else if (write_accept) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Store entries
    // Entries have their own reset, so that a write-side clear of the pointers leaves the data of an entry that the
    // read side may still take.
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] entry;

            sgr_clock_gate u_clock_gate (
                .clk         (write_clk),
                .enable      (write_accept & (write_binary[ADDRESS_BITS-1:0] == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge entry_rst_n) begin
                if (!entry_rst_n) begin
                    entry <= {WIDTH{1'b0}};
                end else begin
                    entry <= write_data;
                end
            end

            assign entries[index * WIDTH +: WIDTH] = entry;
        end
    endgenerate

    // Synchronise the pointers
    generate
        for (index = 0; index <= ADDRESS_BITS; index = index + 1) begin : g_pointer_sync
            sgr_sync u_write_sync (
                .clk   (read_clk),
                .rst_n (read_rst_n),
                .d     (write_gray[index]),
                .q     (write_gray_synced[index])
            );

            sgr_sync u_read_sync (
                .clk   (write_clk),
                .rst_n (write_rst_n),
                .d     (read_gray[index]),
                .q     (read_gray_synced[index])
            );
        end
    endgenerate

    // Read and register an entry
    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= {(ADDRESS_BITS + 1){1'b0}};
            read_gray <= {(ADDRESS_BITS + 1){1'b0}};
            read_valid <= 1'b0;
            read_data <= {WIDTH{1'b0}};
        end else begin
            read_valid <= read_accept;
            if (read_accept) begin
                read_data <= entries[read_binary[ADDRESS_BITS-1:0] * WIDTH +: WIDTH];
            end else begin
                read_data <= {WIDTH{1'b0}};
            end
            if (!read_clear_n) begin
                read_binary <= {(ADDRESS_BITS + 1){1'b0}};
                read_gray <= {(ADDRESS_BITS + 1){1'b0}};
            end else if (read_accept) begin
                read_binary <= read_binary_next;
                read_gray <= read_binary_next ^ (read_binary_next >> 1);
            end
        end
    end

endmodule
