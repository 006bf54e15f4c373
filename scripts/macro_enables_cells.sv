// Kit cell functions for RTL simulation
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);

    logic enabled;

    // Hold the enable while the clock is high
    always_latch begin
        if (!CLK) enabled = GATE | SCE;
    end

    assign GCLK = CLK & enabled;

endmodule

module sg13g2_mux2_2 (
    output wire X,
    input  wire A0,
    input  wire A1,
    input  wire S
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_IOPadIn (
    output wire p2c,
    input  wire pad
);

    assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
    output wire pad,
    input  wire c2p
);

    assign pad = c2p;

endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
