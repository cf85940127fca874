module tdm_crossbar (
    input  wire             clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire             rst_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [767:0]     bank_data,
    input  wire [11:0]      bank_rd_valid,
    input  wire [48*7-1:0]  x1_sel,
    input  wire [48*3-1:0]  x2_sel,
    input  wire [47:0]      lane_valid_s6,
    output reg  [47:0]      lane_bit,
    output reg  [47:0]      lane_valid
);

    localparam LANES = 48;
    localparam PAIRS = 6;

    reg  [LANES*PAIRS-1:0] pair_bit;
    wire [LANES*PAIRS-1:0] pair_pick;
    wire [LANES-1:0]       lane_pick;

    genvar lane;
    genvar pair;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [6:0] select = x1_sel[7*lane +: 7];
            wire [2:0] pair_select = x2_sel[3*lane +: 3];
            wire [7:0] pair_choice = {2'b00, pair_bit[PAIRS*lane +: PAIRS]};

            // x1, a bank that was not read gives 0
            for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
                wire [127:0] pair_data = bank_data[128*pair +: 128];
                wire [1:0]   pair_read = bank_rd_valid[2*pair +: 2];
                assign pair_pick[PAIRS*lane + pair] = pair_read[select[6]] & pair_data[select];
            end

            // x2, pair codes 6 and 7 hold bank codes 12 to 15
            assign lane_pick[lane] = pair_choice[pair_select];
        end
    endgenerate

    always @(posedge clk) begin
        pair_bit <= pair_pick;
    end

    always @(posedge clk) begin
        lane_bit <= lane_pick;
        lane_valid <= lane_valid_s6;
    end

endmodule
