module tdm_tx #(
    parameter SLOTS = 32,
    parameter ENTRY_BITS = (SLOTS > 32) ? 7 : 6
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire [47:0]           lane_bit,
    input  wire [47:0]           lane_valid,
    input  wire                  wr_valid_s7,
    input  wire                  wr_tag_s7,
    input  wire [ENTRY_BITS-1:0] wr_entry_s7,
    input  wire                  tx_strobe,
    input  wire                  tx_restart,
    input  wire                  tx_back,
    input  wire                  tx_fwd,
    input  wire                  bnd,
    input  wire                  running,
    input  wire [575:0]          tx_ratio_shadow,
    output reg  [95:0]           tx_data
);

    localparam PINS = 96;
    localparam LANES = 48;
    localparam GROUPS = 4;
    localparam GROUP_LANES = LANES / GROUPS;
    localparam integer SLOT_NUMBER = SLOTS;
    localparam [5:0] SLOT_COUNT = SLOT_NUMBER[5:0];

    // load mux and lane registers
    reg [LANES-1:0] bit_s8;
    reg [LANES-1:0] valid_s8;
    reg [LANES-1:0] bit_s9;
    reg [LANES-1:0] valid_s9;

    always @(posedge clk) begin
        bit_s8 <= lane_bit;
        valid_s8 <= lane_valid;
        bit_s9 <= bit_s8;
        valid_s9 <= valid_s8;
    end

    reg                  write_s8;
    reg                  write_s9;
    reg                  tag_s8;
    reg                  tag_s9;
    reg [ENTRY_BITS-1:0] entry_s8;
    reg [ENTRY_BITS-1:0] entry_s9;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_s8 <= 1'b0;
            write_s9 <= 1'b0;
            tag_s8 <= 1'b0;
            tag_s9 <= 1'b0;
            entry_s8 <= {ENTRY_BITS{1'b0}};
            entry_s9 <= {ENTRY_BITS{1'b0}};
        end else begin
            write_s8 <= wr_valid_s7;
            write_s9 <= write_s8;
            tag_s8 <= wr_tag_s7;
            tag_s9 <= tag_s8;
            entry_s8 <= wr_entry_s7;
            entry_s9 <= entry_s8;
        end
    end

    // frame buffer at bit (half * PINS + pin) * SLOTS + slot
    wire [2*PINS*SLOTS-1:0] stored_bit;
    wire [2*PINS*SLOTS-1:0] stored_valid;

    genvar half;
    genvar slot;
    genvar parity;
    genvar group;
    genvar member;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
                for (parity = 0; parity < 2; parity = parity + 1) begin : g_parity
                    localparam [0:0] HALF_CODE = half;
                    localparam [ENTRY_BITS-1:0] ENTRY_CODE = 2 * slot + parity;
                    wire write_enable = write_s9 & (tag_s9 == HALF_CODE) & (entry_s9 == ENTRY_CODE);

                    // gates cloned by lane group
                    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                        wire gated_clk;
                        reg [GROUP_LANES-1:0] group_bit;
                        reg [GROUP_LANES-1:0] group_valid;

                        tdm_clock_gate u_clock_gate (
                            .clk         (clk),
                            .enable      (write_enable),
                            .test_enable (scan_en),
                            .gclk        (gated_clk)
                        );

                        always @(posedge gated_clk) begin
                            group_bit <= bit_s9[GROUP_LANES*group +: GROUP_LANES];
                            group_valid <= valid_s9[GROUP_LANES*group +: GROUP_LANES];
                        end

                        // lane l loads pin 2l + parity
                        for (member = 0; member < GROUP_LANES; member = member + 1) begin : g_member
                            localparam PIN = 2 * (GROUP_LANES * group + member) + parity;
                            assign stored_bit[(half*PINS + PIN)*SLOTS + slot] = group_bit[member];
                            assign stored_valid[(half*PINS + PIN)*SLOTS + slot] = group_valid[member];
                        end
                    end
                end
            end
        end
    endgenerate

    // reading half, output enable and strobe
    reg reading_half;
    reg tx_live;
    reg strobe_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading_half <= 1'b1;
            tx_live <= 1'b0;
            strobe_q <= 1'b0;
        end else begin
            reading_half <= reading_half ^ tx_restart;
            if (bnd) begin
                tx_live <= running;
            end
            strobe_q <= tx_strobe;
        end
    end

    // Restart, repeat and skip never come together, so each counter bit ends in one AND-OR gate
    // behind the broadcast. A restart leaves all three terms clear and loads 0.
    wire quiet = ~(tx_restart | tx_back | tx_fwd);

    // ratio counters and output mux
    wire [PINS-1:0] pin_out;

    genvar pin;
    generate
        for (pin = 0; pin < PINS; pin = pin + 1) begin : g_pin
            reg  [5:0] count;
            reg  [5:0] ratio;
            wire [5:0] count_up = (count + 6'd1 == ratio) ? 6'd0 : count + 6'd1;
            wire [5:0] count_down = (count == 6'd0) ? ratio - 6'd1 : count - 6'd1;
            wire [5:0] count_strobe = strobe_q ? count_up : count;
            wire [5:0] count_next = ({6{tx_back}} & count_down) | ({6{tx_fwd}} & count_up) | ({6{quiet}} & count_strobe);

            wire       ratio_clk;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 6'd0;
                end else begin
                    count <= count_next;
                end
            end

            // The ratio loads only at a restart, once a frame, so it takes a gated clock. The gate
            // also opens in reset, which a simulation that starts in reset needs.
            tdm_clock_gate u_ratio_gate (
                .clk         (clk),
                .enable      (tx_restart | ~rst_n),
                .test_enable (scan_en),
                .gclk        (ratio_clk)
            );

            always @(posedge ratio_clk or negedge rst_n) begin
                if (!rst_n) begin
                    ratio <= SLOT_COUNT;
                end else begin
                    ratio <= tx_ratio_shadow[6*pin +: 6];
                end
            end

            wire [63:0] bit_0 = {{(64-SLOTS){1'b0}}, stored_bit[pin*SLOTS +: SLOTS]};
            wire [63:0] bit_1 = {{(64-SLOTS){1'b0}}, stored_bit[(PINS + pin)*SLOTS +: SLOTS]};
            wire [63:0] valid_0 = {{(64-SLOTS){1'b0}}, stored_valid[pin*SLOTS +: SLOTS]};
            wire [63:0] valid_1 = {{(64-SLOTS){1'b0}}, stored_valid[(PINS + pin)*SLOTS +: SLOTS]};
            wire [1:0] slot_out = {valid_1[count] & bit_1[count], valid_0[count] & bit_0[count]};

            // the reading half selects last, so that it drives 192 loads instead of 6,144
            assign pin_out[pin] = slot_out[reading_half];
        end
    endgenerate

    // output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_data <= {PINS{1'b0}};
        end else if (strobe_q) begin
            tx_data <= {PINS{tx_live}} & pin_out;
        end
    end

endmodule
