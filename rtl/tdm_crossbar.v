module tdm_crossbar (
    input  wire             clk,
    input  wire [767:0]     bank_data,
    input  wire [11:0]      bank_rd_valid,
    input  wire [48*7-1:0]  x1_sel_s4,
    input  wire [48*3-1:0]  x2_sel_s4,
    input  wire [47:0]      lane_valid_s4,
    input  wire             scan_en,
    input  wire [48*3-1:0]  x2_sel,
    input  wire [47:0]      lane_valid_s6,
    output reg  [47:0]      lane_bit,
    output reg  [47:0]      lane_valid
);

    localparam LANES = 48;
    localparam PAIRS = 6;

    wire [LANES*PAIRS-1:0] pair_bit;
    wire [LANES-1:0]       lane_pick;

    genvar lane;
    genvar pair;
    generate
        // x1 at each pair's channel mouth
        // Every pair keeps its own copy of the lane selects, loaded a cycle ahead, so that no
        // select net spans the bank column in the cycle of the 128:1 pick. A pair's copy of a
        // lane's select loads only when the lane is valid and its x2 code names the pair, since
        // the pick is not used otherwise; each copy has its own clock gate for that.
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
            localparam [2:0] PAIR_CODE = pair;
            wire [127:0] pair_data = bank_data[128*pair +: 128];
            wire [1:0]   pair_read = bank_rd_valid[2*pair +: 2];
            reg  [LANES-1:0]   pick_q;

            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                wire       select_clk;
                reg  [6:0] select_q;

                tdm_clock_gate u_select_gate (
                    .clk         (clk),
                    .enable      (lane_valid_s4[lane] & (x2_sel_s4[3*lane +: 3] == PAIR_CODE)),
                    .test_enable (scan_en),
                    .gclk        (select_clk)
                );

                always @(posedge select_clk) begin
                    select_q <= x1_sel_s4[7*lane +: 7];
                end

                wire [6:0] select = select_q;

                // a bank that was not read gives 0
                always @(posedge clk) begin
                    pick_q[lane] <= pair_read[select[6]] & pair_data[select];
                end

                assign pair_bit[PAIRS*lane + pair] = pick_q[lane];
            end
        end

        // x2, pair codes 6 and 7 hold bank codes 12 to 15
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [2:0] pair_select = x2_sel[3*lane +: 3];
            wire [7:0] pair_choice = {2'b00, pair_bit[PAIRS*lane +: PAIRS]};

            assign lane_pick[lane] = pair_choice[pair_select];
        end
    endgenerate

    always @(posedge clk) begin
        lane_bit <= lane_pick;
        lane_valid <= lane_valid_s6;
    end

endmodule
