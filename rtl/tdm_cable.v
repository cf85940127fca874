module tdm_cable (
    input  wire         clk,
    input  wire [191:0] in_data,
    input  wire         in_valid,
    output wire [191:0] out_data,
    output wire         out_valid
);

    // no reset, the chip's bus keeps passing during a core reset
    reg [191:0] stage1_data;
    reg         stage1_valid;
    reg [191:0] stage2_data;
    reg         stage2_valid;

    always @(posedge clk) begin
        stage1_data <= in_data;
        stage1_valid <= in_valid;
        stage2_data <= stage1_data;
        stage2_valid <= stage1_valid;
    end

    assign out_data = stage2_data;
    assign out_valid = stage2_valid;

endmodule
