module tdm_rx #(
    parameter SLOTS = 32
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [95:0]  rx_data,
    input  wire         rx_strobe,
    input  wire         rx_restart,
    input  wire         rx_back,
    input  wire         rx_fwd,
    input  wire [575:0] rx_ratio_shadow,
    input  wire [5:0]   commit_word,
    input  wire         commit_half,
    output reg  [63:0]  commit_data
);

    localparam PINS = 96;
    localparam WORDS = 3 * SLOTS / 2;
    localparam integer SLOT_NUMBER = SLOTS;
    localparam [5:0] SLOT_COUNT = SLOT_NUMBER[5:0];

    // port and band registers
    reg [PINS-1:0] port_data;
    reg [PINS-1:0] band_data;
    reg            port_strobe;
    reg            band_strobe;

    always @(posedge clk) begin
        port_data <= rx_data;
        band_data <= port_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_strobe <= 1'b0;
            band_strobe <= 1'b0;
        end else begin
            port_strobe <= rx_strobe;
            band_strobe <= port_strobe;
        end
    end

    // filling half
    reg fill_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_half <= 1'b0;
        end else begin
            fill_half <= fill_half ^ rx_restart;
        end
    end

    wire [1:0] half_write = {band_strobe & fill_half, band_strobe & ~fill_half};

    // restart, repeat and skip are exclusive, a restart loads 0
    wire quiet = ~(rx_restart | rx_back | rx_fwd);

    // holding flops at bit (half * PINS + pin) * SLOTS + slot
    wire [2*PINS*SLOTS-1:0] stored;

    // holding flop groups under one gate
    localparam integer GROUP_SLOTS = 7;
    localparam integer GROUPS = (SLOTS + GROUP_SLOTS - 1) / GROUP_SLOTS;

    genvar pin;
    genvar slot;
    genvar half;
    genvar group;
    generate
        for (pin = 0; pin < PINS; pin = pin + 1) begin : g_pin
            reg  [5:0] count;
            reg  [5:0] ratio;
            wire [5:0] count_up = (count + 6'd1 == ratio) ? 6'd0 : count + 6'd1;
            wire [5:0] count_down = (count == 6'd0) ? ratio - 6'd1 : count - 6'd1;
            wire [5:0] count_strobe = band_strobe ? count_up : count;
            wire [5:0] count_next = ({6{rx_back}} & count_down) | ({6{rx_fwd}} & count_up) | ({6{quiet}} & count_strobe);
            wire [SLOTS-1:0] slot_select;

            wire       ratio_clk;

            // ratio counter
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
                .enable      (rx_restart | ~rst_n),
                .test_enable (scan_en),
                .gclk        (ratio_clk)
            );

            always @(posedge ratio_clk or negedge rst_n) begin
                if (!rst_n) begin
                    ratio <= SLOT_COUNT;
                end else begin
                    ratio <= rx_ratio_shadow[6*pin +: 6];
                end
            end

            for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
                localparam [5:0] SLOT_CODE = slot;
                assign slot_select[slot] = (count == SLOT_CODE);
            end

            // A gate per pin, half and group of at most GROUP_SLOTS slots, so that a strobe
            // clocks only the group that holds the slot being filled, and each gate drives its
            // flops without a buffer under the cells' fanout limit of 8. A load enable per slot
            // stays behind the gate.
            for (half = 0; half < 2; half = half + 1) begin : g_half
                wire [SLOTS-1:0] held;

                for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                    localparam integer FIRST = GROUP_SLOTS * group;
                    localparam integer LAST = (FIRST + GROUP_SLOTS < SLOTS) ? FIRST + GROUP_SLOTS : SLOTS;
                    wire gated_clk;
                    reg  [LAST-FIRST-1:0] slot_bit;

                    tdm_clock_gate u_clock_gate (
                        .clk         (clk),
                        .enable      (half_write[half] & (|slot_select[LAST-1:FIRST])),
                        .test_enable (scan_en),
                        .gclk        (gated_clk)
                    );

                    always @(posedge gated_clk) begin
                        slot_bit <= (slot_bit & ~slot_select[LAST-1:FIRST])
                            | ({(LAST-FIRST){band_data[pin]}} & slot_select[LAST-1:FIRST]);
                    end

                    assign held[LAST-1:FIRST] = slot_bit;
                end

                assign stored[(half*PINS + pin)*SLOTS +: SLOTS] = held;
            end
        end
    endgenerate

    // slot-major words, word 3j + g holds slots 2j and 2j + 1 of pins 32g to 32g + 31
    wire [64*WORDS-1:0] half_words;

    genvar word;
    genvar position;
    generate
        for (word = 0; word < WORDS; word = word + 1) begin : g_word
            for (position = 0; position < 64; position = position + 1) begin : g_bit
                localparam WORD_PIN = 32 * (word % 3) + position % 32;
                localparam WORD_SLOT = 2 * (word / 3) + position / 32;
                wire [1:0] both = {stored[(PINS + WORD_PIN)*SLOTS + WORD_SLOT], stored[WORD_PIN*SLOTS + WORD_SLOT]};
                assign half_words[64*word + position] = both[commit_half];
            end
        end
    endgenerate

    // commit word select
    integer index;

    always @* begin
        commit_data = 64'd0;
        for (index = 0; index < WORDS; index = index + 1) begin
            commit_data = commit_data | ({64{commit_word == index[5:0]}} & half_words[64*index +: 64]);
        end
    end

endmodule
