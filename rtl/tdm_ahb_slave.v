module tdm_ahb_slave (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire        ahb_hready,
    input  wire [31:0] ahb_hwdata,
    output reg  [31:0] ahb_hrdata,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,
    output reg         fab_alive,
    input  wire        core_seen_alive,
    output reg         req_toggle,
    output reg  [13:0] req_addr,
    output reg         req_write,
    output reg  [31:0] req_wdata,
    input  wire        ack_seen,
    input  wire [31:0] rsp_rdata,
    input  wire        rsp_error
);

    localparam [1:0] HTRANS_NONSEQ = 2'b10;
    localparam [1:0] HTRANS_SEQ = 2'b11;

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_ERROR = 2'd1;
    localparam [1:0] STATE_LAUNCH = 2'd2;
    localparam [1:0] STATE_WAIT = 2'd3;

    reg [1:0] state;
    reg       ack_delayed;

    wire transfer = ahb_hsel & ahb_hready & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));
    wire word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
    wire forward = transfer & word_access & core_seen_alive;
    wire ack_match = ack_delayed == req_toggle;

    // compare the acknowledge one cycle after its synchronizer, because a core reset clears it
    // together with core_alive and its change must never be seen before the core is seen dead
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fab_alive <= 1'b0;
            ack_delayed <= 1'b0;
        end else begin
            fab_alive <= 1'b1;
            ack_delayed <= ack_seen;
        end
    end

    // transfer state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (forward) begin
                        state <= STATE_LAUNCH;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp <= 1'b0;
                    end else if (transfer) begin
                        state <= STATE_ERROR;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp <= 1'b1;
                    end else begin
                        ahb_hresp <= 1'b0;
                    end
                end
                STATE_ERROR: begin
                    state <= STATE_IDLE;
                    ahb_hreadyout <= 1'b1;
                end
                STATE_LAUNCH: begin
                    if (core_seen_alive) begin
                        state <= STATE_WAIT;
                    end else begin
                        state <= STATE_ERROR;
                        ahb_hresp <= 1'b1;
                    end
                end
                default: begin
                    if (!core_seen_alive) begin
                        state <= STATE_ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (ack_match && rsp_error) begin
                        state <= STATE_ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (ack_match) begin
                        state <= STATE_IDLE;
                        ahb_hreadyout <= 1'b1;
                    end
                end
            endcase
        end
    end

    // request toggle, cleared while the core is not seen alive
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            req_toggle <= 1'b0;
        else if (!core_seen_alive)
            req_toggle <= 1'b0;
        else if (state == STATE_LAUNCH)
            req_toggle <= ~req_toggle;
    end

    // no reset on the request words, to keep them steady when a fabric reset meets the core
    // taking a request
    always @(posedge clk) begin
        if (state == STATE_IDLE && forward) begin
            req_addr <= ahb_haddr[15:2];
            req_write <= ahb_hwrite;
        end
        if (state == STATE_LAUNCH)
            req_wdata <= ahb_hwdata;
    end

    // response data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ahb_hrdata <= 32'd0;
        else if (state == STATE_WAIT && ack_match)
            ahb_hrdata <= rsp_rdata;
    end

endmodule
