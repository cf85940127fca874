module tdm_commit #(
    parameter SLOTS = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] commit_data,
    input  wire        commit_valid,
    input  wire [5:0]  commit_word,
    input  wire        commit_first,
    input  wire        commit_last,
    input  wire        commit_entry_valid,
    output reg  [63:0] din_s3,
    output reg         commit_lost
);

    localparam WORDS = 3 * SLOTS / 2;

    // commit data register, shared by all banks
    always @(posedge clk) begin
        din_s3 <= commit_data;
    end

    // words committed in this period
    reg  [WORDS-1:0] committed;
    wire [WORDS-1:0] word_hit;
    reg              last_s3;

    genvar word;
    generate
        for (word = 0; word < WORDS; word = word + 1) begin : g_word
            localparam [5:0] WORD_CODE = word;
            assign word_hit[word] = commit_valid & (commit_word == WORD_CODE);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            committed <= {WORDS{1'b0}};
            last_s3 <= 1'b0;
            commit_lost <= 1'b0;
        end else begin
            if (commit_entry_valid & commit_first) begin
                committed <= word_hit;
            end else begin
                committed <= committed | word_hit;
            end
            last_s3 <= commit_entry_valid & commit_last;
            commit_lost <= last_s3 & ~&committed;
        end
    end

endmodule
