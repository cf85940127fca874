module tdm_sequencer #(
    parameter SLOTS = 32,
    parameter ENTRY_BITS = (SLOTS > 32) ? 7 : 6
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire [ENTRY_BITS-1:0] fc,
    input  wire [ENTRY_BITS-1:0] fc_next,
    input  wire                  bnd,
    input  wire                  ctrl_run,
    input  wire [1:0]            ctrl_page,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [639:0]          sched_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [7:0]            sched_addr,
    output reg                   sched_read,
    output reg                   running,
    output reg  [1:0]            active_page,
    output wire [11:0]           bank_read,
    output wire [11:0]           bank_write,
    output wire [71:0]           bank_addr,
    output wire [5:0]            commit_word,
    output wire                  commit_half,
    output wire                  commit_valid,
    output wire                  commit_first,
    output wire                  commit_last,
    output wire                  commit_entry_valid,
    output reg  [48*7-1:0]       x1_sel_s4,
    output reg  [48*3-1:0]       x2_sel_s4,
    output reg  [47:0]           lane_valid_s4,
    output reg  [48*3-1:0]       x2_sel,
    output reg  [47:0]           lane_valid_s6,
    output wire                  wr_valid_s7,
    output wire                  wr_tag_s7,
    output wire [ENTRY_BITS-1:0] wr_entry_s7,
    output reg                   read_conflict,
    output reg                   distance_range
);

    localparam integer FRAME = 2 * SLOTS;
    localparam integer WORDS = 3 * SLOTS / 2;
    localparam integer N_BLK = (WORDS + 11) / 12;
    localparam integer D_FRAMES = (64 - N_BLK) / N_BLK;
    localparam integer MAX_DIST = D_FRAMES * N_BLK;
    localparam integer LANES = 48;
    localparam integer BANKS = 12;

    localparam [7:0] FRAME_ROWS = FRAME[7:0];
    localparam [5:0] WORD_LIMIT = WORDS[5:0];
    localparam [5:0] BLOCK = N_BLK[5:0];
    localparam [6:0] DISTANCE_LIMIT = MAX_DIST[6:0];

    // period, page and schedule address
    reg tag;
    reg first_s0;

    wire [1:0] page_next = bnd ? ctrl_page : active_page;
    wire       run_next = bnd ? ctrl_run : running;
    wire [7:0] entry_next = {{(8-ENTRY_BITS){1'b0}}, fc_next};
    wire [7:0] row_next = page_next * FRAME_ROWS + entry_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            active_page <= 2'd0;
            sched_read <= 1'b0;
            sched_addr <= 8'd0;
            tag <= 1'b0;
            first_s0 <= 1'b0;
        end else begin
            running <= run_next;
            active_page <= page_next;
            sched_read <= run_next;
            sched_addr <= row_next;
            tag <= tag ^ bnd;
            first_s0 <= bnd;
        end
    end

    // entry beside the schedule read
    reg [ENTRY_BITS-1:0] entry_s1;
    reg [ENTRY_BITS-1:0] entry_s2;
    reg tag_s1;
    reg tag_s2;
    reg first_s1;
    reg first_s2;
    reg last_s1;
    reg last_s2;
    reg valid_s1;
    reg valid_s2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_s1 <= {ENTRY_BITS{1'b0}};
            entry_s2 <= {ENTRY_BITS{1'b0}};
            tag_s1 <= 1'b0;
            tag_s2 <= 1'b0;
            first_s1 <= 1'b0;
            first_s2 <= 1'b0;
            last_s1 <= 1'b0;
            last_s2 <= 1'b0;
            valid_s1 <= 1'b0;
            valid_s2 <= 1'b0;
        end else begin
            entry_s1 <= fc;
            entry_s2 <= entry_s1;
            tag_s1 <= tag;
            tag_s2 <= tag_s1;
            first_s1 <= first_s0;
            first_s2 <= first_s1;
            last_s1 <= bnd;
            last_s2 <= last_s1;
            valid_s1 <= sched_read;
            valid_s2 <= valid_s1;
        end
    end

    // commit field
    wire [3:0] commit_bank = sched_data[615:612];
    wire       commit_enable = sched_data[616];
    wire [2:0] commit_offset = sched_data[625:623];

    assign commit_word = sched_data[622:617];
    assign commit_valid = valid_s2 & commit_enable & (commit_bank < 4'd12) & (commit_word < WORD_LIMIT) & ({3'b000, commit_offset} < BLOCK);
    assign commit_half = ~tag_s2;
    assign commit_first = first_s2;
    assign commit_last = last_s2;
    assign commit_entry_valid = valid_s2;

    // base pointer, the first entry of a period already uses the advanced value
    reg  [5:0] base;
    wire [5:0] base_now = (valid_s2 & first_s2) ? base + BLOCK : base;
    wire [5:0] commit_addr = base_now + {3'b000, commit_offset};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base <= 6'd0;
        end else begin
            base <= base_now;
        end
    end

    // bank fields
    wire [BANKS-1:0] bank_conflict;
    wire [BANKS-1:0] bank_out_of_range;

    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
            localparam [3:0] BANK_CODE = bank;
            wire [5:0] distance = sched_data[528 + 7*bank +: 6];
            wire       read_enable = valid_s2 & sched_data[528 + 7*bank + 6];
            wire       commit_here = commit_valid & (commit_bank == BANK_CODE);
            wire       in_range = (distance != 6'd0) & ({1'b0, distance} <= DISTANCE_LIMIT);

            assign bank_write[bank] = commit_here;
            assign bank_read[bank] = read_enable & ~commit_here & in_range;
            assign bank_addr[6*bank +: 6] = commit_here ? commit_addr : base_now - distance;
            assign bank_conflict[bank] = read_enable & commit_here;
            assign bank_out_of_range[bank] = read_enable & ~in_range;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_conflict <= 1'b0;
            distance_range <= 1'b0;
        end else begin
            read_conflict <= |bank_conflict;
            distance_range <= |bank_out_of_range;
        end
    end

    // lane fields
    wire [LANES*7-1:0] x1_s2;
    wire [LANES*3-1:0] x2_s2;
    wire [LANES-1:0]   lane_valid_s2;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            assign x1_s2[7*lane +: 7] = sched_data[11*lane +: 7];
            assign x2_s2[3*lane +: 3] = sched_data[11*lane + 7 +: 3];
            assign lane_valid_s2[lane] = sched_data[11*lane + 10];
        end
    endgenerate

    // lane delay line towards the crossbar
    reg [LANES*7-1:0] x1_s3;
    reg [LANES*3-1:0] x2_s3;
    reg [LANES*3-1:0] x2_s5;
    reg [LANES-1:0]   lane_valid_s3;
    reg [LANES-1:0]   lane_valid_s5;

    always @(posedge clk) begin
        x1_s3 <= x1_s2;
        x1_sel_s4 <= x1_s3;
        x2_s3 <= x2_s2;
        x2_sel_s4 <= x2_s3;
        x2_s5 <= x2_sel_s4;
        x2_sel <= x2_s5;
        lane_valid_s3 <= lane_valid_s2;
        lane_valid_s4 <= lane_valid_s3;
        lane_valid_s5 <= lane_valid_s4;
        lane_valid_s6 <= lane_valid_s5;
    end

    // entry delay line towards the transmit buffer
    reg [ENTRY_BITS-1:0] entry_s3;
    reg [ENTRY_BITS-1:0] entry_s4;
    reg [ENTRY_BITS-1:0] entry_s5;
    reg [ENTRY_BITS-1:0] entry_s6;
    reg [ENTRY_BITS-1:0] entry_s7;
    reg [7:3] tag_stage;
    reg [7:3] valid_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_s3 <= {ENTRY_BITS{1'b0}};
            entry_s4 <= {ENTRY_BITS{1'b0}};
            entry_s5 <= {ENTRY_BITS{1'b0}};
            entry_s6 <= {ENTRY_BITS{1'b0}};
            entry_s7 <= {ENTRY_BITS{1'b0}};
            tag_stage <= 5'd0;
            valid_stage <= 5'd0;
        end else begin
            entry_s3 <= entry_s2;
            entry_s4 <= entry_s3;
            entry_s5 <= entry_s4;
            entry_s6 <= entry_s5;
            entry_s7 <= entry_s6;
            tag_stage <= {tag_stage[6:3], tag_s2};
            valid_stage <= {valid_stage[6:3], valid_s2};
        end
    end

    assign wr_valid_s7 = valid_stage[7];
    assign wr_tag_s7 = tag_stage[7];
    assign wr_entry_s7 = entry_s7;

endmodule
