module tdm_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    sg13g2_slgcp_1 u_icg (
        .GATE (enable),
        .SCE  (test_enable),
        .CLK  (clk),
        .GCLK (gclk)
    );

endmodule
