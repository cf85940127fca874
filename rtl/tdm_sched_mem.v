module tdm_sched_mem (
    input  wire        clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        rst_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]  seq_addr,
    input  wire        seq_read,
    input  wire        ahb_req,
    input  wire        ahb_write,
    input  wire [7:0]  ahb_row,
    input  wire        ahb_half,
    input  wire [31:0] ahb_wdata,
    output reg  [63:0] data_q
);

    wire [63:0] sram_dout;
    wire [63:0] half_mask = ahb_half ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

    RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (seq_read | ahb_req),
        .A_WEN       (ahb_req & ahb_write),
        .A_REN       (seq_read | (ahb_req & ~ahb_write)),
        .A_ADDR      (seq_read ? seq_addr : ahb_row),
        .A_DIN       ({ahb_wdata, ahb_wdata}),
        .A_DLY       (1'b1),
        .A_DOUT      (sram_dout),
        .A_BM        (half_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // output register at the macro pins
    always @(posedge clk) begin
        data_q <= sram_dout;
    end

endmodule
