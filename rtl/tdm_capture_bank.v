module tdm_capture_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        read_s2,
    input  wire        write_s2,
    input  wire [5:0]  addr_s2,
    input  wire [63:0] din_s3,
    output reg  [63:0] dout_q,
    output reg         rd_valid_q
);

    reg        read_s3;
    reg        write_s3;
    reg  [5:0] addr_s3;
    reg        read_s4;
    wire [63:0] sram_dout;

    // address registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_s3 <= 1'b0;
            write_s3 <= 1'b0;
        end else begin
            read_s3 <= read_s2;
            write_s3 <= write_s2;
        end
    end

    always @(posedge clk) begin
        addr_s3 <= addr_s2;
    end

    // read tag beside the access
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_s4 <= 1'b0;
            rd_valid_q <= 1'b0;
        end else begin
            read_s4 <= read_s3;
            rd_valid_q <= read_s4;
        end
    end

    RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (read_s3 | write_s3),
        .A_WEN       (write_s3),
        .A_REN       (read_s3),
        .A_ADDR      (addr_s3),
        .A_DIN       (din_s3),
        .A_DLY       (1'b1),
        .A_DOUT      (sram_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (6'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // output register at the macro pins
    always @(posedge clk) begin
        dout_q <= sram_dout;
    end

endmodule
