// Clear synchroniser
// Brings a reset pin into a clock domain as a synchronous clear. The pin clears the first stage at once; the second
// stage takes it at the next edge, so the clear that the domain sees changes only at a clock edge, as it falls and as
// it rises. It is one stage shorter than sgr_sync, so it acts no later than a register that the same pin resets
// arrives through sgr_sync.
module sgr_clear_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire clear_n,
    input  wire test_mode,
    output wire clear_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stage1 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2 <= 1'b0;
        end else begin
            stage2 <= stage1;
        end
    end

    // Pass the pin through in test mode, so that shifted data never clears the chains
    assign clear_n_out = test_mode ? clear_n : stage2;

endmodule
